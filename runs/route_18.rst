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

The sign-off phase started at 03:41. The hand-off views, the hand-off
check and the project's own checks passed by 03:53 (scan shift through all
four chains, the four-state reset simulation, the TAP at the pins, the
final-layout check: utilization of the L 53.7%, decap 8.6%, 1,970 spares,
largest flop to spare 125.5 um). The metal-only ECO's layout was finished
at 04:24 (base XOR 0 differences on 16 layers) and its fill checks passed
at 04:29.

The chip's sign-off ended at 05:33 (1 h 52 min at 10 jobs)::

    PASS  gatesim      24 of 24 items passed, 6531 s
    PASS  power        5 of 5 items passed, 6480 s
    PASS  ir           2 of 2 items passed, 6698 s
    PASS  drc          3 of 3 items passed, 3292 s
    PASS  lvs          30 of 30 items passed, 2976 s
    SIGNOFF PASS orontes_seg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route_16 (cd6c0e2)
     - route_18 (9544f0f)
   * - Setup, slow corner
     - +0.0286 ns
     - +0.0285 ns (``jtag_tdo``)
   * - Hold
     - +0.0539 ns
     - +0.0823 ns (scan shift, fast corner)
   * - Power of the workload
     - 115.55 mW (150-line page)
     - 116.44 mW (full page, 42.3 ms)
   * - Static IR drop
     - 0.67%
     - 0.71% (8.49 mV)
   * - Cell area
     - 1.817 mm2
     - 1.811 mm2 (97,377 placed)
   * - Merge rate on the workload, both netlists
     - 7.58 (two-row page)
     - 6.98 (full page)

On the synthesis netlist each gate-level workload run took about 350 s,
on the final netlist about 91 minutes (5,436 s for the all-ones start),
and the activity run for power 98 minutes (5,897 s). The fill estimate
read the worst setup slack +0.0285 ns without the fill and +0.0284 ns
with it, the largest loss on a path 0.032 ns, on both GDS files.

The ECO's sign-off ended at 06:50 with SIGNOFF PASS orontes_seg-eco_metal,
29 passed (setup +0.0285 ns, hold +0.0823 ns), its gate-level workload runs
again about 90 minutes each on the final netlist. ``make signoff`` took
5 h 27 min as one command.
