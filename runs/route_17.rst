=======================================================================
route_17: make signoff of 81fc397, stopped in the post-route repair
=======================================================================

Run
===

``make signoff`` in a fresh clone of commit 81fc397 (the merger of
merge_05), started at 17:25 on an empty build folder, niced, beside
route_16's sign-off and two CI runs. Its merger differs from 8b4d8ed's only
in how the table line test is written (a function call inside the clocked
block against the wire ``decode_match``), which Yosys reads the same.

Flow
====

At 12 threads: synthesis, floorplan and placement as in route_16 (14,363
scan flops in four chains, 1,985 spares on a 99 um grid); global route
8.71 m with no overflow; detailed route 72.7 minutes, 0 violations at the
end; fill and final report by 19:44 (2 h 19 min from the start on the
shared machine).

Post-route repair
=================

The repair's own readings (``flow/repair.tcl``, every mode at the slow and
fast corners, routed extraction):

.. list-table::
   :header-rows: 1

   * - Reading
     - func slow setup
     - Worst hold
   * - Round 1 input
     - -1.930 ns
     -
   * - Round 1 after routing (26 min)
     - -0.352 ns at ``u_merger.skip_found``; +0.029 ns at ``jtag_tdo``
     - +0.090 ns
   * - Round 2 after its repair, before routing
     - -0.246 ns at ``u_merger.skip_found``, 14 endpoints below zero
       (the resizer: 46 endpoints, 23 resized, 38 inserted, RSZ-0062)
     - +0.091 ns

Round 2's detailed routing was running when the session ended and stopped
with it; there is no later reading and no sign-off of this layout.

Cause
=====

Round 1's database and extraction were read in OpenROAD at the slow corner
with the flow's SDC (a reading of its own, not the repair's: it gave
-0.082 ns at ``skip_found`` where the repair read -0.352 ns). Every
endpoint below +0.16 ns in that reading was in the merger: ``skip_found``,
``skip_row`` and ``skip_rows`` (named ``first_row`` and ``first_rows`` in
the netlist), ``box_finished`` and the ``S_DISPATCH`` state bit.

* The ``skip_found`` path runs from ``state`` through the choice of the
  next box's ymin, the rotate of the listed grid rows, then
  ``first_row_used``, which synthesis built as a chain of 30 two-input NAND
  gates (about 2.6 ns), then the compare with the window. route_16's
  database read +0.160 ns on the same endpoint with the same structure.
* ``box_finished`` counts with the enable ``box_done``, which took
  ``house_end`` from the whole next-state logic (``state_next[S_DISPATCH]``).
* In route_17 the paths into ``state[S_DISPATCH]`` and ``box_finished``
  also carried chains of 17 to 21 single-strength buffers (``rebuffer*``,
  1.8 to 2.5 ns) along long wires; route_16's did not.

Change
======

9544f0f: ``first_row_used`` is a tree of pairs five levels deep;
``skip_found`` tests the rotated rows against a mask of the window's rows
and waits for no encoder; ``house_end`` is the housekeeping states' own
terms of the next-state logic. A SAT miter of the old and new
``first_row_used`` and ``skip_found`` over all rows, rotates and windows
proved them equal, and failed with one pick inverted. The merger-unit
bench passes at 4, 8 and 12 comparators and the workload run reads the same
6.98 cycles a text box (MERGE_BUSY 160,188 for 22,964 text boxes). The
layout of that commit is route_18.
