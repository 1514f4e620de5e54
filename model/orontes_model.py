#!/usr/bin/env python3
import argparse
import re
import sys

X_LAST = 5119
LINE_BEATS = 320
RUNS_PER_LINE = 512
Y_LAST = 16383
LABELS = 512
OVERFLOW_LABEL = 511
COUNT_MAX = (1 << 27) - 1
LINE_BOXES_MAX = 63
BLOCK_LINES_MAX = 255

RUN, LINE, COMP, BOX, TAG, PAGE, DESC = range(7)
TEXT, RULE, HALFTONE, NOISE = range(4)
DESC_BLOCK, DESC_RULE, DESC_HALFTONE, DESC_TAG = range(4)
DESC_PAGE = 7

TAG_OVERRUN = 1
TAG_RUN_OVERFLOW = 2
COMP_OVERFLOW = 1

PAGE_OVERRUN = 1
PAGE_RUN_OVERFLOW = 2
PAGE_LABEL_EXHAUSTED = 4
PAGE_Y_OVERFLOW = 8
PAGE_LINE_LONG = 16

RESET_THRESHOLDS = {
    "noise_max": 2,
    "text_max": 128,
    "rule_thick": 8,
    "rule_len": 256,
    "halftone_density": 64,
    "line_gap_x": 48,
    "line_close": 160,
    "block_gap_y": 48,
    "block_close": 320,
}


class Beat:
    __slots__ = ("data", "eol", "eop", "idle")

    def __init__(self, data, eol=False, eop=False, idle=0):
        self.data = data
        self.eol = eol
        self.eop = eop
        self.idle = idle


class Mark:
    __slots__ = ("lines", "eop")

    def __init__(self, lines, eop=False):
        self.lines = lines
        self.eop = eop


class Item:
    __slots__ = ("kind", "cls", "dtype", "flags", "xmin", "xmax", "ymin", "ymax", "count")

    def __init__(self, kind, xmin=0, xmax=0, ymin=0, ymax=0, count=0, flags=0, cls=0, dtype=0):
        self.kind = kind
        self.cls = cls
        self.dtype = dtype
        self.flags = flags
        self.xmin = xmin
        self.xmax = xmax
        self.ymin = ymin
        self.ymax = ymax
        self.count = count

    def box(self):
        return (self.xmin, self.xmax, self.ymin, self.ymax)

    def __repr__(self):
        names = ("RUN", "LINE", "COMP", "BOX", "TAG", "PAGE", "DESC")
        return "%s(x %d..%d, y %d..%d, count %d, flags %d, cls %d, dtype %d)" % (
            names[self.kind], self.xmin, self.xmax, self.ymin, self.ymax,
            self.count, self.flags, self.cls, self.dtype)


def find_runs(bits):
    text = format(bits, "b")[::-1] if bits else ""
    return [(match.start(), match.end() - 1) for match in re.finditer("1+", text)]


# run extractor

def extract(entries):
    items = []
    y = 0
    beats = 0
    bits = 0
    flags = 0

    def emit_runs():
        nonlocal flags
        runs = find_runs(bits)
        for xs, xe in runs[:RUNS_PER_LINE]:
            items.append(Item(RUN, xs, xe, y, y))
        if len(runs) > RUNS_PER_LINE:
            items.append(Item(TAG, runs[RUNS_PER_LINE][0], X_LAST, y, y, flags=TAG_RUN_OVERFLOW))
            flags |= PAGE_RUN_OVERFLOW

    def end_page():
        nonlocal y, flags
        items.append(Item(PAGE, ymax=min(y - 1, Y_LAST), flags=flags))
        y = 0
        flags = 0

    for entry in entries:
        if isinstance(entry, Mark):
            if entry.lines < 1:
                raise ValueError("mark with no line end")
            if y <= Y_LAST:
                emit_runs()
                xmin = 16 * beats if entry.lines == 1 else 0
                last = min(y + entry.lines - 1, Y_LAST)
                items.append(Item(TAG, xmin, X_LAST, y, last, flags=TAG_OVERRUN))
            for line in range(y, y + entry.lines):
                if line <= Y_LAST:
                    items.append(Item(LINE, ymax=line))
                else:
                    flags |= PAGE_Y_OVERFLOW
            flags |= PAGE_OVERRUN
            y += entry.lines
            beats = 0
            bits = 0
            if entry.eop:
                end_page()
            continue

        if beats < LINE_BEATS:
            bits |= (entry.data & 0xFFFF) << (16 * beats)
            beats += 1
        else:
            flags |= PAGE_LINE_LONG
        if entry.eol or entry.eop:
            if y <= Y_LAST:
                emit_runs()
                items.append(Item(LINE, ymax=y))
            else:
                flags |= PAGE_Y_OVERFLOW
            y += 1
            beats = 0
            bits = 0
        if entry.eop:
            end_page()
    return items


# labeler

FREE, ROOT, CHILD, CLOSED = range(4)


class Labeler:
    def __init__(self):
        self.out = []
        self.components = []
        self.new_page()

    def new_page(self):
        self.state = [FREE] * LABELS
        self.parent = list(range(LABELS))
        self.record = [None] * LABELS
        self.free = (1 << OVERFLOW_LABEL) - 1
        self.waiting = 0
        self.children = 0
        self.seen_previous = set()
        self.seen_current = set()
        self.previous_runs = []
        self.current_runs = []
        self.exhausted = False
        self.merged = 0

    def root_of(self, label):
        while self.state[label] == CHILD:
            label = self.parent[label]
        return label

    def fold(self, label, xmin, xmax, ymin, count):
        record = self.record[label]
        record[0] = min(record[0], xmin)
        record[1] = max(record[1], xmax)
        record[2] = min(record[2], ymin)
        record[3] = min(record[3] + count, COUNT_MAX)

    def create(self, label, run):
        self.state[label] = ROOT
        self.parent[label] = label
        self.record[label] = [run.xmin, run.xmax, run.ymin, run.xmax - run.xmin + 1]

    def run(self, run):
        roots = set()
        for xs, xe, label in self.previous_runs:
            if xe + 1 < run.xmin:
                continue
            if xs > run.xmax + 1:
                break
            roots.add(self.root_of(label))

        length = run.xmax - run.xmin + 1
        if not roots:
            if self.free:
                label = (self.free & -self.free).bit_length() - 1
                self.free &= ~(1 << label)
                self.create(label, run)
            else:
                self.exhausted = True
                label = OVERFLOW_LABEL
                if self.state[label] == ROOT:
                    self.fold(label, run.xmin, run.xmax, run.ymin, length)
                else:
                    self.create(label, run)
        else:
            label = OVERFLOW_LABEL if OVERFLOW_LABEL in roots else min(roots)
            for other in sorted(roots - {label}):
                record = self.record[other]
                self.fold(label, record[0], record[1], record[2], record[3])
                self.state[other] = CHILD
                self.parent[other] = label
                self.children |= 1 << other
                self.merged += 1
            self.fold(label, run.xmin, run.xmax, run.ymin, length)

        self.seen_current.add(label)
        self.current_runs.append((run.xmin, run.xmax, label))

    def close(self, label, ymax):
        xmin, xmax, ymin, count = self.record[label]
        flags = COMP_OVERFLOW if label == OVERFLOW_LABEL else 0
        comp = Item(COMP, xmin, xmax, ymin, ymax, count, flags=flags)
        self.out.append(comp)
        self.components.append(comp)

    def line(self, item):
        closed = 0
        for label in sorted(self.seen_previous - self.seen_current):
            if self.state[label] != ROOT:
                continue
            self.close(label, item.ymax - 1)
            if label == OVERFLOW_LABEL:
                self.state[label] = FREE
            else:
                self.state[label] = CLOSED
                closed |= 1 << label

        released = self.waiting
        while released:
            label = (released & -released).bit_length() - 1
            released &= released - 1
            self.state[label] = FREE
        self.free |= self.waiting
        self.waiting = closed | self.children
        self.children = 0

        self.seen_previous = self.seen_current
        self.seen_current = set()
        self.previous_runs = self.current_runs
        self.current_runs = []
        self.out.append(item)

    def page(self, item):
        for label in range(LABELS):
            if self.state[label] == ROOT:
                self.close(label, item.ymax)
        if self.exhausted:
            item.flags |= PAGE_LABEL_EXHAUSTED
        self.out.append(item)
        self.new_page()

    def feed(self, item):
        if item.kind == RUN:
            self.run(item)
        elif item.kind == LINE:
            self.line(item)
        elif item.kind == PAGE:
            self.page(item)
        else:
            self.out.append(item)


# classifier

def classify_component(comp, thresholds):
    width = comp.xmax - comp.xmin + 1
    height = comp.ymax - comp.ymin + 1
    if comp.flags & COMP_OVERFLOW:
        return HALFTONE
    if width <= thresholds["noise_max"] and height <= thresholds["noise_max"]:
        return NOISE
    if width <= thresholds["text_max"] and height <= thresholds["text_max"]:
        return TEXT
    thick = thresholds["rule_thick"]
    length = thresholds["rule_len"]
    if (height <= thick and width >= length) or (width <= thick and height >= length):
        return RULE
    if comp.count * 256 >= thresholds["halftone_density"] * width * height:
        return HALFTONE
    return RULE


def classify(items, page_thresholds):
    out = []
    page = 0
    for item in items:
        if item.kind == COMP:
            cls = classify_component(item, page_thresholds(page))
            if cls != NOISE:
                out.append(Item(BOX, item.xmin, item.xmax, item.ymin, item.ymax, item.count, cls=cls))
        else:
            out.append(item)
            if item.kind == PAGE:
                page += 1
    return out


# merger

def gap_x(a, b):
    return max(a[0] - b[1], b[0] - a[1]) - 1


def union(a, b):
    return [min(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), max(a[3], b[3])]


def close_key(record):
    return (record[2], record[0], record[1], record[3], record[4])


class Merger:
    def __init__(self, thresholds):
        self.thresholds = thresholds
        self.lines = []
        self.blocks = []
        self.out = []
        self.descriptors = 0
        self.text_boxes = 0

    def send(self, dtype, box, flags=0):
        self.out.append(Item(DESC, box[0], box[1], box[2], box[3], flags=flags, dtype=dtype))
        self.descriptors += 1

    def text_box(self, box):
        self.text_boxes += 1
        gap_limit = self.thresholds["line_gap_x"]
        height = box[3] - box[2] + 1
        merged = [box[0], box[1], box[2], box[3], 1]
        kept = []
        for line in self.lines:
            overlap = min(box[3], line[3]) - max(box[2], line[2]) + 1
            shorter = min(height, line[3] - line[2] + 1)
            if gap_x(box, line) <= gap_limit and 2 * overlap >= shorter:
                merged[:4] = union(merged, line)
                merged[4] += line[4]
            else:
                kept.append(line)
        merged[4] = min(merged[4], LINE_BOXES_MAX)
        kept.append(merged)
        self.lines = kept

    def line_to_blocks(self, line):
        gap_limit = self.thresholds["block_gap_y"]
        merged = [line[0], line[1], line[2], line[3], 1]
        kept = []
        for block in self.blocks:
            overlaps = line[0] <= block[1] and block[0] <= line[1]
            if overlaps and line[2] - block[3] - 1 <= gap_limit:
                merged[:4] = union(merged, block)
                merged[4] += block[4]
            else:
                kept.append(block)
        merged[4] = min(merged[4], BLOCK_LINES_MAX)
        kept.append(merged)
        self.blocks = kept

    def close_lines(self, closing):
        self.lines = [line for line in self.lines if not any(line is c for c in closing)]
        for line in sorted(closing, key=close_key):
            self.line_to_blocks(line)

    def line_end(self, y):
        limit = self.thresholds["line_close"]
        self.close_lines([line for line in self.lines if line[3] + limit < y])
        limit = self.thresholds["block_close"]
        for block in sorted(self.blocks, key=close_key):
            if block[3] + limit < y:
                self.send(DESC_BLOCK, block)
        self.blocks = [block for block in self.blocks if not block[3] + limit < y]

    def page_end(self, item):
        self.close_lines(list(self.lines))
        for block in sorted(self.blocks, key=close_key):
            self.send(DESC_BLOCK, block)
        self.blocks = []
        self.out.append(Item(PAGE, ymax=item.ymax, flags=item.flags, count=self.descriptors & 0xFFFF))

    def feed(self, item):
        if item.kind == BOX:
            if item.cls == TEXT:
                self.text_box(item.box())
            elif item.cls == RULE:
                self.send(DESC_RULE, item.box())
            else:
                self.send(DESC_HALFTONE, item.box())
        elif item.kind == TAG:
            self.send(DESC_TAG, item.box(), item.flags)
        elif item.kind == LINE:
            self.line_end(item.ymax)
        elif item.kind == PAGE:
            self.page_end(item)


# output words

def descriptor_words(item):
    if item.kind == PAGE:
        return [(0, DESC_PAGE << 13), (0, item.flags & 0xFF), (0, item.ymax & 0x3FFF), (1, item.count & 0xFFFF)]
    return [
        (0, (item.dtype << 13) | (item.xmin & 0x1FFF)),
        (0, ((item.flags & 7) << 13) | (item.xmax & 0x1FFF)),
        (0, item.ymin & 0x3FFF),
        (0, item.ymax & 0x3FFF),
    ]


class PageResult:
    def __init__(self):
        self.descriptors = []
        self.trailer = None
        self.components = []
        self.text_boxes = 0

    @property
    def flags(self):
        return self.trailer.flags

    @property
    def last_line(self):
        return self.trailer.ymax

    def words(self):
        words = []
        for item in self.descriptors + [self.trailer]:
            words.extend(descriptor_words(item))
        return words


def thresholds_for(thresholds):
    if thresholds is None:
        return lambda page: RESET_THRESHOLDS
    if isinstance(thresholds, dict):
        merged = dict(RESET_THRESHOLDS, **thresholds)
        return lambda page: merged
    pages = [dict(RESET_THRESHOLDS, **t) for t in thresholds]
    return lambda page: pages[min(page, len(pages) - 1)]


def run_model(entries, thresholds=None):
    page_thresholds = thresholds_for(thresholds)

    labeler = Labeler()
    for item in extract(entries):
        labeler.feed(item)
    boxes = classify(labeler.out, page_thresholds)

    pages = []
    merger = Merger(page_thresholds(0))
    for item in boxes:
        merger.feed(item)
        if item.kind == PAGE:
            page = PageResult()
            page.descriptors = merger.out[:-1]
            page.trailer = merger.out[-1]
            page.text_boxes = merger.text_boxes
            pages.append(page)
            merger = Merger(page_thresholds(len(pages)))

    page_index = 0
    for item in labeler.out:
        if item.kind == COMP and page_index < len(pages):
            pages[page_index].components.append(item)
        elif item.kind == PAGE:
            page_index += 1
    return pages


# beat files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def entries_from_words(words):
    entries = []
    for word in words:
        if word == 0xFFFFFF:
            break
        eop = bool(word >> 17 & 1)
        if word >> 18 & 1:
            entries.append(Mark(word & 0x3FFF, eop))
        else:
            entries.append(Beat(word & 0xFFFF, bool(word >> 16 & 1), eop, word >> 20 & 0xF))
    return entries


def main():
    parser = argparse.ArgumentParser(description="expected output words for a beat file")
    parser.add_argument("beats", help="hex file of beats (and marks)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="threshold register value, e.g. text_max=0")
    parser.add_argument("--summary", action="store_true", help="print one line a page instead of words")
    args = parser.parse_args()

    thresholds = {}
    for setting in args.set:
        name, value = setting.split("=")
        if name not in RESET_THRESHOLDS:
            parser.error("unknown threshold %s" % name)
        thresholds[name] = int(value, 0)

    pages = run_model(entries_from_words(read_hex(args.beats)), thresholds)
    for number, page in enumerate(pages):
        if args.summary:
            print("page %d: lines %d, descriptors %d, flags 0x%02x, text boxes %d" % (
                number, page.last_line + 1, len(page.descriptors), page.flags, page.text_boxes))
        else:
            for last, word in page.words():
                print("%05x" % (last << 16 | word))
    return 0


if __name__ == "__main__":
    sys.exit(main())
