# Layout stream from DEF

import re
import sys

import klayout.db as db

# Settings from the command line (-rd name=value)
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split(",")
cell_layouts = [path for path in globals()["cell_layouts"].split(",") if path]
block_layouts = [path for path in globals().get("block_layouts", "").split(",") if path]
empty_cells = re.compile(globals()["empty_cells"])
top = globals()["top"]

# Name every cell that the LEFs define
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# Read the DEF with the kit's layer map and the LEFs named here, since the
# technology file's own LEF paths count from the DEF's folder. The LEF views
# give each cell its size, which places flipped and mirrored cells right.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
print(f"stream: read {def_file}")

# Empty the LEF views, so that only drawn layouts remain
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# Fill the cells from the kit's cell libraries
for path in cell_layouts:
    layout.read(path)
    print(f"stream: merged {path}")


# Copy a block's cell into this layout, reusing cells of the same name
def import_cell(source_layout, source_cell, target_cell=None):
    if target_cell is None:
        existing = layout.cell(source_cell.name)
        if existing is not None:
            return existing.cell_index()
        target_cell = layout.create_cell(source_cell.name)
    for layer in source_layout.layer_indexes():
        shapes = source_cell.shapes(layer)
        if shapes.size():
            target_cell.shapes(layout.layer(source_layout.get_info(layer))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = import_cell(source_layout, source_layout.cell(instance.cell_index))
        target_cell.insert(array)
    return target_cell.cell_index()


# Put each hardened block's own layout into its cell
for path in block_layouts:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"stream: {block_top.name} of {path} is not placed here")
    if block.dbu != layout.dbu:
        sys.exit(f"stream: {path} has another database unit")
    import_cell(block, block_top, target)
    print(f"stream: merged block {path}")

# Keep only the design's own tree
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no top cell {top}")
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)

# Stop on a cell without a layout, other than the SRAMs
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_cells.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: cells without a layout: {' '.join(sorted(set(missing)))}")

layout.write(gds_file)
print(f"stream: wrote {gds_file} with {layout.cells()} cells")
