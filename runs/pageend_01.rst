pageend_01: time of a page end
==============================

No document bounded the time that a page end takes to close its open lines
and blocks. A page end with 512 open text lines had taken about 3.5 ms when
they formed one block and about 6 ms when they formed 171 blocks.

The time was derived from the merger's RTL (commit 1dea560) state by state,
with ``MERGE_COMPARATORS`` at 4, and compared with a unit-level driver of
``seg_merger`` built as ``make merger-unit`` builds the merger's unit bench.
The driver sent one text box a line and then the PAGE item with the merger
idle and its output always ready. It was written for this run and is not
kept in the tree.

Cause of the time
-----------------

Each table line that closes is found by a walk of all the table lines still
open (3 cycles a line, 2 for each grid cell that lists one, and 5 fixed), and
the walk finds only the lowest key, so the close grows with the square of the
open lines. Each closed line then walks the open blocks, one read a cycle,
with 5 cycles for the read pipeline and 1 more for each block moved down.
The walk window and the table's bounds are not narrowed while the page
closes. The 6 ms of the 171-block page comes mostly from lines spread over
many grid columns, not from the block count.

With L open lines, of which T in the table, and at most B open blocks, this
gives the bound 2L\ :sup:`2` + (2B + 529)L + 8B + 163 cycles, 1,059,491 cycles
or 8.83 ms for L = 512 and B = 256.

.. list-table::
   :header-rows: 1

   * - Page
     - L
     - B
     - Measured cycles
     - ms
     - Derived cycles
   * - one grid column, one block
     - 512
     - 1
     - 426,732
     - 3.556
     - 426,731
   * - 171 blocks, 2 columns
     - 512
     - 171
     - 497,832
     - 4.148
     - 497,831
   * - 171 blocks, 16 columns
     - 512
     - 171
     - 727,421
     - 6.062
     - 727,420
   * - one line a cell, 512-line band
     - 512
     - 16
     - 792,643
     - 6.605
     - 792,644
   * - one line a block, 16 columns
     - 512
     - 256
     - 771,687
     - 6.430
     - 771,688
   * - 64 lines, 8 blocks, 8 columns
     - 64
     - 8
     - 13,434
     - 0.112
     - 13,435

The derived counts come from a cycle model of the same terms with each
page's geometry. The largest measured time, 6.6 ms, is under the bound.

Gap before the next page
------------------------

While a page closes, the merger takes only four non-text items of the next
page into its side queue, and its next LINE item stops the input. The link
FIFO, the run FIFO and the 64-beat pixel FIFO then fill in about 70 beats of
short lines, so no buffering is counted. Before the PAGE item is taken the
labeler and the merger work off what the page left, up to about 6,000 cycles
(50 us), estimated from the rates of the specification and not measured.
The gap that a sender leaves is therefore the bound above plus 50 us, 9 ms
for 512 lines and 256 blocks. The gap was not run on the chip bench.

Merger of merge_04
------------------

The merger changed after this run (merge_04: row counts, direct loop entry
and victim order). The same driver was built again with ``seg_merger`` of
commit 0c4e730 and run on the same pages. Every close walk still takes
5 + 3T + 2C cycles plus a wait of at most its probes less its cells, which is
the term that the bound allows, so the bound stands unchanged. Only the waits
moved, because the registers hold other lines when the PAGE item arrives.

.. list-table::
   :header-rows: 1

   * - Page
     - Cycles at 1dea560
     - Cycles at 0c4e730
     - Bound
   * - one grid column, one block
     - 426,732
     - 426,732
     - 796,331
   * - 171 blocks, 2 columns
     - 497,832
     - 497,832
     - 971,771
   * - 171 blocks, 16 columns
     - 727,421
     - 729,373
     - 971,771
   * - one line a cell, 512-line band
     - 792,643
     - 793,666
     - 811,811
   * - one line a block, 16 columns
     - 771,687
     - 774,255
     - 1,059,491
   * - 64 lines, 8 blocks, 8 columns
     - 13,434
     - 13,542
     - 43,299

The largest time on the merger of 0c4e730 is 793,666 cycles (6.61 ms), on the
page with one line in each grid cell. The derived cycle model was not fitted
to the new waits, so its counts above belong to 1dea560 alone.
