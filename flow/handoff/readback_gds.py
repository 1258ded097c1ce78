# klayout -zz -r flow/handoff/readback_gds.py -rd gds=FILE -rd top=CELL -rd size="W H"
#   [-rd blocks="CELL:COUNT:W:H ..."] [-rd empty="CELL ..."]
import sys

import pya

blocks = globals().get("blocks", "")
empty = globals().get("empty", "")
faults = []

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
cells = list(layout.each_cell())
layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())

# TOP CELL AND OUTLINE
width, height = (float(value) for value in size.split())
if len(tops) != 1 or tops[0].name != top:
    faults.append(f"top cells {[cell.name for cell in tops]}, where {top} alone is expected")
box = tops[0].dbbox() if tops else pya.DBox()
tolerance = layout.dbu
if abs(box.left) > tolerance or abs(box.bottom) > tolerance or abs(box.width() - width) > tolerance \
        or abs(box.height() - height) > tolerance:
    faults.append(f"bounding box {box}, where the outline is 0 0 {width} {height}")
if not layers:
    faults.append("no layers")

# HARDENED BLOCKS
# Each block must be drawn, at its abstract's size, and placed as often as the top holds it.
placed = []
for entry in blocks.split():
    name, count, block_width, block_height = entry.split(":")
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"no cell {name}")
        continue
    block_box = cell.dbbox()
    if abs(block_box.width() - float(block_width)) > tolerance or abs(block_box.height() - float(block_height)) > tolerance:
        faults.append(f"cell {name} is {block_box.width()} x {block_box.height()} um, its abstract {block_width} x {block_height}")
    instances = sum(1 for instance in tops[0].each_inst() if instance.cell.name == name) if tops else 0
    if instances != int(count):
        faults.append(f"cell {name} placed {instances} times, where the top holds {count}")
    placed.append(f"{name} placed {instances} times at {block_box.width()} x {block_box.height()} um")

# EMPTY CELLS
# Only the memories, which the kit gives as abstracts alone, may be empty.
empty_cells = sorted(cell.name for cell in cells if cell.bbox().empty())
unexpected = [name for name in empty_cells if name not in empty.split()]
if unexpected:
    faults.append(f"empty cells {' '.join(unexpected)}")

print(f"READBACK GDS {gds}: top cell {', '.join(cell.name for cell in tops)}, {len(cells)} cells, "
      f"bounding box {box.left} {box.bottom} {box.right} {box.top} um, {len(layers)} layers "
      f"({len(set(layer for layer, _ in layers))} layer numbers)")
for line in placed:
    print(f"READBACK GDS {line}")
print(f"READBACK GDS empty cells: {' '.join(empty_cells) or 'none'}")
for fault in faults:
    print(f"FAULT {fault}")
if faults:
    print(f"READBACK GDS FAIL: {len(faults)} faults in {gds}")
    sys.exit(1)
print(f"READBACK GDS PASS: {gds}")
