# GDS check of the merged top

import re
import sys

import pya

# Arguments from klayout -rd
gds_file = globals()["gds"]
top_name = globals()["top"]
block_name = globals()["block"]
copies = int(globals()["copies"])
block_lef = globals()["block_lef"]
empty_allowed = globals().get("empty_allowed", "").split()
failures = []

layout = pya.Layout()
layout.read(gds_file)
units = 1 / layout.dbu
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: {gds_file} has {layout.cells()} cells, {layout.layers()} layers, top cells {tops}")
if tops != [top_name]:
    failures.append(f"top cells {tops}, expected {top_name} alone")
top = layout.cell(top_name)
block = layout.cell(block_name)
if top is None or block is None:
    print(f"check_gds: ERROR no cell {top_name if top is None else block_name}")
    sys.exit(1)


# Count the shapes of a cell, and its child cells that hold shapes
def shape_counts(cell):
    own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    drawn = 0
    for index in cell.each_child_cell():
        child = layout.cell(index)
        if any(child.shapes(layer).size() for layer in layout.layer_indexes()):
            drawn += 1
    return own, drawn


# Expect the partition drawn, with its routing and its cells
own, drawn = shape_counts(block)
children = len(list(block.each_child_cell()))
print(f"check_gds: {block_name} has {own} shapes of its own and {drawn} of {children} child cells with shapes")
if own == 0 or drawn == 0:
    failures.append(f"{block_name} holds no geometry")

# Expect its extent to match the partition's abstract
with open(block_lef) as handle:
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read())
width, height = float(size.group(1)), float(size.group(2))
extent = block.bbox()
print(f"check_gds: {block_name} extent {extent.width() / units:.3f} x {extent.height() / units:.3f} um, "
      f"abstract {width} x {height} um")
if abs(extent.width() / units - width) > 1.0 or abs(extent.height() / units - height) > 1.0:
    failures.append(f"{block_name} extent differs from its abstract by more than 1 um")

# Expect every copy placed once, apart from the others
placed = [instance for instance in top.each_inst() if instance.cell.name == block_name]
boxes = [instance.bbox() for instance in placed]
for instance, box in zip(placed, boxes):
    print(f"check_gds: {block_name} copy at ({box.left / units:.3f}, {box.bottom / units:.3f}) "
          f"{instance.trans}")
if len(placed) != copies or any(instance.is_regular_array() for instance in placed):
    failures.append(f"{len(placed)} placements of {block_name}, expected {copies}")
for index, box in enumerate(boxes):
    if any(box.overlaps(other) for other in boxes[index + 1:]):
        failures.append(f"{block_name} copies overlap at {box}")

# Expect the top's own routing
own, drawn = shape_counts(top)
print(f"check_gds: {top_name} has {own} shapes of its own and {drawn} child cells with shapes, "
      f"extent {top.bbox().width() / units:.3f} x {top.bbox().height() / units:.3f} um")
if own == 0:
    failures.append(f"{top_name} holds no geometry of its own")

# Allow no empty cell but the SRAMs, which the kit gives no layout
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if any(pya.GlobPattern(pattern).match(cell.name) is not None for pattern in empty_allowed):
            print(f"check_gds: {cell.name} is an empty cell, as the kit gives no layout for it")
        else:
            failures.append(f"{cell.name} has no layout")

for failure in failures:
    print(f"check_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"check_gds: PASS {gds_file}")
