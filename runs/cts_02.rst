=====================================
cts_02: clock gates, tried and undone
=====================================

Run
===

Commit 622c4d2 put 140 clock gates (``seg_clock_gate``, mapped onto
``sg13g2_slgcp_1``) on the registers that are written one entry or one group
at a time: FIFO entries, the labeler's intake and queue slots, the
classifier's stages and the merger's side slots, union stages and comparator
rows. The bench gave the same output on all 12 runs, and mutants stayed at
90% and 80%. The flow of commit 082c73b took it from an empty work folder
through the clock tree and the repair after it, at six threads::

   make -C $FLOW_HOME ... NUM_CORES=6 cts

Timing was read on ``4_1_cts.odb`` at the slow corner, functional mode,
propagated clocks and placement parasitics, with one corner loaded.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03 (no gates)
     - cts_02 (140 gates)
   * - Synthesized cells other than buffers
     - 81,874
     - 69,428
   * - Standard cells after placement
     - 100,195 (1.649 mm²)
     - 85,210 (1.516 mm²)
   * - Standard cells after the tree and repair
     - 105,273 (1.832 mm²)
     - 91,631 (1.740 mm²)
   * - Worst setup slack, ``clk``
     - -0.413 ns
     - -1.772 ns
   * - Total negative setup slack, all groups
     - -2.19 ns
     - -165.6 ns

The gates save 14% of the cells, but timing fell apart::

   -1.772 u_core.u_out.pop_request -> u_core.u_out.head[*]
   -0.946 u_core.u_labeler.group_line_end[*] -> u_core.u_labeler.u_scan.next_mask[*]
   -0.887 u_core.u_link_fifo.read_ptr[*] -> u_core.u_merger.store_written[*]
   -0.879 u_core.u_merger.box_read[*] -> u_core.u_merger.box_read[*]
   -0.635 u_core.u_run_extract.queue_read[*] -> u_core.u_run_fifo.g_entry[*].value[*]

Two causes were read in the paths:

* The tree builder hangs each gate on a shallow level of the tree and builds
  a small tree below it, so gated registers are clocked about 0.9 ns before
  the ungated ones. A run FIFO entry took its clock at 3.12 ns, the
  extractor register that feeds it at 4.02 ns.
* The output unit's descriptor storage is now a set of entry registers with a
  62-bit ``head`` register after the read multiplexer, which synthesis had
  not built before. The path into ``head`` starts on the divided clock's
  ``pop_request``, and the repair had put three hold delay cells (2.2 ns) on
  it, a repair for a hold miss that a session with both corners loaded
  reports on the divided clock.

Decision
========

The gates were reverted (commit 3de35f0), so the routed run stays on the RTL
that meets the placed-timing bar. Before they come back, the gated branches
need a tree balanced against the ungated leaves (the gate's clock input taken
from a deeper level, or the subtree below each gate given the missing delay),
and ``seg_out`` needs its read multiplexer after the register again.
