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
# metal fill on Metal1 to Metal5 around the flow's own (5 x 2 um, 1 um from wires).
# Squares of 3 um where they fit, then strips of 2 and 1 um by up to 5 um, long side
# first along the layer's routing direction, so that they reach into the channels
# between routes; each size is placed on shifting grids until nothing more fits.
# The filler rules (SG13G2 layout rules, 5.18) ask 0.42 um from metal, 1 um from
# TRANS and widths of 1 to 5 um. Fillers keep 0.6 um among themselves: the kit's
# rule decks check 0.42 um, but its rule values give MFil.b as 0.6 um.
METAL_MARGIN = 420
METAL_GAP = 600
TRANS = (26, 0)
TRANS_MARGIN = 1000
METAL_TILES = [(3000, 3000), (2000, 5000), (1000, 5000), (5000, 1000), (1000, 2000), (2000, 1000),
               (1000, 1000)]
METALS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
VERTICAL_METALS = [10, 50]

# Standard cells and vias keep metal fill out by their shapes. Larger cells (SRAMs,
# pads, pad ring fillers) keep it out by their whole extent on the layer, as their
# shapes would cost much time for little fill.
MACRO_SIZE = 50000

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


def macro_extents(layout, top, numbers):
    """for each layer number, the merged extents on it of the top cell's instances larger than
    MACRO_SIZE that draw on it, and the cells of those instances"""
    indexes = {number: [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
               for number in numbers}
    extents = {number: (pya.Region(), set()) for number in numbers}
    large = {}
    for instance in top.each_inst():
        cell_index = instance.cell_index
        if cell_index not in large:
            box = layout.cell(cell_index).bbox()
            large[cell_index] = max(box.width(), box.height()) > MACRO_SIZE
        if not large[cell_index]:
            continue
        for number, layer_indexes in indexes.items():
            solid = [index for index in layer_indexes if layout.get_info(index).datatype != FILLER]
            if all(instance.bbox(index).empty() for index in solid):
                continue
            boxes, cells = extents[number]
            for index in layer_indexes:
                box = instance.bbox(index)
                if not box.empty():
                    boxes.insert(box)
            cells.add(cell_index)
    for boxes, _ in extents.values():
        boxes.merge()
    return extents


def shapes_outside(layout, top, layer, skipped):
    index = layer_index(layout, layer)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(skipped))
    return pya.Region(shapes)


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


def drop_crowded(holder, layer_index):
    """removes the tiles that come closer than METAL_GAP to another one, returns how many"""
    tiles = pya.Region(holder.begin_shapes_rec(layer_index))
    tiles.merged_semantics = False
    grown = tiles.sized(METAL_GAP // 2 - 1)
    grown.merged_semantics = False
    clusters = grown.merged().interacting(grown, 2)
    crowded = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in tiles.interacting(clusters).each()}
    if not crowded:
        return 0
    arrays = [instance.cell_inst for instance in holder.each_inst()]
    holder.clear_insts()
    for array in arrays:
        places = [trans for trans in array.each_trans()]
        if not any((trans.disp.x, trans.disp.y) in crowded for trans in places):
            holder.insert(array)
            continue
        for trans in places:
            if (trans.disp.x, trans.disp.y) not in crowded:
                holder.insert(pya.CellInstArray(array.cell_index, trans))
    return len(crowded)


def metal_fill(layout, top, name, layer, free, vertical):
    """each tile of METAL_TILES in turn, turned to run along the routing direction, on the free
    area that the ones before left, METAL_GAP apart"""
    holder = layout.create_cell(f"{DESIGN}_{name}_fill")
    counts = []
    for width, height in METAL_TILES:
        if not vertical:
            width, height = height, width
        tile = layout.create_cell(f"{DESIGN}_{name}_fill_{width}x{height}")
        tile.shapes(layout.layer(layer[0], layer[1])).insert(pya.Box(0, 0, width, height))
        before = sum(instance.size() for instance in holder.each_inst())
        rest = pya.Region()
        holder.fill_region_multi(free, tile.cell_index(), pya.Box(0, 0, width, height),
                                 pya.Vector(width + METAL_GAP, 0), pya.Vector(0, height + METAL_GAP),
                                 pya.Vector(METAL_GAP, METAL_GAP), rest)
        free = rest
        counts.append((sum(instance.size() for instance in holder.each_inst()) - before, width, height))

    # fill_region_multi keeps the gap only within each part of the free area, which
    # gets a grid of its own, so tiles of neighbouring parts can come too close
    crowded = drop_crowded(holder, layout.layer(layer[0], layer[1]))
    if sum(count for count, _, _ in counts) == crowded:
        fail(f"no {name} fill could be placed")
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    report(f"{name} fill, " + ", ".join(f"{count} of {width / 1000:g}x{height / 1000:g} um"
                                         for count, width, height in counts) + f", {crowded} crowded dropped")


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
# A cell holding only filler (the flow's metal fill) is no macro on its layer, so
# an empty corner of the core inside its extent still gets fill.
device_boxes = instance_boxes(layout, top, DEVICE_LAYERS)
macros = macro_extents(layout, top, METALS.values())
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
trans = all_shapes(layout, top, TRANS).sized(TRANS_MARGIN)
for name, number in METALS.items():
    extents, cells = macros[number]
    skipped = cells | {seal.cell_index()}
    keep_out = extents.sized(METAL_MARGIN)
    for datatype in layer_datatypes(layout, number):
        shapes = shapes_outside(layout, top, (number, datatype), skipped)
        if datatype == NOFILL:
            keep_out += shapes
        elif datatype == FILLER:
            keep_out += shapes.sized(METAL_GAP)
        else:
            keep_out += shapes.sized(METAL_MARGIN)
    keep_out += no_metal_fill
    keep_out += trans
    keep_out.merge()
    metal_fill(layout, top, name, (number, FILLER), fill_area - keep_out, number in VERTICAL_METALS)

# output, renamed into place only when complete
options = pya.SaveLayoutOptions()
options.write_context_info = False
partial_path = f"{output_path}.part"
layout.write(partial_path, options)
os.replace(partial_path, output_path)
report(f"wrote {output_path}")
