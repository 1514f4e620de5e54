==============================================================
route_09: the new merge engine with the current flow (partial)
==============================================================

Run
===

``make gds THREADS=8`` from an empty flow folder at commit f1e2025: the RTL
of the new merge engine as merge_02 left it (before the design review's two
RTL fixes of merge_03), the ports on the pads' Metal5 pins, the pad spans on
whole microns and the inner grid lines joined at both ends (grid_02), the
gates moved onto the registers' tree and balanced (cts_04), and the
post-route timing repair of repair_01. The machine was shared with three to
five other jobs. The run was stopped in detailed routing, so the repair,
finishing and sign-off did not run.
The figures below are those the run had reached at the last commit of this
work.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis
     - 3 min 30 s
     -
   * - Floorplan and grid
     - 3 min 40 s
     - pads and ports as in ports_01
   * - Placement
     - 19 min 40 s
     - 88,425 cells (route_08: 86,265)
   * - Clock tree and repair
     - 15 min 45 s
     - 94,523 cells; 16 hold buffers
   * - Global routing and repair
     - 24 min 15 s
     - no overflow, 8.54 m; 95,072 cells; 13 hold buffers
   * - Detailed routing
     - about 75 min
     - clean after 7 passes (31,401 markers after the first); 36 antenna
       violations, whose repair round was still routing when the run was
       stopped

The flow's repair after the tree and at global route still loads both
corners in one timing mode, and both times it spent its iterations on
``out_data``, whose reading there is wrong by about 3 ns (repair_01)::

   final |  30 |  397 |  122 |  0 |  84 | +0.1% | -3.078 | -40.2 | -38.2 | 24 | out_data[12]
   final |   0 |   16 |    0 | +0.2% | -2.790 | -50.770 | u_core.u_out.out_data[6]$_DFFE_PP_/SCD

(setup, then hold, after the tree). With hold stuck on those endpoints
(RSZ-0064) the repair put in only 16 hold buffers, where cts_04 put in 294
on route_08's placement; the rest is left to the post-route repair.

The run was not stopped after all: its antenna round ended clean and the
flow went on to ``6_final`` (detailed routing ended at 23:08, the GDS at
23:22, about 3 h 15 min from the start). Its databases served one trial
repair round without routing (``REPAIR_DRY``) for the macro-input
buffering, and its figures after routing were not read.

Not checked
===========

No timing of route_09 was read with one corner loaded or on an
extraction, and its clock arrivals were not probed.
