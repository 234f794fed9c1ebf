# GDS from the final DEF

import re
import sys

import pya

# Arguments from klayout -rd
tech_file = globals()["tech"]
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
cell_gds = globals()["cell_gds"].split()
block_gds = globals().get("block_gds", "").split()
empty_allowed = globals().get("empty_allowed", "").split()

# Read the DEF with the platform's layer map and the LEFs by absolute path
# The technology file gives its LEFs relative to the DEF's folder, so a DEF
# streamed from elsewhere would lose its vias without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file} with {len(lef_files)} LEF files")

# Empty every cell but the top and the vias, for the cell layouts to fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill the standard cells from the kit's GDS
for path in cell_gds:
    layout.read(path)
    print(f"stream: read {path}")

# Fill each hardened block from its own GDS, its vias renamed apart from ours
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = f"{gds_out}.{block_top.name}.gds"
    block.write(renamed)
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(renamed, block_options)
    print(f"stream: read {path} as {block_top.name}")

# Put each hardened block where the DEF places it
# A block's own GDS can place a mirrored copy off its place (bank 0 landed one
# partition height too low), so each copy that does not sit on one of the
# DEF's corners is moved to the free corner of the same column.
block_names = set()
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    block_names.add(block.top_cell().name)
if block_names:
    with open(def_file) as handle:
        definition = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    corners = []
    for master, x, y in re.findall(
            r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            definition, re.M):
        if master in block_names:
            corners.append((round(int(x) / units / layout.dbu), round(int(y) / units / layout.dbu)))
    copies = [instance for instance in top.each_inst() if instance.cell.name in block_names]
    if len(copies) != len(corners):
        print(f"stream: ERROR {len(copies)} block copies in the layout, {len(corners)} in the DEF")
        sys.exit(1)
    free = [corner for corner in corners
            if not any((copy.bbox().left, copy.bbox().bottom) == corner for copy in copies)]
    for copy in copies:
        place = (copy.bbox().left, copy.bbox().bottom)
        if place in corners:
            continue
        column = [corner for corner in free if corner[0] == place[0]]
        if not column:
            print(f"stream: ERROR no DEF corner for the {copy.cell.name} at {place}")
            sys.exit(1)
        target = min(column, key=lambda corner: abs(corner[1] - place[1]))
        free.remove(target)
        copy.transform(pya.Trans(target[0] - place[0], target[1] - place[1]))
        print(f"stream: moved a {copy.cell.name} from {place} to {target} (database units)")
    print(f"stream: {len(copies)} block copies on their DEF corners")

# Copy the top's tree alone, so that no unused cell is written
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Stop on a cell that no GDS filled, except the SRAMs that have none
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if any(pya.GlobPattern(pattern).match(cell.name) is not None for pattern in empty_allowed):
        print(f"stream: {cell.name} has no layout and stays an empty cell")
        continue
    print(f"stream: ERROR {cell.name} has no layout")
    errors += 1
if errors:
    sys.exit(1)

result.write(gds_out)
print(f"stream: wrote {gds_out} with {result.cells()} cells")
