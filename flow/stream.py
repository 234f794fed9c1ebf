# GDS from the final DEF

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
