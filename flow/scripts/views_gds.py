"""Layout load check"""

import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
view_dir = os.environ["VIEW_DIR"]
errors = []
notes = []


def lef_size(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not match:
        sys.exit(f"views: ERROR {path} gives no size for {name}")
    return float(match.group(1)), float(match.group(2))


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def same_size(box, size, dbu):
    return abs(box.left) < dbu and abs(box.bottom) < dbu and \
        abs(box.right - size[0]) < dbu and abs(box.top - size[1]) < dbu


# Open the layout
path = os.path.join(view_dir, f"{level}.gds")
layout = db.Layout()
layout.read(path)
dbu = layout.dbu
print(f"views: read {path}, {layout.cells()} cells")

# Find exactly one top cell, of the level's name and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    sys.exit(f"views: ERROR top cells {tops}, expected {level} alone")
top = layout.cell(level)
size = lef_size(os.path.join(view_dir, f"{level}.lef"), level)
if top.is_empty() or top.bbox().empty():
    errors.append(f"{level} is empty")
elif not same_size(top.dbbox(), size, dbu):
    errors.append(f"{level} spans {top.dbbox()}, the LEF {size[0]} x {size[1]} um")
shapes = sum(shape_count(layout, cell) for cell in layout.each_cell())

# Accept cells without layout only where the kit ships none
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "^$")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
for name in empty:
    if not allowed.match(name):
        errors.append(f"{name} has no layout")
if empty:
    notes.append(f"without layout, as the kit ships none: {', '.join(sorted(empty))}")

# Compare each block's merged cells with the block's own layout
for block_dir in os.environ.get("BLOCK_VIEWS", "").split():
    block = os.path.basename(block_dir.rstrip("/"))
    cell = layout.cell(block)
    if cell is None:
        errors.append(f"block {block} is missing")
        continue
    placed = sum(instance.cell_inst.size() for instance in top.each_inst()
                 if instance.cell_index == cell.cell_index())
    block_size = lef_size(os.path.join(block_dir, f"{block}.lef"), block)
    if not same_size(cell.dbbox(), block_size, dbu):
        errors.append(f"{block} spans {cell.dbbox()}, its LEF {block_size[0]} x {block_size[1]} um")

    # Compare the geometry of every cell name that both layouts hold
    # A name that both levels' DEFs gave to different vias would merge two
    # layouts into one cell, which no later check shows.
    own = db.Layout()
    own.read(os.path.join(block_dir, f"{block}.gds"))
    shared = 0
    twice = 0
    doubled_cells = 0
    for own_cell in own.each_cell():
        merged = layout.cell(own_cell.name)
        if merged is None:
            errors.append(f"{block}: cell {own_cell.name} of its layout is missing")
            continue
        shared += 1
        for own_layer in own.layer_indexes():
            info = own.get_info(own_layer)
            layer = layout.find_layer(info)
            own_shapes = own_cell.shapes(own_layer)
            if layer is None:
                if own_shapes.size():
                    errors.append(f"{block}: layer {info} of {own_cell.name} is missing")
                continue
            merged_shapes = merged.shapes(layer)
            if not (db.Region(own_shapes) ^ db.Region(merged_shapes)).is_empty():
                errors.append(f"{block}: {own_cell.name} on {info} differs from the block's layout")
        extra = shape_count(layout, merged) - shape_count(own, own_cell)
        if extra > 0:
            twice += extra
            doubled_cells += 1
    print(f"views: {block}, {placed} placed, {shared} cells compared with {block}.gds")
    notes.append(f"{block} placed {placed} times, {shared} cells equal to {block}.gds")
    if twice:
        notes.append(f"{doubled_cells} cells shared with {block}.gds hold {twice} shapes twice, "
                     "since the stream merged their layout from both files")

for error in errors:
    print(f"views: ERROR {error}")
if errors:
    sys.exit(1)

# Write the summary
summary = (f"GDS {level}.gds: KLayout, top cell {level} alone, {size[0]} x {size[1]} um as in the LEF, "
           f"{layout.cells()} cells, {shapes} shapes")
summary = "; ".join([summary] + notes)
with open(os.environ["VIEW_REPORT"], "w") as file:
    print(summary, file=file)
print(f"views: {summary}")
