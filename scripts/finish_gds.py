import os
import sys
import time

import pya

DESIGN = "orontes_seg"

DIE_BOUNDARY = (189, 4)
SEAL_BOUNDARY = (39, 4)
SEAL_DRAWING = (39, 0)

# kept from the inner edge of the seal ring, which must be 4.9 um clear of activ
SEAL_MARGIN = 5000

# layers inside a cell that keep the base fill out of the whole cell box
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (9, 0), (14, 0), (26, 0), (28, 0),
                 (31, 0), (32, 0), (46, 21)]

# 1.5 um is the largest spacing of activ or gatpoly filler to a device layer
# (activ filler to pwell:block)
DEVICE_MARGIN = 1500

# fill tiles in nm on a 5 um pitch. The gatpoly square covers the activ square
# with a 0.3 um end cap, so both layers gain density from the same area, and
# the kit's LVS makes no transistor of gatpoly filler.
PITCH = 5000
BASE_TILE = [((1, 22), (900, 900, 4100, 4100)),
             ((5, 22), (600, 600, 4400, 4400))]
# metal fill on Metal1 to Metal5 around the flow's own: the flow's shapes (5 x 2 um,
# 1 um from wires) left global Metal2 at 26.5% against 35% and 48 windows of 800 um
# under 25% in the core (signoff_03). Squares of 3 um where they fit, then of 1 um
# in what is left, on two offset grids, 0.6 um apart and 0.5 um from any other
# shape of the layer; the kit's rules ask 0.42 um from metal and at most 5 um of
# width. Cells are kept out by their extent on the layer, so standard cells keep
# out Metal1 only, and the SRAMs and pads every layer they draw on.
METAL_MARGIN = 500
METAL_GAP = 600
METAL_SQUARES = [3000, 1000, 1000]
METALS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
NO_METAL_FILL = (160, 0)
FILLER = 22
NOFILL = 23


def fail(message):
    print(f"finish_gds: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if not isinstance(value, str) or not value:
        fail(f"missing argument, give -rd {name}=...")
    return value


def source_file(name):
    path = argument(name)
    if not os.path.isfile(path):
        fail(f"{name} file {path} does not exist")
    return path


def report(message):
    print(f"finish_gds: {message} ({time.time() - started:.0f} s)")


def layer_index(layout, layer):
    return layout.find_layer(layer[0], layer[1])


def top_shapes(layout, cell, layer):
    index = layer_index(layout, layer)
    if index is None:
        return pya.Region()
    return pya.Region(cell.shapes(index))


def all_shapes(layout, cell, layer):
    index = layer_index(layout, layer)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def single_box(region, what):
    region.merge()
    if region.count() != 1 or not region.is_box():
        fail(f"{what} is not one box ({region.count()} shapes)")
    return region.bbox()


def instance_boxes(layout, top, layers):
    indexes = [layer_index(layout, layer) for layer in layers]
    indexes = [index for index in indexes if index is not None]
    selected = {}
    boxes = pya.Region()
    for instance in top.each_inst():
        cell_index = instance.cell_index
        if cell_index not in selected:
            cell = layout.cell(cell_index)
            selected[cell_index] = any(not cell.bbox_per_layer(index).empty() for index in indexes)
        if selected[cell_index]:
            boxes.insert(instance.bbox())
    boxes.merge()
    return boxes


def layer_boxes(layout, top, groups):
    """for each key, the merged extents on its layers of the top cell's instances that draw on them"""
    indexes = {key: [index for index in (layer_index(layout, layer) for layer in layers) if index is not None]
               for key, layers in groups.items()}
    boxes = {key: pya.Region() for key in groups}
    for instance in top.each_inst():
        for key, layer_indexes in indexes.items():
            for index in layer_indexes:
                box = instance.bbox(index)
                if not box.empty():
                    boxes[key].insert(box)
    for region in boxes.values():
        region.merge()
    return boxes


def layer_datatypes(layout, number):
    return [layout.get_info(index).datatype for index in layout.layer_indexes()
            if layout.get_info(index).layer == number]


def fill(layout, top, name, shapes, area, keep_out):
    tile = layout.create_cell(f"{DESIGN}_{name}_fill_tile")
    for layer, box in shapes:
        tile.shapes(layout.layer(layer[0], layer[1])).insert(pya.Box(*box))
    holder = layout.create_cell(f"{DESIGN}_{name}_fill")
    holder.fill_region(area, tile.cell_index(), pya.Box(0, 0, PITCH, PITCH),
                       pya.Vector(PITCH, 0), pya.Vector(0, PITCH), pya.Point(0, 0),
                       exclude_area=keep_out)
    count = sum(instance.size() for instance in holder.each_inst())
    if count == 0:
        fail(f"no {name} fill could be placed")
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    report(f"{name} fill, {count} tiles")


def metal_fill(layout, top, name, layer, free):
    """squares of each size of METAL_SQUARES in turn on the free area that the ones before left,
    METAL_GAP apart; a size named twice is placed again on a grid offset by half its pitch"""
    holder = layout.create_cell(f"{DESIGN}_{name}_fill")
    counts = []
    for number, size in enumerate(METAL_SQUARES):
        tile = layout.cell(f"{DESIGN}_{name}_fill_{size}")
        if tile is None:
            tile = layout.create_cell(f"{DESIGN}_{name}_fill_{size}")
            tile.shapes(layout.layer(layer[0], layer[1])).insert(pya.Box(0, 0, size, size))
        pitch = size + METAL_GAP
        offset = pitch // 2 if size in METAL_SQUARES[:number] else 0
        before = sum(instance.size() for instance in holder.each_inst())
        rest = pya.Region()
        holder.fill_region(free, tile.cell_index(), pya.Box(0, 0, size, size),
                           pya.Vector(pitch, 0), pya.Vector(0, pitch), pya.Point(offset, offset),
                           rest, pya.Vector(METAL_GAP, METAL_GAP), None)
        free = rest
        counts.append(sum(instance.size() for instance in holder.each_inst()) - before)
    if sum(counts) == 0:
        fail(f"no {name} fill could be placed")
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    report(f"{name} fill, " + ", ".join(f"{count} of {size / 1000:g} um" for count, size in zip(counts, METAL_SQUARES)))


started = time.time()

input_path = source_file("input")
seal_path = source_file("seal")
output_path = argument("output")

# flow layout
layout = pya.Layout()
layout.read(input_path)
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"{input_path} has a database unit of {layout.dbu} um, expected 0.001")
top = layout.cell(DESIGN)
if top is None:
    fail(f"{input_path} has no cell {DESIGN}")
if len(layout.top_cells()) != 1:
    fail(f"{input_path} has {len(layout.top_cells())} top cells, expected only {DESIGN}")
die = single_box(top_shapes(layout, top, DIE_BOUNDARY), "die boundary in the top cell")
report(f"die {die.to_dtype(layout.dbu)}")

# seal ring
layout.read(seal_path)
seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if len(seal_tops) != 1:
    fail(f"{seal_path} must hold exactly one top cell, found {len(seal_tops)}")
seal = seal_tops[0]
seal_box = single_box(all_shapes(layout, seal, SEAL_BOUNDARY), "seal ring boundary")
if seal_box != die:
    fail(f"seal ring boundary {seal_box.to_dtype(layout.dbu)} differs from the die {die.to_dtype(layout.dbu)}")
ring = all_shapes(layout, seal, SEAL_DRAWING)
ring.merge()
if ring.count() != 1 or ring.holes().is_empty():
    fail("seal ring drawing is not one closed ring")
fill_area = ring.holes().sized(-SEAL_MARGIN)

# keep-out of every fill, taken before the seal ring instance covers the die.
# A cell holding only filler (the flow's metal fill) is kept out by its shapes,
# not its extent, so an empty corner of the core inside that extent still gets fill.
device_boxes = instance_boxes(layout, top, DEVICE_LAYERS)
metal_boxes = layer_boxes(layout, top, {number: [(number, datatype) for datatype in layer_datatypes(layout, number)
                                                 if datatype != FILLER] for number in METALS.values()})
report("cell boxes collected")

top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans()))
report(f"seal ring {seal.name} added")

# base fill
keep_out = device_boxes.sized(DEVICE_MARGIN)
for layer in DEVICE_LAYERS:
    keep_out += top_shapes(layout, top, layer).sized(DEVICE_MARGIN)
for layer, _ in BASE_TILE:
    keep_out += all_shapes(layout, top, (layer[0], NOFILL))
keep_out.merge()
fill(layout, top, "base", BASE_TILE, fill_area, keep_out)

# metal fill
no_metal_fill = all_shapes(layout, top, NO_METAL_FILL)
for name, number in METALS.items():
    keep_out = metal_boxes[number].sized(METAL_MARGIN)
    for datatype in layer_datatypes(layout, number):
        keep_out += top_shapes(layout, top, (number, datatype)).sized(METAL_MARGIN)
    keep_out += all_shapes(layout, top, (number, FILLER)).sized(METAL_MARGIN)
    keep_out += all_shapes(layout, top, (number, NOFILL))
    keep_out += no_metal_fill
    keep_out.merge()
    metal_fill(layout, top, name, (number, FILLER), fill_area - keep_out)

# output, renamed into place only when complete
options = pya.SaveLayoutOptions()
options.write_context_info = False
partial_path = f"{output_path}.part"
layout.write(partial_path, options)
os.replace(partial_path, output_path)
report(f"wrote {output_path}")
