# ------------------------------------------------------------------
# gds.py
# Stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------

# Run with the Python that has the klayout module, from the project root.
# LEF paths are given absolute, because a technology file's LEF paths
# count from the DEF's folder and vias are dropped silently otherwise.

import os
import re
import subprocess
import sys

import klayout.db as db

# Build folder and kit files as the stages take them from settings.tcl,
# which stops without FLOW_HOME.
settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
names = ["build_dir", "klayout_tech", "tech_lef", "stdcell_lefs", "macro_lefs", "stdcell_gds"]
query = f"source {{{settings}}}\n" + "".join(f"puts [join ${name} \\t]\n" for name in names)
result = subprocess.run(["tclsh", "/dev/stdin"], input=query, capture_output=True, text=True)
lines = result.stdout.splitlines()
if result.returncode or len(lines) != len(names):
    sys.exit(f"gds: cannot read {settings}: {result.stderr.strip()}")
values = dict(zip(names, (line.split("\t") for line in lines)))
build = values["build_dir"][0]

tech = db.Technology()
tech.load(values["klayout_tech"][0])
options = tech.load_layout_options
lefs = values["tech_lef"] + values["stdcell_lefs"] + values["macro_lefs"]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell("tfm")

# Cell views from LEF are replaced by the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in values["stdcell_gds"]:
    layout.read(gds)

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
