# ------------------------------------------------------------------
# picture.py
# Small layout picture of a database for run records
# ------------------------------------------------------------------

# Usage: openroad -python -exit flow/picture.py IN.odb OUT.png [WIDTH]
# Draws the core, the macros, the standard cells and the unit regions of
# the floorplan; wires are left out to keep a few hundred pixels readable.

import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tfm")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "cell": layout.layer(3, 0),
    "scan": layout.layer(4, 0),
    "clock": layout.layer(5, 0),
    "halo": layout.layer(6, 0),
}


def add(kind, rect):
    top.shapes(layers[kind]).insert(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


add("die", block.getDieArea())
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    name = master.getName()
    if master.isBlock():
        add("macro", inst.getBBox())
    elif name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    elif name.startswith("SDF"):
        add("scan", inst.getBBox())
    elif inst.getName().startswith(("clkbuf", "clkload", "clknet")):
        add("clock", inst.getBBox())
    else:
        add("cell", inst.getBBox())
for blockage in block.getBlockages():
    add("halo", blockage.getBBox())

style = {
    "die": (0xffffff, 0x000000, 1, False),
    "macro": (0x3060c0, 0x203060, 0, True),
    "cell": (0xa0a0a0, 0xa0a0a0, 0, True),
    "scan": (0x40a040, 0x40a040, 0, True),
    "clock": (0xe04040, 0xe04040, 0, True),
    "halo": (0xf0c000, 0xf0c000, 0, True),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
for kind in ("die", "halo", "macro", "cell", "scan", "clock"):
    fill, frame, dither, visible = style[kind]
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[kind] + 1}/0@1"
    props.source_layer_index = layers[kind]
    props.source_cellview = index
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.visible = visible or kind == "die"
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
die = block.getDieArea()
height = int(width * die.dy() / die.dx())
view.save_image(target, width, height)
print(f"picture: {target} {width} x {height}")
