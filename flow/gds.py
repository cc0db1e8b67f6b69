# ------------------------------------------------------------------
# gds.py
# Stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------

# Run with the Python that has the klayout module, from the project root.
# LEF paths are given absolute, because a technology file's LEF paths
# count from the DEF's folder and vias are dropped silently otherwise.

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
build = os.environ.get("TFM_BUILD", "build/flow")
flavours = ["L", "SL", "R"]
macros = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64"]

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell("tfm")

# Cell views from LEF are replaced by the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell("tfm").copy_tree(top)

# The fake SRAMs have no layout in the kit.
errors = 0
allowed = re.compile(r"fake(ram|regfile).*")
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != "tfm" and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

streamed.write(os.path.join(build, "final.gds"))
print(f"gds: wrote {os.path.join(build, 'final.gds')} with {errors} errors")
sys.exit(1 if errors else 0)
