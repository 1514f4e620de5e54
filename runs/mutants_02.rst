==========================================================
mutants_02: the close candidate's key without bit 12 of x
==========================================================

Cause
=====

The close walk of the merger keeps, among the table lines that are due to
close, the one with the least key ``{ymin, xmin}``. A change to the compare
of ``cand_update`` in ``rtl/seg_merger.sv`` (line 1228) takes
``line_rdata[11:0]`` for ``line_rdata[12:0]``::

   old: && (!cand_found || {line_rdata[39:26], line_rdata[12:0]} < cand_key);
   new: && (!cand_found || {line_rdata[39:26], line_rdata[11:0]} < cand_key);

The left operand is then 26 bits wide and is compared zero-extended, so the
walked line's ``ymin`` is weighed at half its place. A line met later in
the walk replaces the candidate whenever its ``ymin`` is less than twice
the candidate's, and the close takes the walk's later line first. With the
bench of 1891f19 the change passes all 12 runs of the chip bench (table
below).

A wrong close order changes the pins only where it changes a block. A line
L closed ahead of a line U with a smaller ``ymin`` in the same columns can
open a block that U then joins, because ``U.ymin - L.ymax - 1`` is
negative, even when U lies more than ``BLOCK_GAP_Y`` above L and the two
should give two blocks. For the change to act, two such lines must also be
in the line table, not in the registers, at one close walk, and the walk
must meet U first. The walk goes up the grid rows from the least ``ymax``,
so it meets the upper line first. No page of the bench had two such lines
in the table together.

Fix
===

The ``merge_search`` run now sends one more page
(``table_close_order_page`` in ``tb/bench_runs.svh``) at the reset
thresholds. U is a glyph at x 1000 to 1007, y 100 to 108, and L one at the
same x, y 170 to 178, 61 rows below U against a ``BLOCK_GAP_Y`` of 48. Four
glyphs at y 185 to 193, 100 pixels apart, close on one line end, and with
four registers the last two evict U and then L, the lines with the least
``ymax``. The page ends on line 199, before U's ``LINE_CLOSE`` of 160, so
all six lines close at the page end. The bench expects six blocks, one
for each glyph. The reference model (``model/orontes_model.py``) gives the
same six for the page.

Run
===

The change was made in a copy of ``rtl/`` in the build folder. The chip
bench was built with the settings of ``make bench`` three times: the
copy with the bench of 1891f19, the copy with this bench, and the design
with this bench (``make bench``). Each build ran the 12 runs of
``design.json`` one at a time with seed 1. The merger's unit bench was run
on the copy with ``make merger-unit MERGER_RTL=...``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Changed copy
     - Design
   * - chip bench of 1891f19
     - 12 of 12 runs pass
     - not run here (CI of 9544f0f: 12 of 12)
   * - chip bench of this change
     - 11 of 12 pass, ``merge_search`` fails with 5 failed checks, all on
       the new page
     - 12 of 12 pass, 106.5 s together, ``merge_search`` 3.9 s
   * - ``make merger-unit``
     - fails at 4, 8 and 12 comparators (30, 27 and 15 errors, all on the
       random pages against the bench's own model)
     - passes

The failing run on the copy ended::

   BENCH FAIL merge_search: table lines closed in order of ymin page 0: trailer PAGE flags 0x00 last line 199 descriptors 5, expected PAGE flags 0x00 last line 199 descriptors 6 (at 1661298.1 ns)
   BENCH FAIL merge_search: table lines closed in order of ymin page 0: missing BLOCK x 1000..1007 y 100..108 flags 0 (at 1661298.1 ns)
   BENCH FAIL merge_search: table lines closed in order of ymin page 0: unexpected BLOCK x 1000..1007 y 100..178 flags 0 (at 1661298.1 ns)
   BENCH FAIL merge_search: table lines closed in order of ymin page 0: missing BLOCK x 1000..1007 y 170..178 flags 0 (at 1661298.1 ns)
   BENCH FAIL merge_search: 5 failed checks

Not run
=======

The unit bench caught the change before the page was added, but neither
``make check`` nor ``make ci`` runs it, so CI did not. The new page has not
been run on a netlist: the RTL is unchanged, and route_18's gate-level runs
used the bench of 9544f0f. The close order is still not sent at the pins for
lines closed from the registers or at a line end.
