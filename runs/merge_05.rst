=====================================================
merge_05: the merge rate on a full page of the workload
=====================================================

Cause
=====

The workload run sent two rows of text (150 lines). The merge figure rises
over the first 20 to 30 rows of a page and then settles, so two rows gave
7.83 cycles a text box with 4 comparators while a full page of the same text
gave more than 8. The specification now fixes the page (x-height 28 pixels,
baselines 56 lines apart, 6,600 lines and 117 rows), case ``workload`` is
that page, and the workload run fails when the figure is above 8.

On the full page the RTL of cd6c0e2 took 9.06 cycles a text box with 4
comparators. A probe bound into the merger in a scratch build (not in the
tree) counted, on a 30-row page of the same text at 8.72 cycles a box::

   busy 51509 cycles, 5909 boxes, backlog of two or more boxes in 51383
   stage empty with nothing prefetched and the store not empty: 4843 cycles,
     4813 of them with a store write in the cycle
   states: walk 26,900, eviction 1,371, spare refill 2,148 (537 refills of
     4 cycles), slot frees 923

The merger was saturated. In 0.82 cycles a box the search stage stood empty
while boxes waited in ``u_box_store``: the store has one port, a write took
it ahead of a read, and the classifier sends closing glyphs one a cycle in
bursts, so no read reached the prefetch until the burst ended. Every box
that took the spare slot then spent 4 cycles in work behind on the refill
of the spare from the free list (read, two wait cycles, data).

Fixes
=====

1. Read first. While fewer than two boxes are prefetched, a read of the
   store takes the port ahead of a write, and ``in_ready`` falls for that
   cycle. A burst is held up one cycle for each box the merger takes.
2. Early refill. A box that takes the spare slot issues the free-list read in
   Union 2, where its own work keeps the search off the line table's port,
   and the word is taken two cycles after Write. The refill states of the
   work behind (three cycles of wait and data) were removed, since no box
   can now leave the spare empty while the free list holds a slot. The
   simulation asserts that no slot free meets the refill's word.

Both are in the merger alone. The loop keeps its four cycles and its 5-cycle
bound, and no comparator was added.

Results
=======

``FIGURE merge_cycles_per_box`` of the chip bench's workload run on the full
page, with ``MERGE_COMPARATORS`` set in copies of ``seg_core`` for 8 and 12:

.. list-table::
   :header-rows: 1

   * - RTL
     - N = 4
     - N = 8
     - N = 12
     - 30 rows, N = 4
   * - cd6c0e2 (before)
     - 9.06
     -
     -
     - 8.72
   * - read first
     - 8.24
     -
     -
     - 7.88
   * - read first and early refill
     - 7.63
     - 6.34
     - 5.72
     - 7.52
   * - and the table line test as a wire
     - 6.98
     - 6.34
     - 5.72
     - 7.02

The first three rows are Verilator's simulation with ``line_match`` called
inside the clocked block that registers ``table_join``, where it missed
joins that the rule makes (see Not checked). With the test as a wire of its
own the RTL reads 6.98 with 4 comparators, the figure of the RTL as Yosys
reads it, and the same 6.34 and 5.72 with 8 and 12. The rate of 8 with 4
comparators is met. With 8 and 12 the figures miss
the specification's 6 and 5, and those settings are not built. The read
first rule was tried first with the read ahead of every write; it gave the
same figure but held the input in more cycles, and the merger unit bench's
forward pages then took the two glyphs of a pair 2 cycles apart.

On the 30-row page the probe read, after both fixes, 44,433 busy cycles: no
cycle with the stage empty and a box in the store, 48 cycles in the
one-cycle work state that the refill left, and the walk unchanged (26,900
cycles), which is now the largest share.

Checks
======

* The workload run on the full page fails on the merger of cd6c0e2 with the
  new bench (9.06 cycles a box, above 8) and passes after the fixes.
* ``make bench`` passed all 12 runs in 128.3 s, the workload run in 110.1 s
  (three other jobs running on the machine).
* ``make merger-unit`` passed all pages at 4, 8 and 12 comparators, the
  forward pages with the premise that the second glyph is taken within two
  cycles of the first and that some box is compared in the Write of the box
  ahead. Its workload page (the classifier's items of the full page) took
  7.02 cycles a box back to back at 4 comparators.

Not checked
===========

* No synthesis, placement or timing of the changed merger. The read-first
  term adds a compare of the prefetch count to ``in_ready``, and the refill
  adds one request to the line table's request mux.
* The full page makes the bench's runs take 128 s, against the 40 s that
  sign-off's bench check asks for. The gate-level runs of the workload took
  about 4 minutes each for the 150-line page on route_16's final netlist,
  so the full page will take hours in sign-off's gate-level checks and in
  the activity run for power. Sign-off has not been run with it.
* The mutants and coverage checks have not been run on this RTL here.
* The CI run of
  0bddd67 found that the RTL as Yosys reads it (the mutants check's
  simulation) takes 6.98 cycles a box on the full page, and route_16's
  netlists read 7.58 where the RTL reads 7.83 on the two-row page. With the
  merger alone taken through Yosys, the 30-row page read 7.02 against
  7.52, and the first difference in a cycle trace was a table line that
  matches its box by the interface's rule (gap 29, overlap 28 of 28 rows)
  and that ``table_join`` took in Yosys's reading but not in Verilator's,
  with the same compare constants and record in both. The descriptors
  agree. Moving the test into a wire of its own (``decode_match``) gave
  the Yosys figures in Verilator (7.02 on 30 rows, 6.98 on the full
  page), so the workload run's bound is now 0.05 above 6.98. Why Verilator
  evaluated the call in the clocked block differently was not isolated,
  and other units were not searched for the same pattern.
