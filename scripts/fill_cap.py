import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--step", choices=["paths", "slack", "critical"], required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--paths", type=int, default=100)
parser.add_argument("--halo", type=float, default=2.0)
parser.add_argument("--slack", type=float, default=0.5)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])


def fail(message):
    print(f"fill_cap: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
rules = os.environ["RCX_RULES"]
# sign-off's slow parasitics carry the extraction with its capacitance 12% up
CAP_FACTOR = 1.12

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl(f"set_thread_count {args.threads}")
for lib in [f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib", f"{platform}/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"] + [
        f"{sram}/RM_IHPSG13_{m}_c2_bm_bist_slow_1p08V_125C.lib"
        for m in ("1P_512x32", "1P_512x16", "1P_512x64", "1P_256x64", "2P_512x32", "2P_512x16")]:
    tcl(f"read_liberty {lib}")
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
os.makedirs(args.out, exist_ok=True)

# fill shapes found near the paths' wires become one ground net, so that the extraction counts
# each wire's coupling to them as capacitance to ground. Floating fill couples in series and
# adds less, so the estimate is an upper bound.
if args.step == "slack":
    boxes = 0
    net = odb.dbNet_create(block, "fill_estimate")
    net.setSpecial()
    net.setSigType("GROUND")
    swire = odb.dbSWire_create(net, "ROUTED")
    with open(f"{args.out}/fill_boxes.txt") as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 5:
                fail(f"unparsed line in fill_boxes.txt: {line.strip()}")
            layer = block.getTech().findLayer(fields[0])
            if layer is None:
                fail(f"no layer {fields[0]}")
            odb.dbSBox_create(swire, layer, *map(int, fields[1:]), "NONE")
            boxes += 1
    if boxes == 0:
        fail("no fill shape lies near the paths: a GDS without fill, or the wrong GDS")
    print(f"FILL boxes {boxes}")

spef = f"{args.out}/{args.step}.spef"
tcl(f"source {platform}/setRC.tcl")
tcl("define_process_corner -ext_model_index 0 X")
tcl(f"extract_parasitics -ext_model_file {rules}")
tcl(f"write_spef {spef}")
scaled = f"{args.out}/{args.step}.scaled.spef"
with open(spef) as source, open(scaled, "w") as target:
    unit_seen = False
    for line in source:
        if line.startswith("*C_UNIT"):
            if line.strip() != "*C_UNIT 1 PF":
                fail(f"extraction written with '{line.strip()}', not 1 pF")
            line = f"*C_UNIT {CAP_FACTOR} PF\n"
            unit_seen = True
        target.write(line)
if not unit_seen:
    fail(f"no C_UNIT line in {spef}")

os.environ["SIGNOFF_MODE"] = "func"
tcl("set ::env(SIGNOFF_MODE) func")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {os.environ['ORONTES_SDC']}")
tcl(f"read_spef {scaled}")


def total_caps(path, names):
    caps = {}
    with open(path) as source:
        name_map = {}
        for line in source:
            if line.startswith("*NAME_MAP"):
                break
        for line in source:
            if line.startswith("*"):
                match = re.match(r"^(\*\d+) (\S+)", line)
                if match:
                    name_map[match.group(1)] = match.group(2).replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = name_map.get(key, key).replace("\\", "")
                if name in names:
                    caps[name] = float(cap)
    return caps


def worst_paths(count, slack_max=None):
    """(endpoint, slack, nets) of the worst setup path of each endpoint, the count worst of them,
    or every one under slack_max"""
    limit = "" if slack_max is None else f"-slack_max {slack_max}"
    report = tcl(f"""
set lines {{}}
foreach path [find_timing_paths -path_delay max -group_path_count {count} -endpoint_path_count 1 -sort_by_slack {limit}] {{
  set nets {{}}
  foreach point [get_property $path points] {{
    set pin [get_property $point pin]
    # top-level ports have no net of their own here
    if {{$pin eq "NULL" || [get_property $pin direction] ni {{output tristate}}
        || [catch {{get_full_name [get_nets -of_objects $pin]}} net]}} {{
      continue
    }}
    lappend nets $net
  }}
  lappend lines "[get_full_name [get_property $path endpoint]] [get_property $path slack] [join $nets ,]"
}}
join $lines "\\n"
""")
    paths = []
    for line in report.splitlines():
        fields = line.split() + [""]
        if not re.fullmatch(r"-?[0-9.e+-]+", fields[1] if len(fields) > 2 else "") or len(fields) > 4:
            fail(f"unparsed path line: {line}")
        paths.append(fields[:3])
    paths.sort(key=lambda path: float(path[1]))
    if slack_max is None:
        paths = paths[:count]
        if len(paths) < count:
            fail(f"{len(paths)} setup paths found, {count} asked for")
    return paths


def write_wires(names, listing_path):
    """writes the routed wire shapes of the nets, one 'layer x0 y0 x1 y1' a line; returns how many
    and the nets that have no wire"""
    shapes = 0
    unwired = set()
    with open(f"{listing_path}.part", "w") as listing:
        for name in sorted(names):
            net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
            if net is None:
                fail(f"net {name} on a worst path not in the database")
            # a pad's bond-pad net to its port has no routed wire
            if net.getWire() is None:
                if not net.getBTerms():
                    fail(f"net {name} on a worst path has no wire")
                unwired.add(name)
                continue
            walker = odb.dbWirePathItr()
            walker.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while walker.getNextPath(path):
                while walker.getNextShape(shape):
                    if shape.shape.isVia():
                        continue
                    box = shape.shape.getBox()
                    listing.write(f"{shape.shape.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                    shapes += 1
    os.replace(f"{listing_path}.part", listing_path)
    return shapes, unwired


def net_names(paths):
    return {name for _, _, nets in paths for name in nets.split(",") if name}


if args.step == "critical":
    # the estimate's worst paths and every endpoint under the slack, so that the fill keep-out
    # covers whatever the estimate judges. An endpoint captured by two clocks has a path in each
    # group, and both are kept.
    paths = {tuple(path) for path in worst_paths(args.paths) + worst_paths(1000000, args.slack)}
    paths = sorted(paths, key=lambda path: (float(path[1]), path[0]))
    names = net_names(paths)
    shapes, unwired = write_wires(names, f"{args.out}/critical.txt")
    with open(f"{args.out}/critical_paths.txt", "w") as listing:
        for endpoint, slack, nets in paths:
            listing.write(f"{endpoint} {slack} {nets}\n")
    print(f"FILL critical paths {len(paths)} under {args.slack} ns or among the {args.paths} worst, "
          f"nets {len(names) - len(unwired)} wire_shapes {shapes} slack {paths[0][1]} to {paths[-1][1]}")
elif args.step == "paths":
    paths = worst_paths(args.paths)
    names = net_names(paths)
    regions, unwired = write_wires(names, f"{args.out}/regions.txt")
    with open(f"{args.out}/paths.txt", "w") as listing:
        for endpoint, slack, nets in paths:
            listing.write(f"{endpoint} {slack} {nets}\n")
    names -= unwired
    caps = total_caps(scaled, names)
    with open(f"{args.out}/caps_paths.txt", "w") as listing:
        for name in sorted(names):
            if name not in caps:
                fail(f"net {name} missing from the extraction")
            listing.write(f"{name} {caps[name]}\n")
    print(f"FILL paths {len(paths)} nets {len(names)} wire_shapes {regions} worst_slack {paths[0][1]}")
else:
    paths = [line.split() for line in open(f"{args.out}/paths.txt")]
    base_caps = dict((line.split()[0], float(line.split()[1])) for line in open(f"{args.out}/caps_paths.txt"))
    caps = total_caps(scaled, set(base_caps))
    rows = []
    for endpoint, slack, nets in paths:
        after = tcl(f"set endpoint [sta::find_pin {{{endpoint}}}]\n"
                    f"if {{$endpoint eq \"NULL\"}} {{ set endpoint [get_ports {{{endpoint}}}] }}\n"
                    f"get_property [lindex [find_timing_paths -path_delay max -to $endpoint -sort_by_slack] 0] slack")
        try:
            after = float(after)
        except ValueError:
            fail(f"no slack read at {endpoint}: '{after}'")
        added = sum(caps[name] - base_caps[name] for name in nets.split(",") if name in base_caps)
        rows.append((endpoint, float(slack), after, added))
    with open(f"{args.out}/fill_cap.txt", "w") as table:
        table.write("endpoint slack_ns slack_with_fill_ns added_cap_pf\n")
        for row in rows:
            table.write(f"{row[0]} {row[1]:.4f} {row[2]:.4f} {row[3]:.5f}\n")
    worst_loss = max(row[1] - row[2] for row in rows)
    worst_after = min(row[2] for row in rows)
    largest_cap = max(row[3] for row in rows)
    print(f"FILL worst_slack {min(row[1] for row in rows):.4f} with_fill {worst_after:.4f} "
          f"largest_loss_ns {worst_loss:.4f} largest_added_cap_ff {largest_cap * 1000:.2f}")
    # the setup margin must cover the fill
    if worst_after < 0:
        fail(f"setup slack {worst_after:.4f} ns with the fill counted")
