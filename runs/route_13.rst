======================================================
route_13: make signoff of c4a9713, to the first repair
======================================================

Run
===

``make signoff`` in a fresh clone of commit c4a9713 (the RTL of 8ab7387,
the flow of route_12), started at 14:08 on an empty build folder. At
15:48, during detailed routing, the clone was moved forward to ac701b7,
whose only change is ``flow/repair.tcl`` (40ae941 and ac701b7: delay cells
taken out only as far as each path needs, SRAM pins within 10% of a limit
buffered, the hold repair keeping the setup margin, the design rules' 10%
margin read from the report). No stage before the repair reads that file.
The repair stamp had been written at the start with c4a9713's script, so
it names the older script; the repair read ac701b7's.

The machine ran other work beside it: route_12's repair of 40ae941 (8
threads, until 16:24), then route_12's GDS and sign-off phase, and from
16:58 the clock trial of 7cc68e8 (8 threads). Load averages were 18 to
24 on 15 cores from 15:50 on. The command was stopped by hand at 17:26,
in its second repair round, since the rest (a second round, the GDS and
the sign-off phase, about 3 h at route_12's pace) could not end inside the
working session. It gives no verdict.

Flow
====

At 12 threads. The flow's results equal route_12's where compared (497 hold
buffers after the tree, 31 at global route, the same repair input
readings), as the thread count is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 2.8 min
     - 3.909 mm2
   * - Floorplan
     - 3.3 min
     -
   * - Placement
     - 16.8 min
     -
   * - Clock tree
     - 10.8 min
     - 497 hold buffers
   * - Global route
     - 13.2 min
     - 8.51 m, 31 hold buffers
   * - Detailed route (with two antenna rounds)
     - 78.3 min
     - 0 violations after the antenna rounds (49 and 3 diodes)
   * - Fill cells, density fill, final report
     - 11 min
     -

The flow reached the repair at 16:26, 2 h 18 min after the start (route_12:
2 h 30 min).

Post-route repair, round 1
==========================

Repair script of ac701b7, 12 threads, 57 minutes:

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - Input
     - After the edits
     - After routing and extraction
   * - ``func`` setup, slow (registers)
     - -2.003 (``u_out.head[24]``)
     - +0.200
     - -0.021 (``beat_entry[9]``)
   * - ``func`` hold, slow / fast
     - -1.482 / -0.565
     - +0.132 / +0.095
     - +0.126 / +0.082
   * - scan hold, slow / fast
     - +0.077 / +0.021
     - +0.253 / +0.095
     - +0.249 / +0.021 (``beat_entry[15]``)
   * - pins over a slew or capacitance limit
     -
     -
     - 2

12 delay cells came out of 214 failing paths; 54 slow edges, 7 outputs
within 10% of the slew limit and 44 within 10% of the capacitance limit
were buffered; 552 launch delay cells went in (6 of the shorter kind, 1
launch left without 0.6 ns of setup room); no SRAM pin was left within
10% of a limit; 798 cells in all, the largest move 29.3 um.

Against route_12's repair of 40ae941 (same flow database, 8 threads):
the hold repair with the setup margin moved the worst setup after routing
from -0.036 to -0.021 ns, on the same endpoint. So the drop after routing
on the pixel FIFO's read pick (0.22 ns) is not mainly the hold buffers'
doing: the read pick, reached from ``read_select`` through a chain of
three ``sg13g2_buf_1`` fanout buffers and the flow's hold cells, reads
slower routed than estimated. The clock alignment of 7cc68e8 takes those
hold cells out of the read pick's need.

The long bench (``limits`` with ``+long``) passed beside the flow (57 s).

Not checked
===========

Round 2, the GDS, the sign-off command, the metal-only ECO, the hand-off
views and the project's own checks did not run. The two pins over a limit
after round 1 are one net, as in route_12's repair of 40ae941: the box
grid's ``wdata_q[0]`` input and its driver ``_205263_``, 2.76 ns against
2.51, a net that the round did not change but its routing lengthened.
