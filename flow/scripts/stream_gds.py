"""GDS stream"""

import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Load the platform's layer map, with this run's LEF files named in full,
# because the technology file's own LEF paths count from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
with open(os.path.join(build, "6_final.lefs")) as file:
    lefs = [os.path.abspath(name) for name in file.read().split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
print(f"stream: {len(lefs)} LEF files")

# Read the routed layout and empty every cell but the top and the vias
layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell and block layouts
for name in os.environ["GDS_FILES"].split():
    print(f"stream: merge {name}")
    layout.read(name)

# Copy the top's tree alone, and check for cells with no layout
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(top)
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "^$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout, as allowed")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

final.write(os.path.join(build, "6_final.gds"))
print(f"stream: wrote {build}/6_final.gds, {errors} errors")
sys.exit(1 if errors else 0)
