import sys

import pya

DESIGN = "orontes_seg"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
GATPOLY_FILL = (5, 22)
FILLER = 22
# the keep-out that scripts/finish_gds.py gives the critical list's wires, in nm: on their own
# layer, and on the layers above and below (GatPoly for Metal1)
CRITICAL_MARGIN = 2520
CRITICAL_ADJACENT = 1050
# the critical list must lie on drawn metal, else it belongs to another layout
CRITICAL_COVERED = 0.95
SHOWN = 20


def fail(message):
    print(f"FAIL fill keep-out: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
top = layout.cell(DESIGN)
if top is None:
    fail(f"no cell {DESIGN} in {gds}")
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"database unit {layout.dbu}, not 1 nm")

wires = {name: pya.Region() for name in METALS}
with open(critical) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in wires:
            fail(f"unparsed line in {critical}: {line.strip()}")
        try:
            box = pya.Box(*map(int, fields[1:]))
        except ValueError:
            fail(f"unparsed line in {critical}: {line.strip()}")
        wires[fields[0]].insert(box)
if sum(region.count() for region in wires.values()) == 0:
    fail(f"no wire in {critical}")


def shapes(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


# a fill shape that reaches inside the keep-out by a database unit or more is a miss
misses = []
for index, name in enumerate(METALS):
    region = wires[name].merged()
    if region.is_empty():
        continue
    covered = (region & shapes(GDS_LAYERS[name], 0)).area() / region.area()
    if covered < CRITICAL_COVERED:
        fail(f"only {covered:.0%} of the critical {name} wires lie on drawn {name}: the list is not of this layout")
    reach = [(name, GDS_LAYERS[name], CRITICAL_MARGIN)]
    for neighbour in METALS[max(index - 1, 0):index + 2]:
        if neighbour != name:
            reach.append((neighbour, GDS_LAYERS[neighbour], CRITICAL_ADJACENT))
    if name == "Metal1":
        reach.append(("GatPoly", GATPOLY_FILL[0], CRITICAL_ADJACENT))
    for fill_name, number, margin in reach:
        inside = shapes(number, FILLER) & region.sized(margin - 1)
        for polygon in inside.each():
            box = polygon.bbox()
            misses.append(f"{fill_name} fill at ({box.left}, {box.bottom}) within {margin} nm of a critical {name} wire")

print(f"fill keep-out: {sum(region.count() for region in wires.values())} critical wires in {critical}, "
      f"{len(misses)} fill shapes inside their keep-out in {gds}")
for miss in misses[:SHOWN]:
    print(f"FAIL fill keep-out: {miss}")
if len(misses) > SHOWN:
    print(f"FAIL fill keep-out: {len(misses) - SHOWN} more not shown")
sys.exit(1 if misses else 0)
