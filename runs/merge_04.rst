=====================================================
merge_04: the merge rate on a page of real text
=====================================================

Cause
=====

The Rate and limits section of the specification asked for 8 cycles a text
box with 4 comparators on the dense-page workload without defining it. In
the old workload case most glyph tops were level, so the labeler closed each
row of glyphs in x order and a box nearly always joined the line written
just before it. On real text the tops differ (overshoot, ``t``, ascenders
and capitals). The labeler closes the glyphs of a row in label order, which
follows their tops, so the merger sees each row as four sweeps from left to
right. The workload case now has two full rows of such text (the
specification gives the distribution), and on it the merger took 9.86
cycles a box with 4 comparators.

The merger unit bench, with the workload's items paced like the chip (a LINE
item every 768 cycles, a box every second cycle), gave these counts at 4
comparators on the RTL of ac4a355, with a probe in a scratch copy of the
bench::

   busy 3552 cycles for 401 boxes: walk 2359, loop 907, waiting 142,
   eviction 84, slot frees 56
   265 boxes searched, 188 of them joined no table line (1376 cycles)
   grid probes: 3 rows a column for most searches, lines in one of them

Two thirds of the busy cycles were searches, and most of those found
nothing. A box searched every grid row from its ``ymin`` row down to the
lowest ``ymax`` row of the table, while the lines of a row of glyphs all sit
in the grid row of their baseline. Evictions were few (84), but every
evicted line was searched for and joined again by the next sweep.

Fixes
=====

Three changes were kept, each in a commit of its own.

1. Row counts (3715e6e). The merger counts the listed lines of each of the
   32 grid rows, next to the column counts and with the same single adder,
   and a search starts at the first row at or below the box's ``ymin`` row
   that lists a line. The first row is registered a cycle ahead from the
   box that decides next, like the column bounds, and in an eviction's cycle
   the victim's row and ``ymax`` already count.
2. Direct loop entry (59f5a29). A box that needs no search enters the loop
   in the cycle of its search decision instead of the cycle after. The
   queue head moves up a cycle after a load, so no box is loaded in the
   cycle after a load, and a box loaded beside a later direct entry waits a
   cycle for its own decision. A first version without these two rules
   passed the chip bench but failed the merger unit bench at every N (244
   errors at 4: a box loaded twice, and a box searched with the bounds of
   the box ahead).
3. Victim order (the commit of this record). Among registers of equal ``ymax``
   the one with the least ``xmax`` (in 16-pixel units) is given up, so a
   sweep keeps the lines ahead of it and gives up the lines it has passed.
   The victim compare grows from 14 to 23 bits in the existing N by N
   matrix, which is registered.

The loop keeps its four cycles and its 5-cycle bound from line-record read
to merged record write, the macros and their port rules are unchanged, and
no comparator tree was added.

Without the victim's row in an eviction's cycle, the row counts fail the
unit bench with 55, 69 and 117 errors at 4, 8 and 12 comparators, first on
the pages of a box joining a line evicted just ahead of it.

Results
=======

``FIGURE merge_cycles_per_box`` of the chip bench's workload run, built with
``MERGE_COMPARATORS`` set in copies of ``seg_core`` (the same binaries run
on the old workload case from a scratch folder):

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload, N = 4
     - N = 8
     - N = 12
     - Old case, N = 4
     - N = 8
     - N = 12
   * - ac4a355 (before)
     - 9.86
     - 8.60
     - 7.84
     - 7.47
     - 6.18
     - 5.54
   * - 3715e6e, row counts
     - 8.16
     - 7.18
     - 6.51
     - 7.19
     - 5.90
     - 5.27
   * - 59f5a29, direct entry
     - 8.03
     - 7.03
     - 6.38
     - 6.99
     - 5.72
     - 5.10
   * - victim order
     - 7.83
     - 6.85
     - 6.08
     - 7.41
     - 5.72
     - 5.13

The workload now meets its 8 cycles with 4 comparators. With 8 and 12 it
still misses the 6 and 5. The victim order costs 0.42 cycles on the old case
with 4 comparators, where the tops are level and the lowest register was the
better choice, and it was kept because the workload is the page of the
specification.

At every step ``make merger-unit`` passed all 81 pages at 4, 8 and 12, and
``make bench THREADS=6`` passed all 12 runs. The bench's totals were 36.5,
44.9 and 40.9 s on a machine loaded by other jobs (load average 4 to 13 on
15 cores), against 32.7 and 35.3 s for the tree before the new page on the
same machine. The workload run took 4.2 to 5.4 s against 3.2 to 4.1 s,
as the page grew from 96 to 150 lines. The final run printed::

   bench: MERGE_BUSY 3139, TEXT_BOXES 401
   FIGURE merge_cycles_per_box 7.83

Not checked
===========

* No synthesis, placement or timing of the changed merger. The row counts
  add about 370 flops, a 32-bit rotate and a priority encoder ahead of a register,
  the direct entry puts the search decision into ``loop_enter``, and the
  victim compare is wider.
* The bench's 12 runs were not timed at one job on a quiet machine, so the
  40 s budget of sign-off's bench check is not shown to hold with the
  longer page.
* No chip bench page covers the direct entry's two rules, and the chip
  bench passed without them. The merger unit bench fails without either:
  without both, 244 errors at 4 comparators, and without the wait of a box
  loaded beside a later direct entry alone, 47, 43 and 36 errors at 4, 8
  and 12 (pages ``dense text``, ``last_table_line``, ``sparse_random`` and
  random pages among them).
* The mutants and coverage checks were not run.
