=====================================================
route_12: make signoff with the rtl and fill changes
=====================================================

Run
===

``make signoff`` in a fresh clone of commit fe79734, started at 09:41 on
an empty build folder, beside other work on the machine (the rtl and DRC
trials of rtl_01 and fill_02, a fill run at up to five processes). It has
the synthesis that maps written arrays to registers, the merger without
its constant registers (8ab7387), the flow hook that keeps the generated
clocks from the flow's repair (49d7438), the repair's setup margin of
0.2 ns and its launch delay cells for hold paths under 100 ps (08ec5f9),
and the fill of fill_02.

While the flow was in detailed routing, the clone was moved forward twice,
to c151bc0 at 11:00 and af04904 at 11:02, so that the post-route repair,
the metal-only ECO and the finishing step would run with the two fixes that
fill_02's DRC run had found and with the repair's extra log line. Between
fe79734 and af04904 only ``flow/repair.tcl``, ``flow/metal_eco.tcl``,
``scripts/finish_gds.py``, ``Makefile`` (an environment variable that
neither script reads any more) and documents changed, none of which a
stage before the repair reads, so every stage took the content of af04904.

Flow
====

At 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 4.1 min
     - 143,212 cells, 3.909 mm2
   * - Floorplan
     - 5.4 min
     -
   * - Placement
     - 16.9 min
     - 87,951 instances
   * - Clock tree
     - 10.4 min
     - 93,136 instances, 497 hold buffers
   * - Global route
     - 13.9 min
     - no overflow, 8.51 m, 31 hold buffers; flow setup -0.048 ns
   * - Detailed route
     - 76.4 min
     - 50, 3, then 0 violations; 6.53 m, 705,473 vias
   * - Fill cells, density fill, final report
     - about 12 min
     -

During round 1 of the post-route repair the clone was moved forward twice
more, to dde6df2 at 12:24 and 1faf557 at 12:42: round 2 reads the repair
script again at its start, so it takes the shorter delay cell for hold
launches with 0.6 to 1 ns of setup room and the top metals' fill, neither
of which round 1 had. These change only ``flow/repair.tcl``,
``flow/metal_eco.tcl``, ``flow/fill_top.json``, the Makefile's repair stamp
and documents.

Post-route repair
=================

Round 1 (repair script of af04904, 12 threads, 55 minutes) put in 956
cells, 693 of them launch delay cells (649 and 44 in its two passes, 7
launches left without 1 ns of setup room), with the largest move 50.8 um
from the spot asked for, and 25 diodes for 16 antenna violations. The
repair's reading by scene (worst register where ``jtag_tdo``'s fixed
0.030 ns leads):

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - Input (flow's extraction)
     - After the edits, before routing
     - After routing and extraction
   * - ``func`` setup, slow (registers)
     - -2.003 (``u_out.head[24]``)
     - +0.200
     - +0.040 (``next_mask[14]``)
   * - ``func`` hold, slow / fast
     - -1.482 / -0.565 (``out_last``)
     - +0.132 / +0.060
     - +0.121 / +0.062
   * - scan hold, fast
     - +0.021 (-0.238 after the removal of delay cells on setup paths)
     - -0.040 (``beat_entry[14]``)
     - -0.113 (``beat_entry[14]``)
   * - SRAM pins over slew or capacitance
     - not read
     - not read
     - 3

The flow's worst setup of -0.048 ns after global route left the divided
clock's output paths to the repair (the 2.0 ns at ``u_out.head``), which
the repair's one-corner modes time as sign-off does. Routing took the
worst register path 0.16 ns below the repair's reading and the pixel FIFO's
hold 0.073 ns, as in route_10 (0.09 ns), so round 2 started at 13:05.

Round 2 (repair script of 1faf557) put in 89 cells, 43 launch delay cells
among them (6 of the shorter kind, 2 launches left without 0.6 ns of setup
room), and then stopped the round, and with it ``make signoff`` (exit 2 at
13:31, 3 h 50 min after the start): a long-wire ``sg13g2_buf_8`` that the
resizer put in (``wire24068``, driven by ``_196562_/Y``) landed 94.9 um
from its spot at (1648.9, 1238.3) at both tries, over the limit of 60 um
(FLW-0967). The limit is 100 um from 2c5a918. The clone was moved to
2c5a918, and round 2 was started again by hand from round 1's database at
13:32, followed by ``make gds`` (now with the per-layer fill of fill_03)
and the commands of ``make signoff``'s second phase; these had not ended at
the last commit of this record, so route_12 is not a complete ``make
signoff`` and gives no verdict here. The long bench (``limits`` with
``+long``) passed beside the flow.

Not checked
===========

Nothing after round 1's routing: round 2's result, the GDS, sign-off, the
metal-only ECO, the hand-off views and the project's own checks. The
launch delay cells of round 1 did not hold ``beat_entry[14]`` after
routing, which took its hold 0.073 ns lower than the repair's reading, as
route_10's did; the cause of that drop was not found.
