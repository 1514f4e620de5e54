"""Layout check for the final orontes_seg database and its GDS.

Run inside OpenROAD:
    openroad -python -exit scripts/check_layout.py -- --odb FINAL.odb --gds FINAL.gds --config flow/config.mk
Prints one line per miss, exits 1 on a miss and 3 when a figure cannot be measured.
"""

import argparse
import math
import re
import sys

from layout_common import Check, area, box_of, intersection, open_block, overlap, read_config

UTIL_TARGET = 0.52
UTIL_RANGE = (0.45, 0.60)
DECAP_SHARE = 0.08
SPARE_SHARE = 0.02
SPARE_REACH_UM = 150.0
SPARE_NAME = re.compile(r"^spare\d+_(inverter|nand|nor|mux|flop)$")
FLOP_MASTER = re.compile(r"^sg13g2_.*df")
TOPMETAL2 = (134, 0)
TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0
SHOWN = 5


def kind_of(inst):
    """ring, macro, filler, decap or cell (every other standard cell in the rows)."""
    master = inst.getMaster()
    name = master.getName()
    kind = master.getType()
    if kind.startswith("PAD") or kind.startswith("COVER") or name.startswith("bondpad"):
        return "ring"
    if name.startswith("sg13g2_Corner") or name.startswith("sg13g2_Filler"):
        return "ring"
    if kind == "BLOCK":
        return "macro"
    if name.startswith("sg13g2_decap"):
        return "decap"
    # the library marks decaps as spacers too, so they are told apart by name above
    if kind == "CORE_SPACER" or name.startswith("sg13g2_fill"):
        return "filler"
    return "cell"


def centre(inst):
    box = box_of(inst.getBBox())
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def nearest(point, buckets, bucket_size, rings, skip):
    """Distance and instance of the nearest bucketed point other than skip."""
    column = int(point[0] // bucket_size)
    row = int(point[1] // bucket_size)
    best = (math.inf, None)
    ring = 0
    while best[0] > (ring - 1) * bucket_size and ring <= rings:
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) != ring:
                    continue
                for x, y, inst in buckets.get((i, j), ()):
                    if inst is skip:
                        continue
                    distance = math.hypot(x - point[0], y - point[1])
                    if distance < best[0]:
                        best = (distance, inst)
        ring += 1
    return best


def check_database(check, block, config):
    dbu = block.getDbUnitsPerMicron()

    def to_dbu(text):
        return tuple(int(round(float(v) * dbu)) for v in text.split())

    # the L
    core = box_of(block.getCoreArea())
    planned_core = to_dbu(config["CORE_AREA"])
    corner = to_dbu(config["HELD_CORNER_AREA"])
    l_area = None
    # the flow trims the core to whole rows, so an edge may sit up to one row short of the plan
    row_height = min((row.getSite().getHeight() for row in block.getRows()), default=0)
    if len(planned_core) != 4 or any(abs(a - b) >= row_height for a, b in zip(planned_core, core)):
        check.cannot(f"utilization of the L: CORE_AREA {config['CORE_AREA']} is not the "
                     f"database core {' '.join(f'{v / dbu:g}' for v in core)}")
    elif len(corner) != 4 or not overlap(core, corner):
        check.cannot("utilization of the L: HELD_CORNER_AREA does not lie in the core")
    else:
        l_area = area(core) - area(intersection(core, corner))

    # cell areas by kind
    used = {"cell": 0, "decap": 0, "macro": 0, "filler": 0}
    counts = {"cell": 0, "decap": 0, "macro": 0, "filler": 0}
    unplaced = []
    spares = []
    spare_ties = 0
    flops = []
    for inst in block.getInsts():
        kind = kind_of(inst)
        if kind == "ring":
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        counts[kind] += 1
        used[kind] += area(intersection(box_of(inst.getBBox()), core))
        if kind != "cell":
            continue
        if SPARE_NAME.match(inst.getName()):
            spares.append(inst)
        elif inst.getName().startswith("spare") and "_tie_" in inst.getName():
            spare_ties += 1
        if FLOP_MASTER.match(inst.getMaster().getName()):
            flops.append(inst)
    if unplaced:
        check.miss(f"{len(unplaced)} instances not placed, first {unplaced[0]}")

    # utilization: logic cells, ties, spares and macros count; decaps fill the gaps after
    # routing like fillers, so they are left out here and shown beside the figure
    if l_area:
        utilization = (used["cell"] + used["macro"]) / l_area
        with_decap = (used["cell"] + used["decap"] + used["macro"]) / l_area
        text = (f"utilization of the L {utilization:.1%} (target {UTIL_TARGET:.0%}, "
                f"{with_decap:.1%} with decaps, L {l_area / dbu / dbu / 1e6:.3f} mm2)")
        if UTIL_RANGE[0] <= utilization <= UTIL_RANGE[1]:
            check.note(text)
        else:
            check.miss(f"{text} outside {UTIL_RANGE[0]:.0%} to {UTIL_RANGE[1]:.0%}")

    # decap share of the standard-cell area (decaps included, fillers and macros not)
    cell_area = used["cell"] + used["decap"]
    if cell_area == 0:
        check.cannot("decap share: no standard cells placed")
    else:
        share = used["decap"] / cell_area
        text = (f"decap share {share:.1%} of the standard-cell area "
                f"({counts['decap']} decaps, {used['decap'] / dbu / dbu:.0f} of "
                f"{cell_area / dbu / dbu:.0f} um2)")
        if counts["decap"] == 0:
            check.miss(f"{text}, no sg13g2_decap cell found")
        elif share < DECAP_SHARE:
            check.miss(f"{text} below {DECAP_SHARE:.0%}")
        else:
            check.note(text)

    # spare share of the instances: standard cells other than decaps, and macros
    instances = counts["cell"] + counts["macro"]
    share = len(spares) / instances if instances else 0.0
    text = f"spares {len(spares)} of {instances} instances ({share:.2%})"
    ties = f"{spare_ties} spare ties counted as instances only"
    if not spares:
        check.miss(f"{text}, no spare cell found")
    elif share < SPARE_SHARE:
        check.miss(f"{text} below {SPARE_SHARE:.0%}, {ties}")
    else:
        check.note(f"{text}, {ties}")

    # reach from every flop to its nearest spare, centre to centre
    if not spares:
        check.cannot("flop to spare distance: no spare cell found")
        return
    if not flops:
        check.cannot("flop to spare distance: no flop found")
        return
    bucket_size = SPARE_REACH_UM * dbu / 2
    rings = int(max(core[2] - core[0], core[3] - core[1]) // bucket_size) + 2
    buckets = {}
    for spare in spares:
        x, y = centre(spare)
        buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append((x, y, spare))
    worst = (0.0, None, None)
    beyond = 0
    for flop in flops:
        distance, spare = nearest(centre(flop), buckets, bucket_size, rings, flop)
        if spare is None:
            check.cannot(f"flop to spare distance: flop {flop.getName()} has no other spare")
            return
        if distance > SPARE_REACH_UM * dbu:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, flop, spare)
    text = (f"largest flop to nearest spare distance {worst[0] / dbu:.1f} um, flop "
            f"{worst[1].getName()} to {worst[2].getName()} ({len(flops)} flops)")
    if beyond:
        check.miss(f"{text}, {beyond} flops beyond {SPARE_REACH_UM:.0f} um")
    else:
        check.note(text)


def check_topmetal2(check, path, design_name):
    try:
        import klayout.db as kdb
    except ImportError as error:
        check.cannot(f"TopMetal2 spacing: no klayout module in this Python ({error})")
        return
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        check.cannot(f"TopMetal2 spacing: cannot read GDS {path}: {error}")
        return

    # the reader also takes DEF, LEF and OASIS, which are not the streamed layout
    if header != b"\x00\x06\x00\x02":
        check.cannot(f"TopMetal2 spacing: {path} is not a GDS file")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        check.cannot(f"TopMetal2 spacing: cannot read GDS {path}: {error}")
        return

    tops = layout.top_cells()
    top = layout.cell(design_name) if layout.has_cell(design_name) else None
    if top is None and len(tops) == 1:
        top = tops[0]
    if top is None:
        check.cannot(f"TopMetal2 spacing: no cell {design_name} and {len(tops)} top cells in {path}")
        return
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        check.cannot(f"TopMetal2 spacing: layer {TOPMETAL2[0]}/{TOPMETAL2[1]} not in {path}")
        return

    # drawn TopMetal2 of the whole tree, pad cells and macros included; fill (datatype 22) is
    # left out, as in the kit's own deck
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        check.cannot(f"TopMetal2 spacing: no TopMetal2 shapes under {top.name}")
        return

    # wide parts: an opening by half the width keeps only what is wider than 5 um
    def to_dbu(value):
        return int(round(value / layout.dbu))

    half = to_dbu(TM2_WIDE_UM / 2)
    wide = metal.sized(-half).sized(half)

    # shielding is off because every wide edge lies on a metal edge, and with it on, that twin
    # hides the facing line; no shape fits into a gap under 5 um to shield anything for real
    pairs = metal.separation_check(wide, to_dbu(TM2_SPACE_UM), False, kdb.Metrics.Projection,
                                   None, to_dbu(TM2_RUN_UM) + 1, None, False)
    markers = pairs.polygons().merged()

    measured = (f"{metal.count()} TopMetal2 shapes, {wide.count()} wide parts "
                f"under {top.name}")
    if markers.is_empty():
        check.note(f"TopMetal2 wide-line spacing clean, {measured}")
        return
    check.miss(f"TopMetal2 wide-line spacing: {markers.count()} violations, {measured}")
    found = sorted((marker.bbox() for marker in markers.each()), key=lambda box: (box.bottom, box.left))
    for box in found[:SHOWN]:
        gap = min(box.width(), box.height()) * layout.dbu
        run = max(box.width(), box.height()) * layout.dbu
        print(f"     {gap:.2f} um apart over {run:.2f} um at "
              f"({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f}) um")


def check_signal_layers(check, def_path, top_layer):
    """Routed signal wires in the DEF's NETS section stay at or below the top signal layer."""
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = set(order[:order.index(top_layer) + 1])
    above = {}
    segments = 0
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", line):
                segments += 1
                if layer not in allowed:
                    above[layer] = above.get(layer, 0) + 1
    if segments == 0:
        check.cannot(f"signal layers: no routed segment in {def_path}")
    elif above:
        check.miss(f"signal layers: segments above {top_layer}: {above}")
    else:
        check.note(f"signal layers: {segments} routed segments, none above {top_layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config", required=True)
    parser.add_argument("--part", choices=("all", "odb", "gds"), default="all")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    config = read_config(args.config, ["CORE_AREA", "HELD_CORNER_AREA", "DESIGN_NAME",
                                       "MAX_ROUTING_LAYER"])
    check = Check()

    if args.part in ("all", "odb"):
        block, reason = open_block(args.odb) if args.odb else (None, "no database given")
        if block is None:
            check.cannot(f"utilization, decap and spares: {reason}")
        else:
            check_database(check, block, config)

    if args.part in ("all", "odb"):
        if args.def_path:
            check_signal_layers(check, args.def_path, config["MAX_ROUTING_LAYER"])
        else:
            check.cannot("signal layers: no DEF given")

    if args.part in ("all", "gds"):
        if args.gds:
            check_topmetal2(check, args.gds, config["DESIGN_NAME"])
        else:
            check.cannot("TopMetal2 spacing: no GDS given")

    if check.unmeasured:
        print(f"check_layout: {len(check.misses)} misses, {len(check.unmeasured)} not measured")
        sys.exit(3)
    if check.misses:
        print(f"check_layout: {len(check.misses)} misses")
        sys.exit(1)
    print("check_layout: clean")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(3)
