import os
import sys
import time

import pya

DESIGN = "orontes_seg"

TILE_UM = 400


def fail(message):
    print(f"gds_xor: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if not isinstance(value, str) or not value:
        fail(f"missing argument, give -rd {name}=...")
    return value


def read(name):
    path = argument(name)
    if not os.path.isfile(path):
        fail(f"{name} file {path} does not exist")
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        fail(f"{path} has no cell {DESIGN}")
    return layout, top


def shape_counts(layout, top):
    """per (layer, datatype): the shapes stored in the file, and the shapes placed in the top cell
    counting every instance"""
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    stored = {}
    placed = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        counts = {}
        for index, layer in layers.items():
            size = cell.shapes(index).size()
            if size:
                counts[layer] = size
                stored[layer] = stored.get(layer, 0) + size
        for instance in cell.each_inst():
            times = instance.size()
            for layer, size in placed[instance.cell_index].items():
                counts[layer] = counts.get(layer, 0) + times * size
        placed[cell_index] = counts
    return stored, placed[top.cell_index()]


started = time.time()
before, before_top = read("before")
after, after_top = read("after")
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} and {after.dbu}")

layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
if not layers:
    fail("no layer in either file")

# cells
before_cells = {cell.name for cell in before.each_cell()}
after_cells = {cell.name for cell in after.each_cell()}
lines = [f"cell {name} only in before" for name in sorted(before_cells - after_cells)]
lines += [f"cell {name} only in after" for name in sorted(after_cells - before_cells)]
cell_differences = len(lines)

# shape counts
before_stored, before_placed = shape_counts(before, before_top)
after_stored, after_placed = shape_counts(after, after_top)

# xor
lines.append("layer stored_before stored_after placed_before placed_after xor_polygons xor_area_um2")
total_count = 0
total_area = 0
count_differences = 0
for number, datatype in sorted(layers):
    differences = pya.Region()
    processor = pya.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = int(globals().get("threads") or 1)
    for name, layout, top in (("a", before, before_top), ("b", after, after_top)):
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        processor.input(name, layout, top.cell_index(), index)
    processor.output("x", differences)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {number}/{datatype}")
    differences.merge()
    count = differences.count()
    area = differences.area() * before.dbu * before.dbu
    total_count += count
    total_area += area
    layer = (number, datatype)
    counts = [before_stored.get(layer, 0), after_stored.get(layer, 0),
              before_placed.get(layer, 0), after_placed.get(layer, 0)]
    if counts[0] != counts[1] or counts[2] != counts[3]:
        count_differences += 1
    lines.append(f"{number}/{datatype} " + " ".join(str(value) for value in counts) + f" {count} {area:.6f}")

summary = (f"{len(layers)} layers, {total_count} xor polygons, {total_area:.6f} um2, {count_differences} layers "
           f"with other shape counts, {cell_differences} cells in one file only ({time.time() - started:.0f} s)")
lines.append(summary)
report_path = argument("report")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"gds_xor: {summary}")
if total_count or count_differences or cell_differences:
    fail(f"the files differ, see {report_path}")
