# Partition merge check of the hand-off layouts

import sys

import klayout.db as db

# Settings from the command line (-rd name=value)
part_gds = globals()["part_gds"]
top_gds = globals()["top_gds"]
part = globals()["part"]
top = globals()["top"]
placements = int(globals()["placements"])
report = globals()["report"]
lines = []


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def read(path, name):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has top cells {tops}, not {name} alone")
    print(f"handoff: read {path}, {layout.cells()} cells")
    return layout


# Describe a cell by its own shapes on each layer and its placed children
def signature(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            shapes[str(layout.get_info(layer))] = count
    children = sorted(
        (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
        for instance in cell.each_inst()
    )
    return shapes, children


part_layout = read(part_gds, part)
top_layout = read(top_gds, top)
part_cell = part_layout.cell(part)
if part_cell.is_empty():
    fail(f"{part} is empty in {part_gds}")

# Count the placements of the partition in the top
merged = top_layout.cell(part)
if merged is None:
    fail(f"{top_gds} has no cell {part}")
placed = [
    instance
    for instance in top_layout.cell(top).each_inst()
    if top_layout.cell(instance.cell_index).name == part
]
if sum(instance.size() for instance in placed) != placements:
    fail(f"{top_gds} places {part} {sum(instance.size() for instance in placed)} times, not {placements}")
for instance in placed:
    lines.append(f"placement {part} {instance.dcplx_trans}")

# Compare the merged partition with its own layout
part_shapes, part_children = signature(part_layout, part_cell)
top_shapes, top_children = signature(top_layout, merged)
if part_cell.dbbox() != merged.dbbox():
    fail(f"{part} spans {merged.dbbox()} in {top_gds} and {part_cell.dbbox()} in {part_gds}")
if part_shapes != top_shapes:
    fail(f"{part} in {top_gds} has other shapes than in {part_gds}")
if part_children != top_children:
    fail(f"{part} in {top_gds} places other cells than in {part_gds}")
lines.append(f"merged {part} {merged.dbbox()} shapes {sum(part_shapes.values())} children {len(part_children)}")

# List the cells without a layout, which the kit does not draw
empty = sorted({cell.name for cell in top_layout.each_cell() if cell.is_empty()})
empty_part = sorted({cell.name for cell in part_layout.each_cell() if cell.is_empty()})
lines.append(f"empty {top} {' '.join(empty)}")
lines.append(f"empty {part} {' '.join(empty_part)}")
lines.append(f"bbox {top} {top_layout.cell(top).dbbox()}")
lines.append(f"bbox {part} {part_cell.dbbox()}")

with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
for line in lines:
    print(f"handoff: {line}")
print(f"handoff: {top_gds} holds {part} {placements} times, equal to {part_gds}")
