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

Second session
==============

The round 2 started by hand ended, unfinished, when the machine's working
session ended; a third start at 14:10 the next session, at 4 threads, was
stopped at 14:30 for the repair below.

Why the pixel FIFO's hold fell
------------------------------

Read with one OpenROAD session a database in the repair's scenes
(``flow/corners.tcl``, scan shift mode, both corners) on the flow's
database with its extraction and on round 1's with its own, the path from
``g_entry[48].value[14]`` to ``beat_entry[14]`` at the fast corner:

- In the scan modes ``pix_clk`` and ``clk`` are driven in phase, but the
  entry registers' clock arrives at 0.861 ns and ``beat_entry``'s at
  1.634 ns (slow corner: 2.27 and 3.14 ns). The read needs about 0.9 ns of
  data delay at the fast corner to hold.
- In the flow's database that delay is three of the flow's hold cells on
  the read pick (``hold22599`` to ``hold22601``, 0.97 ns at the fast
  corner; slack +0.861 ns). Round 1 of af04904 took them out with the 34
  other delay cells on the worst paths of its 214 failing setup endpoints,
  which left ``beat_entry`` at -0.238 ns before any repair, and after
  routing the path had no delay cell at all (-0.113 ns).
- The pixel FIFO's data is bounded in ``func`` at 8.0 ns from ``pix_clk`` to
  ``clk`` (clock latency ignored), and the flow's hold cells fill most of
  it: the entry outputs whose launch delay the repair skipped had less than
  0.6 ns of that bound left.

The drop after routing itself (0.073 ns) was not traced net by net: the
estimate before routing was not kept. The nets that the removal merged were
re-routed from scratch, and they are the likeliest place.

Repair of 40ae941 and ac701b7
------------------------------

From these readings the repair changed in two commits:

- 40ae941: delay cells on failing setup paths come out, longest first, only
  until each path reaches the setup margin (12 cells instead of 37), and
  SRAM pins within 10% of a slew or capacitance limit get a buffer after
  the last edit.
- ac701b7: the resizer's hold repair keeps the setup margin (it had put two
  delay cells on the read pick, see below), and the design rules' 10%
  margin is read from the report of the 2,000 least slacks: a design-wide
  ``set_max_transition 2.25`` leaves the cells' own 2.51 ns limit in force
  (read on the flow's database: the report showed 2.5074 before and after
  it), so the margin the script meant to keep since route_06 had not been
  kept.

Round 1 of 40ae941 was run again from the flow's database at 8 threads
into a folder of its own (60 minutes):

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - af04904, round 1
     - 40ae941 before routing
     - 40ae941 after routing
   * - scan hold, fast, before any repair
     - -0.238 (``beat_entry[18]``)
     - +0.021
     -
   * - scan hold, fast
     - -0.113
     - +0.095 (``g_row[0].xmax[3]``)
     - +0.021 (``beat_entry[15]``)
   * - ``func`` setup, slow (registers)
     - +0.040
     - +0.200
     - -0.036 (``beat_entry[9]``)
   * - ``func`` hold, slow / fast
     - +0.121 / +0.062
     - +0.132 / +0.095
     - +0.122 / +0.083
   * - cells put in; largest move
     - 956; 50.8 um
     - 788; 29.3 um
     -
   * - SRAM pins over a limit after routing
     - 3
     -
     - 0 (12 read outputs buffered)
   * - other pins over a limit after routing
     -
     -
     - 2 (one net, below)

The setup miss after routing is on the clock path from ``read_select[9]``
through the read pick, where the round's own hold repair had put
``hold23312`` and ``hold23313`` (0.78 and 0.93 ns at the slow corner): the
resizer's hold repair ran with no setup margin (fixed in ac701b7). The
two pins are one net: ``_205263_`` (``sg13g2_nand3_1``) drives the box
grid's ``wdata_q[0]`` 717 um away; its extracted capacitance rose from
0.121 to 0.181 pF in the round's routing, and its slew from 1.87 ns (under
the 10% margin) to 2.76 ns against 2.51. The router moved a net that the
round had not touched; the repair does not guard against that.

Round 2 of 40ae941 followed (63 minutes at 8 threads, beside route_13):
78 cells, 51 launch delay cells (2 launches left without 0.6 ns of setup
room), one delay cell taken out (``hold23313``), the largest move 94.9 um
(a long-wire ``sg13g2_buf_8``). Before routing it read +0.084 ns of setup
at ``beat_entry[15]``, short of the 0.2 ns margin, and after routing
-0.175 ns there; scan hold +0.079 ns fast, ``func`` hold +0.172 ns slow; no
pin over a limit. The second round made setup worse on the read pick, so
the repair of these two commits does not converge on this database.

A trial of ac701b7's round 1 (``REPAIR_DRY``, no routing, 4 threads) on
the same database read +0.200 ns setup, +0.095 ns scan hold and 798 cells
before routing, 7 outputs within 10% of the slew limit buffered (6 over it
with 40ae941).

GDS and sign-off of the repair of 40ae941
-----------------------------------------

Round 2's database went through ``make gds`` (6 threads, 16:25 to 16:55,
beside route_13 and at low priority) and then, at 16:55, through the
commands of ``make signoff``'s second phase in the clone: ``signoff run
--record`` at 4 jobs instead of 9, beside the metal-only ECO and its
sign-off, the hand-off views and checks and the project's own checks. The
sign-off command reported:

- PASS: lock, design, size, structure, placement, antenna, crossings,
  equiv, grid, parasitics, electrical (28 of 28: no SRAM pin over a limit),
  coverage, bench (17 of 17; the runs took 58 s, a note), corners,
  exceptions, constrained, clocks (33 of 33; the worst SRAM clock pin,
  ``u_block_table``'s ``A_CLK``, at 128 ps of slew at the typical corner in
  the check's timing table, against 150), sdc, routing (5 of 5), power, ir, macros, drc (3 of 3:
  main, wells and density decks on the finished GDS with the fill of
  fill_02 and fill_03; 867 bond-pad markers inside the pads not counted;
  the kit's extra rules not run), lvs (30 of 30), gatesim (24 of 24) and rtl (6 of 6: the final
  netlist's registers paired with the RTL's and proven equal, with
  ``scan_en`` and ``test_mode`` at 0);
- FAIL: slack, one endpoint of 29,496: setup -0.1746 ns in ``func`` at the
  slow corner from ``read_select[13]`` to ``beat_entry[15]``, the repair's
  own reading (-0.175 ns);
- also PASS: mutants (the three survivors of merge_03 over all modules,
  ``page_flags[5]``, a bit of the run extractor's start vector and
  ``bist_write_q``) and goals; not applicable: frozen, rebuilt, levels,
  faults and record.

The verdict, at 19:41 (2 h 46 min at 4 jobs beside the other work):
``SIGNOFF FAIL orontes_seg (not signed off): 28 passed; failed: slack``.
Its figures (written to the clone's ``runs/signoff.csv`` by ``--record``;
the project's copy keeps signoff_05's): merge 7.47 cycles a box, 143,183
cells at synthesis, die 9.824 mm2, core 5.872 mm2, cell area 1.763 mm2,
6.55 m of wire, 111.9 mW, setup -0.1746 ns, hold +0.0787 ns, 100,120
timed endpoints.

The project's checks: the final-layout check (clean), the BSDL file
against the final netlist and pad ring, the scan-shift (4 chains over 3,756
clocks), reset and TAP (22 checks) netlist simulations and the hand-off
views' read-back all passed. The fill estimate failed, as expected from the
slack: worst setup -0.1746 ns, -0.1888 ns with the fill near the 100 worst
paths' wires counted, the largest loss on one path 0.246 ns (48 fF). The
metal-only ECO (``spare166_nor`` and ``spare167_inverter`` at
``thresholds[102]``, 253 um of new wire) was still routing at 2 threads.

Not checked
===========

The metal-only ECO of this database and its sign-off level, which had not
ended at the last commit of this record.
The drop of the first round's setup after routing was read on the worst
path only; the routed read pick was not compared net by net with its
estimate.
