=========================================================
route_18: make signoff of 9544f0f, the merger of merge_05
=========================================================

Run
===

``make signoff`` in a fresh clone of commit 9544f0f, started at 01:22 on
an empty build folder, niced. It is the first layout of the merger of
merge_05 (the full-page merge rate) with the first-row search mended after
route_17. A CI run of 9544f0f shared the machine for its first 24 minutes.

Flow
====

At 12 threads, times from the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 1.9 min
     -
   * - Floorplan and grid
     - 2.0 min
     - 11 macros placed as in route_16
   * - Placement
     - 12.1 min
     - 14,363 scan flops in four chains, 8 lockup latches; 1,970 spares
   * - Clock tree
     - 8.3 min
     -
   * - Global route
     - 8.8 min
     - 8.65 m, no overflow; worst setup -0.05 ns (route_17: -0.41 ns)
   * - Detailed route with the antenna rounds
     - 36.9 min
     - 31,595 violations after the first pass, 0 at the end
   * - Fill, final report
     - 7.9 min
     -

The flow reached its final report at 02:40, 1 h 18 min after the start.

Post-route repair
=================

Two rounds (29 and 17 minutes). The repair's own readings:

.. list-table::
   :header-rows: 1

   * - Reading
     - func slow setup, registers
     - jtag_tdo
     - Worst hold
   * - Round 1 input
     - -1.746 ns at ``u_out.head[40]``
     - +0.029 ns
     - -1.230 ns
   * - Round 1 after routing
     - -0.188 ns at ``u_labeler.u_scan.pending_free[13]``
     - +0.029 ns
     - +0.082 ns
   * - Round 2 after routing
     - +0.163 ns at ``u_out.head[20]``
     - +0.029 ns
     - +0.082 ns

The round 1 input carries the paths into and out of the divided output
clock, which the flow leaves to this repair. No merger endpoint was among
the worst after routing: the first-row search of route_17 is gone from the
readings. The GDS was written at 03:41 (2 h 19 min from the start).

Sign-off
========

The sign-off phase started at 03:41: the hand-off views, the hand-off
check and the project's own checks passed by 03:53, and the metal-only
ECO's layout was finished at 04:24. On the synthesis netlist each
gate-level workload run (the full page, 42.3 ms) took about 350 s; on the
final netlist the runs were still going at the time of this record.
