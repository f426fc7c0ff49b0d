import os
import sys

import pya

partition_name = globals().get("partition_cell", "sad_partition")
expected_copies = int(globals().get("copies", "0") or 0)
break_input = globals().get("break_input", "")

# Cells that keep no layout in the flat GDS, with the reason
black_boxes = {
    "fakeram7_256x256": "kit SRAM, the ASAP7 platform has its LEF and Liberty but no layout",
    "fakeregfile_128x64": "kit register file, the ASAP7 platform has its LEF and Liberty but no layout",
    "droop_temp_sensor": "sensor macro, the project has its LEF and Liberty but no layout",
}

errors = []


def fail(text):
    errors.append(text)
    print(f"flat_gds: ERROR {text}")


def verdict():
    if errors:
        print(f"FLAT GDS FAIL ({len(errors)} errors)")
        sys.exit(1)


# Layout.cells() also counts the slots of cells that the reader merged away
def cell_count(layout):
    return sum(1 for cell in layout.each_cell())


def read(path, what):
    if not os.path.isfile(path):
        fail(f"the {what} GDS {path} does not exist")
        verdict()
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the {what} GDS {path} has {len(tops)} top cells: {' '.join(sorted(c.name for c in tops))}")
        verdict()
    print(f"flat_gds: {what} {path}, top cell {tops[0].name}, {cell_count(layout)} cells")
    return layout, tops[0]


# Placements of each cell below the top, with arrays and nested levels multiplied out
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


# INPUTS
top_layout, top = read(top_gds, "top")
partition_layout, partition_top = read(partition_gds, "partition")
partition_cells = {partition_layout.cell(index).name for index in partition_top.called_cells()}
partition_cells.add(partition_top.name)
shared = sorted(name for name in partition_cells if top_layout.cell(name) is not None)

# FAILURE TEST
if break_input == "rename" and top_layout.cell(partition_name) is not None:
    top_layout.cell(partition_name).name = partition_name + "_renamed"
    print(f"flat_gds: failure test, the top's {partition_name} cell is renamed to {partition_name}_renamed")
elif break_input == "clash":
    victim = next(name for name in shared if name != partition_name and not top_layout.cell(name).is_empty())
    cell = top_layout.cell(victim)
    cell.shapes(top_layout.layer(20, 0)).insert(pya.Box(0, 0, 72, 400))
    print(f"flat_gds: failure test, a box on layer 20/0 is added to the top's {victim}")
elif break_input:
    fail(f"unknown failure test {break_input}")
    verdict()

# PARTITION CELL
if top_layout.dbu != partition_layout.dbu:
    fail(f"database units differ: {top_layout.dbu} um in the top, {partition_layout.dbu} um in the partition")
if partition_top.name != partition_name:
    fail(f"the partition GDS has no cell {partition_name} at its top (its top cell is {partition_top.name})")
elif partition_top.is_empty():
    fail(f"the partition GDS has an empty {partition_name}")
if top_layout.cell(partition_name) is None:
    fail(f"the top GDS has no cell {partition_name}")
verdict()

copies = placements(top_layout, top).get(top_layout.cell(partition_name).cell_index(), 0)
print(f"flat_gds: {copies} copies of {partition_name} in {top.name}")
if copies == 0 or (expected_copies and copies != expected_copies):
    fail(f"{copies} copies of {partition_name} are placed in {top.name}, {expected_copies or 'at least 1'} expected")

# SHARED CELLS
# Kit cells and vias are in both files and must be identical. Each layout gets the other's layers, empty, because
# the comparison counts a layer that only one side has as a difference, and the partition has no M7 to M9.
for info in top_layout.layer_infos():
    partition_layout.layer(info)
for info in partition_layout.layer_infos():
    top_layout.layer(info)
for name in shared:
    ours = top_layout.cell(name)
    if name == partition_name and ours.is_empty():
        continue
    if not pya.LayoutDiff().compare(ours, partition_layout.cell(name), pya.LayoutDiff.Silent):
        fail(f"cell {name} differs between the top and the partition GDS")
print(f"flat_gds: {len(shared)} cells in both files, {len(partition_cells) - len(shared)} only in the partition")
verdict()

# MERGE
# Shared cells are emptied and the partition file is read on top, which refills them with the same content and
# gives the empty partition cell its layout. The reader keeps the shapes' and instances' properties.
for name in shared:
    top_layout.cell(name).clear()
top_layout.read(partition_gds)
if [cell.name for cell in top_layout.top_cells()] != [top.name]:
    fail(f"the merged layout has the top cells {' '.join(c.name for c in top_layout.top_cells())}")

# EMPTY CELLS
counts = placements(top_layout, top)
for index in sorted(counts, key=lambda index: top_layout.cell(index).name):
    cell = top_layout.cell(index)
    if not cell.is_empty():
        continue
    if cell.name in black_boxes:
        print(f"flat_gds: empty {cell.name} ({counts[index]} placed), {black_boxes[cell.name]}")
    else:
        fail(f"cell {cell.name} is empty ({counts[index]} placed)")
verdict()

# OUTPUT
# Without timestamps the same inputs give the same bytes, so the file that sign-off reads can be matched by checksum.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
top_layout.write(flat_gds + ".part", options)
os.replace(flat_gds + ".part", flat_gds)

# READ BACK
written = pya.Layout()
written.read(flat_gds)
for info in partition_layout.layer_infos():
    written.layer(info)
if cell_count(written) != cell_count(top_layout) or written.top_cell().dbbox() != top.dbbox():
    fail(f"{flat_gds} reads back with {cell_count(written)} cells and box {written.top_cell().dbbox()}")
elif not pya.LayoutDiff().compare(written.cell(partition_name), partition_top, pya.LayoutDiff.Silent):
    fail(f"{partition_name} in {flat_gds} differs from the partition GDS")
if errors:
    os.remove(flat_gds)
verdict()
print(f"flat_gds: {flat_gds}, {cell_count(written)} cells, {sum(counts.values()) - 1} placements")
box = top.dbbox()
print(f"flat_gds: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
print("FLAT GDS PASS")
