#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import orontes_model as om

OBSERVE = {"noise_max": 0, "text_max": 0}
failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def beats_from_rows(rows, width_beats=4, last_page=True):
    entries = []
    for y, row in enumerate(rows):
        bits = 0
        for x, pixel in enumerate(row):
            if pixel == "#":
                bits |= 1 << x
        for beat in range(width_beats):
            eol = beat == width_beats - 1
            eop = eol and last_page and y == len(rows) - 1
            entries.append(om.Beat(bits >> (16 * beat) & 0xFFFF, eol, eop))
    return entries


def bits_to_entries(lines, width_beats):
    entries = []
    for y, bits in enumerate(lines):
        for beat in range(width_beats):
            eol = beat == width_beats - 1
            entries.append(om.Beat(bits >> (16 * beat) & 0xFFFF, eol, eol and y == len(lines) - 1))
    return entries


def boxes(page):
    return sorted((c.xmin, c.xmax, c.ymin, c.ymax, c.count) for c in page.components)


def test_ring():
    rows = [
        "",
        "   #####",
        "  ##   ##",
        "  #     #",
        "  ##   ##",
        "   #####",
        "",
    ]
    page = om.run_model(beats_from_rows(rows), OBSERVE)[0]
    check("ring component", boxes(page), [(2, 8, 1, 5, 5 + 4 + 2 + 4 + 5)])
    check("ring descriptors", len(page.descriptors), 1)
    check("ring last line", page.last_line, 6)


def test_u_merge():
    rows = [
        "##    ##",
        "##    ##",
        " ###### ",
    ]
    page = om.run_model(beats_from_rows(rows), OBSERVE)[0]
    check("u component", boxes(page), [(0, 7, 0, 2, 14)])


def test_three_way_merge():
    rows = [
        "##  ##  ##",
        "##########",
    ]
    page = om.run_model(beats_from_rows(rows), OBSERVE)[0]
    check("three way", boxes(page), [(0, 9, 0, 1, 16)])


def test_beat_boundary_run():
    rows = [" " * 14 + "#" * 20]
    page = om.run_model(beats_from_rows(rows), OBSERVE)[0]
    check("run across beats", boxes(page), [(14, 33, 0, 0, 20)])


def test_closure_order():
    rows = [
        "     #    #",
        "#    #    #",
        "#    #    #",
        "",
    ]
    page = om.run_model(beats_from_rows(rows), OBSERVE)[0]
    order = [c.xmin for c in page.components]
    check("closure order by label", order, [5, 10, 0])


def test_label_reuse():
    labeler = om.Labeler()
    for item in om.extract(beats_from_rows(["#", "", "  #", "    #", ""])):
        labeler.feed(item)
        if item.kind == om.RUN:
            last_label = labeler.current_runs[-1][2]
            if item.ymin == 0:
                check("first label", last_label, 0)
            if item.ymin == 2:
                check("label 0 still waiting", last_label, 1)
            if item.ymin == 3:
                check("label 0 free again", last_label, 0)


def test_run_overflow():
    line = 0
    for run in range(600):
        line |= 1 << (8 * run)
    page = om.run_model(bits_to_entries([line], om.LINE_BEATS))[0]
    tags = [d for d in page.descriptors if d.dtype == om.DESC_TAG]
    check("run overflow tag", [(t.xmin, t.xmax, t.ymin, t.ymax, t.flags) for t in tags],
          [(8 * 512, 5119, 0, 0, om.TAG_RUN_OVERFLOW)])
    check("run overflow page flag", page.flags, om.PAGE_RUN_OVERFLOW | om.PAGE_LABEL_EXHAUSTED)


def test_label_exhaustion():
    line = 0
    for run in range(512):
        line |= 1 << (8 * run + 2)
    page = om.run_model(bits_to_entries([line, line, 0], om.LINE_BEATS), {"noise_max": 0})[0]
    check("exhaustion flag", page.flags, om.PAGE_LABEL_EXHAUSTED)
    overflow = [c for c in page.components if c.flags & om.COMP_OVERFLOW]
    check("overflow component", [(c.xmin, c.xmax, c.count) for c in overflow], [(8 * 511 + 2, 8 * 511 + 2, 2)])


def test_union_of_matches():
    merger = om.Merger(om.RESET_THRESHOLDS)
    merger.feed(om.Item(om.BOX, 0, 20, 10, 39, cls=om.TEXT))
    merger.feed(om.Item(om.BOX, 100, 120, 10, 39, cls=om.TEXT))
    check("two open lines", len(merger.lines), 2)
    merger.feed(om.Item(om.BOX, 60, 70, 12, 39, cls=om.TEXT))
    check("joined line", [line[:5] for line in merger.lines], [[0, 120, 10, 39, 3]])
    merger.feed(om.Item(om.PAGE, ymax=40))
    check("one block", [(d.xmin, d.xmax, d.ymin, d.ymax) for d in merger.out if d.kind == om.DESC],
          [(0, 120, 10, 39)])


def test_mark():
    entries = beats_from_rows(["####", "####"], width_beats=2, last_page=False)
    entries = entries[:3] + [om.Mark(2)] + beats_from_rows(["####"], width_beats=2)
    items = om.extract(entries)
    kinds = [(i.kind, i.ymin, i.ymax) for i in items if i.kind != om.RUN]
    check("mark items", kinds, [(om.LINE, 0, 0), (om.TAG, 1, 2), (om.LINE, 0, 1), (om.LINE, 0, 2),
                                (om.LINE, 0, 3), (om.PAGE, 0, 3)])
    tags = [i for i in items if i.kind == om.TAG]
    check("mark tag", [(t.xmin, t.flags) for t in tags], [(0, om.TAG_OVERRUN)])
    page = om.run_model(entries)[0]
    check("mark page flag", page.flags, om.PAGE_OVERRUN)


def flood_components(lines, width):
    seen = set()
    found = []
    for y, bits in enumerate(lines):
        for x in range(width):
            if not bits >> x & 1 or (x, y) in seen:
                continue
            stack = [(x, y)]
            seen.add((x, y))
            xs, ys, count = [], [], 0
            while stack:
                px, py = stack.pop()
                xs.append(px)
                ys.append(py)
                count += 1
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        nx, ny = px + dx, py + dy
                        if 0 <= ny < len(lines) and 0 <= nx < width and lines[ny] >> nx & 1 and (nx, ny) not in seen:
                            seen.add((nx, ny))
                            stack.append((nx, ny))
            found.append((min(xs), max(xs), min(ys), max(ys), count))
    return sorted(found)


def test_random_against_flood_fill():
    import random
    rng = random.Random(7)
    for trial in range(40):
        density = rng.choice([0.2, 0.35, 0.5, 0.65])
        lines = [sum(1 << x for x in range(48) if rng.random() < density) for _ in range(24)]
        page = om.run_model(bits_to_entries(lines, 3), OBSERVE)[0]
        check("random page %d" % trial, boxes(page), flood_components(lines, 48))


def test_words():
    page = om.run_model(beats_from_rows(["#" * 300 + "  "], width_beats=20))[0]
    check("rule words", page.words(), [
        (0, 1 << 13 | 0), (0, 299), (0, 0), (0, 0),
        (0, 0xE000), (0, 0), (0, 0), (1, 1),
    ])


for test in [value for name, value in sorted(globals().items()) if name.startswith("test_")]:
    test()

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("all model checks passed")
