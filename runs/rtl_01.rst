=============================================
rtl_01: the final netlist paired with the RTL
=============================================

Run
===

route_10's sign-off failed its rtl check: 4,616 of 15,007 registers' next
states and 741 of 2,310 SRAM inputs did not match the RTL. To try fixes
without a layout, the check was run on synthesis netlists alone, with a
scratch copy of ``signoff/orontes_seg.toml`` whose ``odb`` names the flow's
``1_synth.odb`` (``signoff run ... --only rtl -j 2``). On route_10 the
final netlist was proved equal to its synthesis (equiv, 6 of 6 items), so
the synthesis stands in for the final netlist here. Scan is not in a
synthesis netlist, and the check compares with ``scan_en`` and
``test_mode`` at 0 in either case.

Cause
=====

The registers that lost their partner all sit in arrays that the
frontend leaves as written memories: the run extractor's ``queue``, the
labeler's ``queue`` and ``lookup_index``, the merger's ``prefetch``,
``union1_*``, ``column_edge``, ``column_bottom``, ``scan_cell`` and
``bw_pipe_index``. The flow's coarse synthesis narrows such a memory to
the bits that are read before it maps the memory to flip-flops, so the
netlist numbers the surviving bits again. route_10's netlist holds
``u_run_extract.queue[0][0]`` to ``[64]`` for 65 of the item's 97 bits, and
the check paired each with the RTL bit of the same number.

``flow/synth_memories.tcl`` (``SYNTH_CANONICALIZE_TCL``) maps the written
arrays to registers before coarse synthesis, at full width. Mapping every
memory, the TAP's state table (a ROM) included, cost the TAP's state
register its partner, so read-only memories are left to synthesis. The
remaining misses came from registers that synthesis replaces with
constants: the low bit of the merger's ``box_top2`` and ``box_bottom2``,
which is one in every write, and the ``union1`` bounds of the two groups
that 4 comparators leave empty. Neither has a reset, so the check cannot
take them as constant. The merger's RTL (commit 8ab7387) no longer stores
them: the low bit is added where the doubled bounds are read, and an empty
group's bounds are constants.

Result
======

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl items
     - Registers differing
     - Without a partner (RTL / netlist)
   * - route_10's (check run rtl_base)
     - 5 of 6
     - 1,195
     - 58 / 167
   * - every memory mapped early (rtl_mem)
     - 3 of 6 (21 outputs differ)
     - 2,739
     - 519 / 67
   * - written arrays mapped early (rtl_mem2)
     - 5 of 6
     - 48
     - 58 / 0
   * - the same with the merger change, 8ab7387 (rtl_mem3)
     - 6 of 6, PASS in 224 s
     - 0
     - none listed

Synthesis at 8ab7387 counts 143,174 cells (142,963 for route_10's). On the
merger change the top bench passes its 12 runs and the merger unit bench
passes at 4, 8 and 12 comparators (``make bench``, ``make merger-unit``),
and sign-off's design, bench, coverage and mutants checks pass (check run
func_8ab, ``--only`` in a work copy of 8ab7387's sources; the 12 runs took
67 s together beside layout runs, a note; the same mutant survivors as
before).

Not checked
===========

The check has not run on a final netlist of this RTL: route_12 lays it
out.
