==============================================================
route_14: make signoff of 5f6b2eb with the aligned pixel clock
==============================================================

Run
===

``make signoff`` in a fresh clone of commit 5f6b2eb (the RTL of 8ab7387,
the clock alignment of 7cc68e8, the post-route repair of ac701b7), started
at 20:03:41 on an empty build folder, with no other layout run on the
machine. Two commits that change only the second phase's job counts in the
Makefile were pulled into the clone while the first phase ran: 6bd83f8 at
20:17 and ac25db3 at 22:38 (the chip's sign-off at 10 jobs, the metal-only
ECO at 2 threads and its sign-off at 6). The first phase's make had read
the Makefile before either, and no stage of the flow reads it again. Beside
the flow ran a fill trial of three KLayout processes (fill_04, with
sign-off's DRC of its GDS, until about 22:00), one bench job at a time
(mutants_01, bench_01) and, from 23:41, a mutants check at 3 jobs on the
shorter bench (load average 12 to 16 on 15 cores during detailed routing).

Flow
====

At 12 threads. Every figure equals cts_05's, the trial of the same flow
from route_12's placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 3.3 min
     -
   * - Floorplan
     - 3.4 min
     - 54 ports on their pads' Metal5 pins; 13,993 scan flops in 4 chains
   * - Placement
     - 16.7 min
     - 1,905 spares (2.6% of 73,088 instances)
   * - Clock tree
     - 13.0 min
     - 18 buffers at the pixel clock pad: ungated mean 1.262 -> 1.977 ns fast (clk 2.041), 2.658 -> 4.561 ns slow (clk 4.181); 267 hold buffers (route_13: 497)
   * - Global route
     - 16.2 min
     - 8.51 m, no overflow, 116 hold buffers (route_13: 31)
   * - Detailed route (with the antenna rounds)
     - 85.5 min
     - 0 violations; 61, 6 and 1 diodes
   * - Fill cells, density fill, final report
     - 12.8 min
     - 49% utilization of the core outline
   * - To the post-route repair
     - 2 h 31 min
     - route_13: 2 h 18 min, with a shorter detailed route (78 min)

The long bench (``limits +long``) passed beside the flow.

Post-route repair
=================

Round 1 (repair script of ac701b7, 12 threads, 60 minutes). The input has
no failing setup path through a delay cell, so none came out (route_13:
12 of 214 failing paths' delay cells).

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - Input
     - After the edits
     - After routing and extraction
   * - ``func`` setup, slow (registers)
     - -2.007 (``u_out.head[24]``)
     - +0.210
     - -0.025 (``u_labeler.group_line_end[10]``)
   * - ``func`` hold, slow / fast
     - -1.460 / -0.557
     - +0.131 / +0.100
     - +0.090 / +0.072
   * - scan hold, slow / fast
     - -0.047 (``u_read_ptr_sync.stage[13]``) / +0.019
     - +0.221 / +0.100
     - +0.233 / +0.090
   * - pins over a slew or capacitance limit (pads aside)
     -
     -
     - 3

98 slow edges, 5 outputs within 10% of the slew limit and 41 within 10% of
the capacitance limit were buffered, one SRAM write enable over its slew
limit buffered, and 506 launch delay cells put in (7 of the shorter kind);
793 cells in all, the largest move 26.5 um. The pixel FIFO's ``beat_entry``
is no longer among the worst paths in any mode: the alignment took away
the hold delay that its read pick used to carry.

After routing, three pins were over a limit: the box grid's
``wdata_q[0]`` input and its driver ``_205263_`` (2.84 ns against 2.51,
the same net that route_12's and route_13's rounds lengthened) and the box
store's ``A_DIN[44]`` (0.64 ns against its 0.60 ns limit). So a second
round ran.

Round 2 (69 minutes) started from round 1's extraction. No delay cell
came out (the one failing endpoint's path has none); 16 slow edges within
the 0.2 ns margin and one output within 10% of the capacitance limit were
buffered and 7 launch delay cells put in, 35 cells in all, the largest
move 26.5 um. After its routing and extraction nothing is missed, so the
repair ended:

.. list-table::
   :header-rows: 1

   * - Reading after routing and extraction (ns)
     - Round 1
     - Round 2
   * - ``func`` setup, slow, registers
     - -0.025 (``u_labeler.group_line_end[10]``)
     - +0.150 (``u_labeler.u_scan.pending_close[16]``)
   * - ``func`` setup, slow, ``jtag_tdo``
     - +0.030
     - +0.030
   * - ``func`` hold, slow / fast
     - +0.090 / +0.072
     - +0.178 / +0.099
   * - scan hold, slow / fast
     - +0.233 / +0.090
     - +0.233 / +0.091
   * - pins over a slew or capacitance limit (pads aside)
     - 3
     - 0

The repair took 2 h 9 min in two rounds, and the flow reached the repair
variant's final report at 00:46, 4 h 43 min after the start.

Not checked
===========

The first phase ended with the finished GDS at 01:05:15, 5 h 2 min after
the start. The second phase started then and was still running at this
record's commit (01:46): the chip's sign-off command (10 jobs) had not
given its verdict, and the metal-only ECO was in its detailed routing.
What had reported by then:

* the chip's sign-off command: PASS lock, design, placement, bench (17 of
  17), size, structure, antenna, grid, equiv, crossings, coverage,
  parasitics, electrical (28 of 28), macros, slack (57 of 57), corners,
  exceptions, clocks (33 of 33, the pixel clock's alignment chain
  included), constrained, sdc and routing (5 of 5, after 2,266 s). Its worst setup and hold by mode and
  corner (``timing/MODE/CORNER/sta.tsv``) equal the repair's own reading
  within 1 ps:

  .. list-table::
     :header-rows: 1

     * - Mode
       - Setup slow / typical / fast (ns)
       - Hold slow / typical / fast (ns)
     * - ``func``
       - +0.030 / +1.912 / +2.811
       - +0.178 / +0.103 / +0.099
     * - ``scan_shift``
       - +0.030 / +1.912 / +2.811
       - +0.233 / +0.155 / +0.091
     * - ``scan_capture``
       - +0.030 / +1.912 / +2.811
       - +0.233 / +0.155 / +0.091

  Still running: mutants, gatesim, rtl, power, ir, drc and lvs.
* the hand-off views and their read-back check: done, exit 0 (01:14 and
  01:19).
* the project's own checks (exit 2 at 01:24): the final-layout check is
  clean (utilization of the L 52.7%, decaps 8.6% of the cell area, spares
  2.01%, the farthest flop 99.9 um from a spare, nothing above Metal5), the
  BSDL file matches the final netlist and pad ring, and the scan-shift
  (4 chains bit for bit over 3,756 clocks), reset and TAP (22 checks)
  netlist simulations pass. The fill estimate fails::

     FILL worst_slack 0.0298 with_fill -0.0232 largest_loss_ns 0.2414 largest_added_cap_ff 45.77

  This run's fill is that of 5f6b2eb, without the keep-out of fill_04,
  which on route_12's database cut the largest loss from 0.246 to
  0.016 ns; the keep-out has not been run on this database.

Not checked
===========

At this commit the chip's sign-off verdict, the metal-only ECO, its
sign-off level and the end time of ``make signoff`` were not known. The
six-hour bound cannot be met by this run, since its first phase took
5 h 2 min; the two repair rounds took 2 h 9 min of it.
