"""Helpers shared by the layout checks that run inside OpenROAD's Python."""

import os
import re
import sys

import odb


def fail_input(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def read_config(path, needed):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail_input(f"cannot read config {path}: {error}")
    text = text.replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in needed if name not in values]
    if missing:
        fail_input(f"config {path} lacks {' '.join(missing)}")
    return values


def open_block(path):
    """The database's block, or None and the reason it cannot be read."""
    if not os.path.isfile(path):
        return None, f"cannot read database {path}"
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, path)
    except Exception as error:
        return None, f"cannot read database {path}: {error}"
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        return None, f"database {path} holds no block"
    return db.getChip().getBlock(), None


def read_block(path):
    block, reason = open_block(path)
    if block is None:
        fail_input(reason)
    return block


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


class Check:
    def __init__(self):
        self.misses = []
        self.unmeasured = []

    def miss(self, text):
        self.misses.append(text)
        print(f"FAIL {text}")

    def cannot(self, text):
        self.unmeasured.append(text)
        self.miss(f"{text}, not measured")

    def note(self, text):
        print(f"ok   {text}")


def special_shapes(block, layer_name=None):
    """Every special-net shape as (net, layer, box), via cuts and pads expanded."""
    shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    layer = sbox.getTechLayer().getName()
                    if layer_name is None or layer == layer_name:
                        shapes.append((net.getName(), layer, box_of(sbox)))
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer().getName()
                    if layer_name is None or layer == layer_name:
                        shapes.append((net.getName(), layer,
                                       (via_box.xMin() + x, via_box.yMin() + y,
                                        via_box.xMax() + x, via_box.yMax() + y)))
    return shapes
