import sys

import pya

TOP = "zircon_redm"
PARTITION = "redm_stream"
PARTITION_COUNT = 8
# The kit's SRAM layouts are empty cells, which the merge allows.
EMPTY_ALLOWED = ("fakeram",)

problems = []


def own_shapes(layout, cell):
    """Shapes of the cell itself by layer, without its children."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def placements(cell):
    """Instances of each child cell, arrays counted in full."""
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


merged = pya.Layout()
merged.read(gds)
reference = pya.Layout()
reference.read(partition_gds)

# TOP AND PARTITIONS
tops = [cell.name for cell in merged.top_cells()]
if tops != [TOP]:
    problems.append(f"top cells {tops}, expected {TOP} alone")
top = merged.cell(TOP)
partition = merged.cell(PARTITION)
if top is None or partition is None:
    problems.append(f"no {TOP} or no {PARTITION} cell")
else:
    count = placements(top).get(PARTITION, 0)
    if count != PARTITION_COUNT:
        problems.append(f"{TOP} places {PARTITION} {count} times, expected {PARTITION_COUNT}")

    # The partition's cell must carry the partition's own layout: the same
    # shapes on every layer and the same cell placements as its GDS.
    expected = reference.cell(PARTITION)
    if expected is None:
        problems.append(f"{partition_gds} has no {PARTITION} cell")
    else:
        shapes, expected_shapes = own_shapes(merged, partition), own_shapes(reference, expected)
        if shapes != expected_shapes:
            differ = sorted(set(shapes.items()) ^ set(expected_shapes.items()))[:5]
            problems.append(f"{PARTITION} shapes differ from {partition_gds}: {differ}")
        children, expected_children = placements(partition), placements(expected)
        if children != expected_children:
            problems.append(f"{PARTITION} places {sum(children.values())} cells, its GDS "
                            f"{sum(expected_children.values())}")
        print(f"gds_check: {PARTITION} placed {count} times, {sum(shapes.values())} shapes of its own on "
              f"{len(shapes)} layers, {sum(children.values())} cells of {len(children)} kinds")

    # Every leaf cell below the top must hold shapes, except the SRAMs.
    empty = []
    hollow_srams = 0
    for index in top.each_child_cell():
        child = merged.cell(index)
        if child.bbox().empty():
            if child.name.startswith(EMPTY_ALLOWED):
                hollow_srams += 1
            else:
                empty.append(child.name)
    for index in (partition.each_child_cell() if partition else []):
        child = merged.cell(index)
        if child.bbox().empty():
            if child.name.startswith(EMPTY_ALLOWED):
                hollow_srams += 1
            elif child.name not in empty:
                empty.append(child.name)
    if empty:
        problems.append(f"{len(empty)} cells without layout: {sorted(empty)[:5]}")
    print(f"gds_check: {TOP} holds {len(placements(top))} kinds of cell, {hollow_srams} empty SRAM cells")

for problem in problems:
    print(f"gds_check: {problem}")
if problems:
    print("GDS CHECK FAIL")
    sys.exit(1)
print("GDS CHECK PASS")
