import os
import re
import shutil
import subprocess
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
# Fill is not in sign-off's extraction, so it keeps away from signal wires: 1.5 um on
# the wire's own layer, where the kit's extraction rules put a neighbour's added
# capacitance at about a seventh of its value at 0.42 um, and 0.5 um (about the
# 0.55 um of dielectric between two metals) around the wires of the layers directly
# above and below. Signal wires are the top cell's shapes up to 0.3 um wide (routes
# are 0.2 um; Metal1 rails 0.44 um, Metal5 power pads 0.62 um) and the vias' cells.
# The flow's own fill (the DEF's fill cell) loses its shapes that come closer.
SIGNAL_WIDTH = 300
VIA_SIZE = 1000
SIGNAL_MARGIN = 1500
ADJACENT_MARGIN = 500
# The wires of the worst setup paths (the optional critical list, from fill_cap.py's critical
# step) keep every fill further away: 2.52 um on their own layer, the largest spacing in the
# kit's extraction rules, beyond which they count no neighbour at all, and 1.05 um on the layers
# directly above and below (about twice the dielectric between two metals; in the same rules a
# neighbour at 1.05 um adds a quarter of what it adds at 0.42 um). The window fill keeps these
# distances too and finds its tiles elsewhere.
CRITICAL_MARGIN = 2520
CRITICAL_ADJACENT = 1050
# the critical list must lie on drawn metal, else it belongs to another layout
CRITICAL_COVERED = 0.95
FLOW_FILL = f"{DESIGN}_DEF_FILL"
# Density windows as the kit's deck places them (MFil.h: at least 25% of metal and
# filler in any 800 um window, stepped by 400 um, with backup windows on the top and
# right edges). A window under WINDOW_TARGET gets more tiles, 0.42 um from the own
# layer's signal wires, which may lie over or under the signal wires of the layers
# above and below: the cheapest first, as many as bring it to the target. A tile costs
# its area over or under those wires, and BESIDE_WEIGHT of its area within
# SIGNAL_MARGIN of its own layer's signal wires: in the kit's extraction rules a
# 0.2 um wire over fill gains about 0.036 fF/um (0.18 fF per um2 of overlap), one with
# fill beside it about 0.04 fF/um at 0.42 um, falling to little at 1.5 um (about
# 0.037 fF per um2 of the band between).
WINDOW = 800000
WINDOW_STEP = 400000
WINDOW_TARGET = 0.26
BESIDE_WEIGHT = 0.2
# bucket size for finding a tile by a point
GRID = 10000
# a window's lower bound counts a cell's shapes this far inside their box, off the rails
# that abutting cells share
CELL_EDGE = 500
METAL_TILES = [(3000, 3000), (2000, 5000), (1000, 5000), (5000, 1000), (1000, 2000), (2000, 1000),
               (1000, 1000)]
METALS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
VERTICAL_METALS = [10, 50]

# Standard cells and vias keep metal fill out by their shapes. Larger cells (SRAMs,
# pads, pad ring fillers) keep it out by their whole extent on the layer, as their
# shapes would cost much time for little fill.
MACRO_SIZE = 50000

# seconds between looks at the layers' processes
POLL = 2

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
    print(f"finish_gds: {message} ({time.time() - started:.0f} s)", flush=True)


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
    remove_tiles(holder, crowded)
    return len(crowded)


def remove_tiles(holder, places):
    """removes the tiles whose lower left corners are given"""
    if not places:
        return
    arrays = [instance.cell_inst for instance in holder.each_inst()]
    holder.clear_insts()
    for array in arrays:
        transformations = [trans for trans in array.each_trans()]
        if not any((trans.disp.x, trans.disp.y) in places for trans in transformations):
            holder.insert(array)
            continue
        for trans in transformations:
            if (trans.disp.x, trans.disp.y) not in places:
                holder.insert(pya.CellInstArray(array.cell_index, trans))


def metal_tiles(vertical):
    return [(width, height) if vertical else (height, width) for width, height in METAL_TILES]


def metal_fill(layout, top, name, layer, free, vertical, required=True):
    """each tile of METAL_TILES in turn, turned to run along the routing direction, on the free
    area that the ones before left, METAL_GAP apart; returns the holder cell"""
    holder = layout.create_cell(f"{DESIGN}_{name}_fill")
    counts = []
    for width, height in metal_tiles(vertical):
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
    if sum(count for count, _, _ in counts) == crowded and required:
        fail(f"no {name} fill could be placed")
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    report(f"{name} fill, " + ", ".join(f"{count} of {width / 1000:g}x{height / 1000:g} um"
                                         for count, width, height in counts) + f", {crowded} crowded dropped")
    return holder


def via_cells(layout, top):
    """the cells placed in the top cell that are no larger than VIA_SIZE: the router's vias"""
    cells = set()
    for cell_index in top.each_child_cell():
        box = layout.cell(cell_index).bbox()
        if not box.empty() and max(box.width(), box.height()) <= VIA_SIZE:
            cells.add(cell_index)
    return cells


def signal_wires(layout, top, number, vias):
    """the top cell's shapes on the layer up to SIGNAL_WIDTH wide, with the vias' shapes on it"""
    index = layer_index(layout, (number, 0))
    wires = pya.Region()
    if index is None:
        return wires
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) <= SIGNAL_WIDTH:
            wires.insert(shape.polygon)
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(list(vias))
    wires += pya.Region(shapes)
    wires.merge()
    return wires


def trim_flow_fill(layout, top, number, forbidden):
    """removes the shapes of the flow's fill on the layer that touch the forbidden area, returns
    how many shapes it removed and how many it kept"""
    cell = layout.cell(FLOW_FILL)
    index = layout.find_layer(number, FILLER)
    if cell is None or index is None:
        return 0, 0
    places = [(parent.parent_cell_index(), parent.child_inst().cell_inst) for parent in cell.each_parent_inst()]
    if places != [(top.cell_index(), pya.CellInstArray(cell.cell_index(), pya.Trans()))] or not cell.is_leaf():
        fail(f"{FLOW_FILL} is not a single untransformed leaf cell in the top cell")
    shapes = cell.shapes(index)
    tiles = pya.Region(shapes)
    tiles.merged_semantics = False
    kept = tiles.not_interacting(forbidden)
    removed = tiles.count() - kept.count()
    if removed:
        shapes.clear()
        shapes.insert(kept)
    return removed, kept.count()


def window_tiles(holder, index, crossed, beside, short, windows):
    """keeps of the holder's tiles, for each (density, window's number) of short from the lowest,
    the cheapest until the window reaches WINDOW_TARGET; a tile counts in the windows that hold its
    centre. A tile costs its area over or under crossed and BESIDE_WEIGHT of its area in beside.
    Returns how many tiles it kept and the share of their area over or under crossed, in all and at
    most."""
    tiles = pya.Region(holder.begin_shapes_rec(index))
    tiles.merged_semantics = False
    places, areas, centres, spans = [], [], [], []
    grid = {}
    for number, polygon in enumerate(tiles.each()):
        box = polygon.bbox()
        places.append((box.left, box.bottom))
        areas.append(box.area())
        centres.append((box.center().x, box.center().y))
        spans.append(box)
        for x in range(box.left // GRID, box.right // GRID + 1):
            for y in range(box.bottom // GRID, box.top // GRID + 1):
                grid.setdefault((x, y), []).append(number)

    def per_tile(region):
        """the area of region on each tile; tiles keep METAL_GAP apart, so each piece of the AND
        lies on one tile"""
        result = [0] * len(places)
        for piece in (tiles & region).each():
            centre = piece.bbox().center()
            for number in grid.get((centre.x // GRID, centre.y // GRID), []):
                if spans[number].contains(centre):
                    result[number] += piece.area()
                    break
        return result

    overlaps = per_tile(crossed)
    costs = [overlap + BESIDE_WEIGHT * near for overlap, near in zip(overlaps, per_tile(beside))]
    boxes = [(windows[at].left, windows[at].bottom, windows[at].right, windows[at].top) for _, at in short]

    def inside(number, box):
        x, y = centres[number]
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    added = [0] * len(short)
    chosen = set()
    for position, (value, at) in enumerate(short):
        need = (WINDOW_TARGET - value) * windows[at].area() - added[position]
        members = sorted((number for number in range(len(places)) if inside(number, boxes[position])),
                         key=lambda number: costs[number] / areas[number])
        for number in members:
            if need <= 0:
                break
            if number in chosen:
                continue
            chosen.add(number)
            need -= areas[number]
            for other, box in enumerate(boxes):
                if inside(number, box):
                    added[other] += areas[number]
    remove_tiles(holder, {places[number] for number in range(len(places)) if number not in chosen})
    area = sum(areas[number] for number in chosen)
    share = sum(overlaps[number] for number in chosen) / area if area else 0
    most = max((overlaps[number] / areas[number] for number in chosen), default=0)
    return len(chosen), share, most


def boxes_region(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    return region


def density_windows(die):
    """the density deck's windows: a grid from the lower left corner, and one more row and column
    ending on the top and right edges where the grid does not reach them"""
    def starts(low, high):
        count = max(1 + (high - low - WINDOW) // WINDOW_STEP, 1)
        places = [low + step * WINDOW_STEP for step in range(count)]
        if high - low > WINDOW + (count - 1) * WINDOW_STEP:
            places.append(high - WINDOW)
        return places
    return [pya.Box(x, y, x + WINDOW, y + WINDOW) & die
            for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


class WindowDensity:
    """metal and filler area of the windows on one layer, summed over the parts that the windows'
    edges cut the die into. Reading all drawn metal of a part costs seconds in the core, so it is
    read only for windows that a lower bound leaves under WINDOW_TARGET: their fill, the top cell's
    own shapes, and the shapes of the cells placed in it that lie CELL_EDGE inside their bounding
    box on the layer, off the rails that abutting cells share."""

    def __init__(self, layout, top, number, windows, vias):
        self.layout, self.top, self.windows, self.vias = layout, top, windows, vias
        self.drawn_index = layer_index(layout, (number, 0))
        self.fill_index = layer_index(layout, (number, FILLER))
        xs = sorted({x for window in windows for x in (window.left, window.right, window.center().x)})
        ys = sorted({y for window in windows for y in (window.bottom, window.top, window.center().y)})
        parts = [pya.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
        self.members = [[part for part in parts if window.contains(part.center())] for window in windows]
        self.bound = None
        self.drawn = {}

    def area(self, index, part, own_only=False):
        if index is None:
            return 0
        shapes = self.top.begin_shapes_rec_overlapping(index, part)
        if own_only:
            shapes.max_depth = 0
        return (pya.Region(shapes) & pya.Region(part)).area()

    def lower_bound(self):
        """drawn metal of each part that the lower bound counts. Each cell placed in the top cell,
        other than vias and cells over MACRO_SIZE, gets a box on a scratch layer of the area of its
        shapes that lie CELL_EDGE inside their bounding box, so that the parts' areas on that layer
        add up the cells' shapes without reading them"""
        parts = {part for parts in self.members for part in parts}
        bound = {part: self.area(self.drawn_index, part, own_only=True) for part in parts}
        if self.drawn_index is None:
            return bound
        scratch = self.layout.insert_layer(pya.LayerInfo())
        for cell_index in self.top.each_child_cell():
            cell = self.layout.cell(cell_index)
            box = cell.bbox_per_layer(self.drawn_index).enlarged(-CELL_EDGE, -CELL_EDGE)
            if cell_index in self.vias or box.empty() or max(box.width(), box.height()) > MACRO_SIZE:
                continue
            area = (pya.Region(cell.begin_shapes_rec(self.drawn_index)) & pya.Region(box)).area()
            if area >= box.width():
                cell.shapes(scratch).insert(pya.Box(box.left, box.bottom, box.right, box.bottom + area // box.width()))
        for part in parts:
            bound[part] += self.area(scratch, part)
        self.layout.delete_layer(scratch)
        return bound

    def densities(self):
        """(density or its lower bound, window's number) of each window"""
        result = []
        fills = {}
        for at, (window, parts) in enumerate(zip(self.windows, self.members)):
            for part in parts:
                if part not in fills:
                    fills[part] = self.area(self.fill_index, part)
            fill = sum(fills[part] for part in parts)
            if sum(self.drawn.get(part, 0) for part in parts) + fill < WINDOW_TARGET * window.area():
                if self.bound is None:
                    self.bound = self.lower_bound()
                if fill + sum(self.bound[part] for part in parts) < WINDOW_TARGET * window.area():
                    for part in parts:
                        if part not in self.drawn:
                            self.drawn[part] = self.area(self.drawn_index, part)
            drawn = sum(self.drawn.get(part, self.bound[part] if self.bound else 0) for part in parts)
            result.append(((fill + drawn) / window.area(), at))
        return result


def fill_cells(name, vertical):
    """the names of the cells that a layer's metal fill makes, in the order it makes them"""
    names = []
    for holder in (f"{DESIGN}_{name}_fill", f"{DESIGN}_{name}_window_fill"):
        names.append(holder)
        names += [f"{holder}_{width}x{height}" for width, height in metal_tiles(vertical)]
    return names


def write_layer(layout, name, number, path):
    """writes the layer's fill cells and its part of the flow's fill, for the process that merges
    the layers"""
    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    options.deselect_all_layers()
    options.add_layer(layout.layer(number, FILLER), pya.LayerInfo(number, FILLER))
    options.clear_cells()
    for cell_name in fill_cells(name, number in VERTICAL_METALS) + [FLOW_FILL]:
        cell = layout.cell(cell_name)
        if cell is not None:
            options.add_cell(cell.cell_index())
    layout.write(f"{path}.part", options)
    os.replace(f"{path}.part", path)


def run_layers(names, jobs, folder):
    """runs each layer's metal fill in a KLayout process of its own, at most jobs at once; returns
    the paths of their GDS files"""
    command = [os.readlink("/proc/self/exe"), "-zz", "-r", os.path.abspath(__file__),
               "-rd", f"input={input_path}", "-rd", f"seal={seal_path}", "-rd", f"started={started}"]
    if critical_path:
        command += ["-rd", f"critical={critical_path}"]
    paths = {name: os.path.join(folder, f"{name}.gds") for name in names}
    waiting = list(names)
    running = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            name = waiting.pop(0)
            with open(os.path.join(folder, f"{name}.log"), "w") as log:
                running[name] = subprocess.Popen(command + ["-rd", f"layer={name}", "-rd", f"output={paths[name]}"],
                                                 stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        time.sleep(POLL)
        for name, process in list(running.items()):
            if process.poll() is None:
                continue
            del running[name]
            if process.returncode == 0 and os.path.isfile(paths[name]):
                continue

            # stop the other layers, whose work is lost anyway. KLayout catches SIGTERM and
            # carries on, so they are killed.
            for other in running.values():
                other.kill()
            for other in running.values():
                other.wait()
            log = os.path.join(folder, f"{name}.log")
            with open(log) as text:
                tail = text.read().splitlines()[-10:]
            if process.returncode < 0:
                how = f"was killed by signal {-process.returncode}"
            elif process.returncode:
                how = f"failed with exit code {process.returncode}"
            else:
                how = f"ended without writing {paths[name]}"
            fail(f"the {name} fill process {how}, see {log}; its last lines:\n" + "\n".join(tail))
    return paths


def critical_wires(layout, top, path):
    """the wire shapes of the critical list by GDS layer number, each layer checked against the
    layout's drawn metal"""
    names = {name.capitalize(): number for name, number in METALS.items()}
    wires = {number: pya.Region() for number in METALS.values()}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in names or not all(re.fullmatch(r"-?\d+", field)
                                                                     for field in fields[1:]):
                fail(f"unparsed line in {path}: {line.strip()}")
            wires[names[fields[0]]].insert(pya.Box(*map(int, fields[1:])))
    for name, number in names.items():
        region = wires[number]
        region.merge()
        if region.is_empty():
            continue
        covered = (region & top_shapes(layout, top, (number, 0))).area() / region.area()
        if covered < CRITICAL_COVERED:
            fail(f"only {covered:.0%} of the critical {name} wires in {path} lie on drawn {name}: "
                 f"the list is not of this layout")
    return wires


def layer_lines(folder, name, first):
    """the report lines of a layer's process from its signal wires on (the lines before are this
    process's own), without its last line"""
    log = os.path.join(folder, f"{name}.log")
    with open(log) as text:
        lines = text.read().splitlines()
    starts = [at for at, line in enumerate(lines) if line.startswith("finish_gds: signal wires")]
    if len(starts) != 1 or not lines[-1].startswith("finish_gds: wrote "):
        fail(f"{log} does not read as a finished layer's report")
    return lines[starts[0] if first else starts[0] + 1:-1]


def merge_layer(layout, top, name, number, path):
    """copies the layer's fill cells from its process's GDS into the layout, in the order that this
    process would have made them, and replaces the layer's part of the flow's fill"""
    part = pya.Layout()
    part.read(path)
    names = fill_cells(name, number in VERTICAL_METALS)
    strange = [cell.name for cell in part.each_cell() if cell.name not in names and cell.name != FLOW_FILL]
    if strange or part.cell(names[0]) is None:
        fail(f"{path} lacks {names[0]} or holds other cells ({', '.join(strange)})")

    flow = layout.cell(FLOW_FILL)
    index = layout.find_layer(number, FILLER)
    if flow is not None and index is not None:
        trimmed = part.cell(FLOW_FILL)
        if trimmed is None:
            fail(f"{path} lacks the {name} part of {FLOW_FILL}")
        flow.shapes(index).clear()
        for part_index in part.layer_indexes():
            flow.shapes(layout.layer(part.get_info(part_index))).insert(trimmed.shapes(part_index))

    copies = {}
    for cell_name in names:
        cell = part.cell(cell_name)
        if cell is not None:
            copies[cell.cell_index()] = layout.create_cell(cell_name)
    for source, copy in copies.items():
        cell = part.cell(source)
        for part_index in part.layer_indexes():
            copy.shapes(layout.layer(part.get_info(part_index))).insert(cell.shapes(part_index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copies[array.cell_index].cell_index()
            copy.insert(array)
    for holder in f"{DESIGN}_{name}_fill", f"{DESIGN}_{name}_window_fill":
        if layout.cell(holder) is not None:
            top.insert(pya.CellInstArray(layout.cell(holder).cell_index(), pya.Trans()))


started = float(globals().get("started") or time.time())

input_path = source_file("input")
seal_path = source_file("seal")
output_path = argument("output")
critical_path = globals().get("critical") or None
if critical_path is not None and not os.path.isfile(critical_path):
    fail(f"critical file {critical_path} does not exist")
jobs = globals().get("jobs") or "1"
if not jobs.isdigit() or int(jobs) < 1:
    fail(f"jobs must be a whole number from 1 up, not {jobs}")
jobs = int(jobs)
own_layer = globals().get("layer")
if own_layer is not None and own_layer not in METALS:
    fail(f"layer {own_layer} is none of {', '.join(METALS)}")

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

# critical wires
critical = {number: pya.Region() for number in METALS.values()}
if critical_path:
    critical = critical_wires(layout, top, critical_path)
    report("critical wires " + ", ".join(f"{name} {critical[number].count()}" for name, number in METALS.items())
           + f" from {critical_path}")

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
# gatpoly lies directly under Metal1
keep_out += critical[METALS["metal1"]].sized(CRITICAL_ADJACENT)
keep_out.merge()
fill(layout, top, "base", BASE_TILE, fill_area, keep_out)

# metal fill, here or in one process per layer
if own_layer:
    names = [own_layer]
elif jobs == 1:
    names = list(METALS)
else:
    names = []
cells_before = layout.cells()
if names:
    no_metal_fill = all_shapes(layout, top, NO_METAL_FILL)
    trans = all_shapes(layout, top, TRANS).sized(TRANS_MARGIN)
    vias = via_cells(layout, top)
    numbers = list(METALS.values())
    signals = {number: signal_wires(layout, top, number, vias) for number in numbers}
    report("signal wires " + ", ".join(f"{name} {signals[number].count()}" for name, number in METALS.items()))
    windows = density_windows(die)
for position, (name, number) in enumerate(METALS.items()):
    if name not in names:
        continue
    adjacent = pya.Region()
    critical_keep_out = critical[number].sized(CRITICAL_MARGIN)
    for neighbour in numbers[max(position - 1, 0):position + 2]:
        if neighbour != number:
            adjacent += signals[neighbour]
            critical_keep_out += critical[neighbour].sized(CRITICAL_ADJACENT)
    critical_keep_out.merge()
    removed, kept = trim_flow_fill(layout, top, number, signals[number].sized(SIGNAL_MARGIN - 1)
                                   + adjacent.sized(ADJACENT_MARGIN - 1) + critical_keep_out.sized(-1))
    crossed = adjacent
    adjacent = adjacent.sized(ADJACENT_MARGIN)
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
    keep_out += critical_keep_out
    free = fill_area - keep_out
    report(f"{name} keep-out, flow fill {removed} shapes removed, {kept} kept")
    layer = (number, FILLER)
    index = layout.layer(*layer)
    vertical = number in VERTICAL_METALS
    metal_fill(layout, top, name, layer, free - adjacent - signals[number].sized(SIGNAL_MARGIN), vertical)

    # windows under the target get tiles 0.42 um from the own layer's signal wires that may lie
    # over or under the signal wires of the layers above and below, the cheapest first, as many
    # as bring each window to the target
    density = WindowDensity(layout, top, number, windows, vias)
    values = density.densities()
    short = sorted((value, at) for value, at in values if value < WINDOW_TARGET)
    if short:
        area = boxes_region(windows[at] for _, at in short)
        # tiles just outside the windows count too: a window tile that abutted one of them made a
        # Metal3 fill shape 6 um wide on route_10 (M3Fil.a2)
        placed = pya.Region(top.begin_shapes_rec_overlapping(index, area.bbox().enlarged(METAL_GAP, METAL_GAP)))
        placed = placed.sized(METAL_GAP)
        holder = metal_fill(layout, top, f"{name}_window", layer, (free & area) - placed, vertical, required=False)
        chosen, share, most = window_tiles(holder, index, crossed & area,
                                           signals[number].sized(SIGNAL_MARGIN) & area, short, windows)
        report(f"{name} window fill, {chosen} tiles kept in {len(short)} windows, {share:.0%} of their area "
               f"(at most {most:.0%} of a tile's) over or under signal wires")
        values = density.densities()
    lowest, at = min(values)
    report(f"{name} windows: {len(short)} under {WINDOW_TARGET:.0%} before the window fill, lowest now "
           f"{lowest:.1%} (or more) at {windows[at].to_dtype(layout.dbu)}; drawn metal read in "
           f"{len(density.drawn)} parts")
    for value, at in values:
        if value < 0.25:
            print(f"finish_gds: warning: {name} window {windows[at].to_dtype(layout.dbu)} "
                  f"holds {value:.1%} metal and fill, under the kit's 25%", flush=True)

# a layer's process hands its cells to the one that started it
if own_layer:
    number = METALS[own_layer]
    expected = [cell for cell in fill_cells(own_layer, number in VERTICAL_METALS) if layout.cell(cell) is not None]
    if layout.cells() - cells_before != len(expected):
        fail(f"{own_layer} fill made {layout.cells() - cells_before} cells, {len(expected)} of them known")
    write_layer(layout, own_layer, number, output_path)
    report(f"wrote {output_path}")
    sys.exit(0)

# the layers' processes, their reports in layer order, and their cells
folder = f"{output_path}.layers"
if not names:
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    report(f"metal fill in {len(METALS)} processes, {min(jobs, len(METALS))} at once, in {folder}")
    paths = run_layers(list(METALS), jobs, folder)
    for position, name in enumerate(METALS):
        for line in layer_lines(folder, name, position == 0):
            print(line)
    for name, number in METALS.items():
        merge_layer(layout, top, name, number, paths[name])
    report("metal fill merged")

# output, renamed into place only when complete
options = pya.SaveLayoutOptions()
options.write_context_info = False
partial_path = f"{output_path}.part"
layout.write(partial_path, options)
os.replace(partial_path, output_path)
if not names:
    shutil.rmtree(folder)
report(f"wrote {output_path}")
