=========================
Orontes-SEG specification
=========================

Orontes-SEG segments a binarized 600 dpi page into text blocks, rules and
halftone regions for a copier controller. The scanner front end sends up to
5,120 pixels a line, 16 pixels a beat, on a 50 MHz pixel clock at the west
edge. The chip finds the black runs of each line, links them into 8-connected
components, classifies each closed component by size, aspect and density, and
joins text components into lines and lines into blocks. Blocks, rules,
halftone regions and damaged areas leave on the south edge as four-word
descriptors on a 16-bit bus with a forwarded 60 MHz clock. An SPI slave holds
the thresholds, control and status, and an IEEE 1149.1 port gives boundary
scan and memory BIST.

The core runs at 120 MHz in IHP SG13G2. The chip is implemented flat as one
sign-off level, ``orontes_seg``, which contains the 72-pad ring, the boundary
cells, the core ``seg_core`` and all 11 SRAM macros. Pins, descriptor and
register formats, and the behaviour seen at the ports are specified in
*Orontes-SEG interface*. This document covers the internal design.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 18 46 20

   * - Unit
     - Module
     - Function
     - Sustained rate
   * - Pixel interface
     - ``seg_pixel_in``
     - Registers beats at the pads on ``pix_clk`` and moves them to ``clk``
       through a 64-entry asynchronous FIFO with Gray pointers. Counts line
       and page ends while it drops beats, so an overrun loses pixels but
       keeps the framing.
     - 1 beat per ``pix_clk``
   * - Run extractor
     - ``seg_run_extract``
     - Finds the black runs of each 16-pixel beat, two run ends a cycle,
       into a 4-entry output queue. Carries a run across beats, counts x and
       y, applies the intake rule and the line limits.
     - 1 item a cycle
   * - Run FIFO
     - ``seg_fifo``
     - 32 entries between extractor and labeler
     - 1 item a cycle
   * - Run buffers
     - ``seg_run_buffer``
     - Run records and labels of the current and the previous line, in two
       banks selected by line parity
     - 1 write and 1 read a cycle
   * - Labeler
     - ``seg_labeler``
     - Links each run to the 8-connected runs of the line above, allocates,
       inherits and merges labels, accumulates box and black count, closes
       finished components
     - 1 cycle for each touched run, plus 1 cycle a merge
   * - Classifier
     - ``seg_classifier``
     - Size, aspect and density tests against the thresholds, class noise,
       text, rule or halftone
     - 1 component every 2 cycles
   * - Merger
     - ``seg_merger``
     - Files text boxes in the box grid, joins boxes into lines and lines into
       blocks by gap and overlap, passes rules, halftones and tags on
     - 3 cycles a text box at best (see Merge loop)
   * - Descriptor output
     - ``seg_out``
     - Descriptor FIFO of 16 entries in flops, 16-bit words on
       ``out_clk``, stop handling
     - 1 word per ``out_clk``
   * - SPI registers
     - ``seg_spi_regs``
     - SPI mode 0 slave oversampled on ``clk``, thresholds, control, status,
       interrupt, counters
     - SCLK up to ``clk``/12
   * - Test access
     - ``seg_tap``, ``seg_boundary``, ``seg_mbist``
     - IEEE 1149.1 TAP, boundary register, March C- BIST on all 11 macros
     - TCK 20 MHz
   * - Clocks and resets
     - ``seg_clock_reset``
     - Reset synchronizers, ``out_clk`` divider and forwarding register, test
       clock mux
     -
   * - Chip top
     - ``orontes_seg``
     - Pads, boundary cells, scan muxes, core ``seg_core``
     -

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``seg_sram_1p``, ``seg_sram_2p``, ``seg_clock_gate`` and
``seg_sync``. Page coordinates are 13 bits in x (0 to 5,119) and 14 bits in y
(0 to 16,383), so a legal page of 8,400 lines fits.

Internal streams
----------------

The units are joined by valid/ready streams in the ``clk`` domain that carry
at most one item a cycle. Items are of type ``seg_pkg::item_t`` and keep their
order along streams B, C and D.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 48

   * - Stream
     - From
     - To
     - Items
   * - A
     - ``seg_pixel_in``
     - ``seg_run_extract``
     - Beats ``{data, eol, eop}`` and marks ``{lines, eop}``
   * - B
     - ``seg_run_extract``
     - ``seg_labeler`` through the run FIFO
     - RUN, TAG, LINE, PAGE
   * - C
     - ``seg_labeler``
     - ``seg_classifier``
     - COMP, TAG, LINE, PAGE
   * - D
     - ``seg_classifier``
     - ``seg_merger``
     - BOX (text, rule or halftone, noise is dropped), TAG, LINE, PAGE
   * - E
     - ``seg_merger``
     - ``seg_out``
     - DESC, PAGE trailer. Descriptors of a page may leave in any order, and
       the trailer follows all descriptors of its page.

A RUN carries ``xmin = xs``, ``xmax = xe`` and ``ymin = ymax = y``. A LINE
carries the index of the line that has just ended in ``ymax`` and 0 in
``ymin``. A COMP carries the component box, its black count and flag bit 0 for
the overflow component. A PAGE carries the last line index in ``ymax``, 0 in
``ymin`` and the page status in ``flags``. Only TAG items carry flags on to
the descriptors. The classifier sends a count of 0 on every item and flags 0
on BOX items.

At a mark the extractor sends, in this order, the RUN of a run open at the
cut, the run-overflow TAG of the damaged line if it has one, the mark TAG,
the LINE items of the lines the mark ends and the PAGE item if it carries a
page end.

Rates
-----

Back-to-back lines of 5,120 pixels are 320 beats, so a line arrives every
320 pixel clocks, which is 320 x 20 ns = 6.4 us or 768 core cycles of
8.333 ns.

Each unit must keep up with one line per 768 core cycles on the dense-page
workload. The extractor sends one item a cycle, so a full line takes 320
cycles, or one cycle a run when the line has more runs than beats. A line of
512 runs takes the labeler 524 cycles, which leaves about 240 cycles a line
for merges, parent hops and closures. The classifier takes 384 components a
line time and the output unit 96 descriptors (four words of 16.667 ns each).
The merger's rate is given in Merger, section Rate and limits.

Short bursts above these rates are absorbed by the 64-entry pixel FIFO and
the 32-entry run FIFO. The case that sizes the pixel FIFO is a 1,280-pixel
strip of a 150 lpi halftone, which is 320 runs in 80 beats. The beats arrive
in 80 pixel clocks, which is 192 core cycles, while the labeler needs 320
cycles for the runs. The backlog of 128 runs fills the run FIFO (32 runs) and
leaves 96 runs, or 24 beats of four runs each, in the pixel FIFO. One entry is
kept free for a mark and the crossing holds a few more, so 64 entries leave
room for the closures of the line before, where 16 entries would overflow.
The FIFO's read side keeps a one-hot copy of its read address, so an entry is
picked by an and-or of the 64 entries with no decode in front of it. The
extractor registers its five status events (overrun, run overflow, y
overflow, long line and partial page), so their ``INT_STATUS`` bits are set
one ``clk`` cycle after the event, which SPI cannot observe.

A page end holds the merger until every open line and block has closed.
Each closing table line is found by a walk of all the table lines still open
(3 cycles a line and 2 for each grid cell that lists one), and each closed
line then walks the open blocks (1 cycle a block and 1 more for each block
moved down). With L open lines and at most B open blocks the close takes at
most 2L\ :sup:`2` + (2B + 529)L + 8B + 163 cycles, which is 8.8 ms for 512
lines and 256 blocks. 512 lines that form one block in one grid column take
3.6 ms (run pageend_01). Meanwhile the merger takes no line of the next
page, and only the pixel FIFO and the items of a few lines are held, so a
page that follows at once loses beats to an overrun.

Memories
========

The chip contains 11 single-bank SRAM macros from the kit's SG13G2 SRAM
library. Each is instantiated through ``seg_sram_1p`` or ``seg_sram_2p``,
which hold the request flops in front of the macro and the read register
after it. A unit sees this timing on each port:

* in cycle t the unit drives the request (``en``, ``we``, ``addr``,
  ``wdata``, ``wmask``) and the wrapper registers it at edge t+1,
* the macro takes the request at edge t+2, and a write lands there,
* the read register takes the macro output at edge t+3, so ``rdata`` is
  valid from cycle t+3 and holds until the next read returns.

A read therefore has a latency of 3 cycles, and a write issued in cycle t is
seen by a read issued in cycle t+1 or later. On a two-port macro a read on one
port and a write on the other to the same address at the same edge are
undefined in the kit, and the unit must avoid them. ``A_DLY`` and ``B_DLY``
are tied to 1. The BIST port of each wrapper belongs to ``seg_mbist`` and
shares ``rdata`` with the functional side.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 36

   * - Instance
     - Macro
     - Unit
     - Use
   * - ``u_run_start0``, ``u_run_start1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - labeler
     - Run coordinates of one line, bank selected by line parity
   * - ``u_run_label0``, ``u_run_label1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - labeler
     - Run labels, written as each run is labelled
   * - ``u_comp_lo``, ``u_comp_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - labeler
     - Component records, port A writes, port B reads
   * - ``u_equiv``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - labeler
     - Parent pointers and the top of the black count
   * - ``u_box_grid``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - merger
     - Cell index of the line table, 16 columns of 320 pixels by 32 rolling
       rows of 16 lines
   * - ``u_box_store``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - merger
     - Input queue of text boxes
   * - ``u_line_table``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - merger
     - Line records, backing store of the comparator registers
   * - ``u_block_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - merger
     - Block records until they close and are sent

Record bit maps
---------------

Bits not listed are written as zero. The black count of a component is
27 bits. A page holds at most 16,384 x 5,120 pixels, fewer than 2^27, so the
count cannot overflow and has no saturation logic. Its low 22 bits are kept in
the component record and its top 5 bits in ``u_equiv``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Instance
     - Bits
     - Field
   * - ``u_run_start0/1``
     - 12:0
     - ``xs``, first pixel of the run
   * -
     - 25:13
     - ``xe``, last pixel of the run
   * -
     - 31:26
     - zero
   * - ``u_run_label0/1``
     - 8:0
     - label of the run (the root when it was labelled)
   * -
     - 15:9
     - zero
   * - ``u_comp_lo``
     - 12:0
     - ``xmin``
   * -
     - 25:13
     - ``xmax``
   * -
     - 31:26
     - black count bits 5:0
   * - ``u_comp_hi``
     - 13:0
     - ``ymin``
   * -
     - 29:14
     - black count bits 21:6
   * -
     - 31:30
     - zero
   * - ``u_equiv``
     - 8:0
     - parent label, or the label itself for a root
   * -
     - 9
     - root (1 when the label is a root)
   * -
     - 10
     - zero
   * -
     - 15:11
     - black count bits 26:22
   * - ``u_box_grid``
     - 8:0
     - line table index of the first line listed in the cell
   * -
     - 9
     - cell flag (the cell lists at least one line)
   * -
     - 15:10
     - zero
   * -
     - 24:16
     - least ``xmin`` of the listed lines, in units of 16 pixels
   * -
     - 31:25
     - largest ``xmax`` of the listed lines, in units of 64 pixels
   * - ``u_box_store``
     - 12:0
     - ``xmin``
   * -
     - 25:13
     - ``xmax``
   * -
     - 39:26
     - ``ymin``
   * -
     - 53:40
     - ``ymax``
   * -
     - 63:54
     - zero
   * - ``u_line_table``
     - 12:0
     - ``xmin``
   * -
     - 25:13
     - ``xmax``
   * -
     - 39:26
     - ``ymin``
   * -
     - 53:40
     - ``ymax``
   * -
     - 54
     - link valid (1 when a next line of the same cell follows)
   * -
     - 63:55
     - link, line table index of the next line of the same cell or of the
       free list
   * - ``u_block_table``
     - 12:0
     - ``xmin``
   * -
     - 25:13
     - ``xmax``
   * -
     - 39:26
     - ``ymin``
   * -
     - 53:40
     - height - 1 (14 bits)
   * -
     - 61:54
     - line count, saturating at 255
   * -
     - 63:62
     - class, always 0 (text)

The grid address of a cell is ``{row, column}``. A line is listed in the
cell of its lower right corner, with column = ``xmax`` / 320 (0 to 15) and
row = (``ymax`` / 16) mod 32.

The labeler's tables are never cleared. The label state is held in flops, and
a component record and its ``u_equiv`` word are written whole when the label
is started. The merger clears ``u_box_grid`` in 512 cycles after reset and
after each BIST and holds its ``idle`` output low meanwhile. It writes a line
record or block record before it reads it in a page. The macro contents after
power-on or BIST therefore cannot reach a descriptor.

Labeler
=======

Labelling rules
---------------

Run r on line y touches run p on line y-1 when ``r.xs <= p.xe + 1`` and
``p.xs <= r.xe + 1``, which is 8-connectivity. Labels 0 to 510 are allocated
to components, and label 511 is the overflow component. Each label is free, a
root or a child, and a child points to its parent in ``u_equiv``. The runs of
line y are taken in x order, and for each run r the roots of all previous-line
runs that it touches are collected by following parent pointers.

* With no root, r gets the lowest free label, whose record starts as
  ``{xmin = r.xs, xmax = r.xe, ymin = y, count = r.xe - r.xs + 1}``.
* With one root, r is folded into that root's record.
* With several roots, the survivor is label 511 if it is among them, otherwise
  the lowest label. The other roots become its children and their records are
  folded into it (``xmin`` minimum, ``xmax`` maximum, ``ymin`` minimum, count
  sum).
* With no free label, r joins label 511, which is started like a new label if
  it is not open, and the PAGE item of the page gets flag bit 2 (label
  exhaustion).

The label stored with r in the run buffer, for the walk of the next line, is
the root at the time r is labelled.

Labels change from used to free only at line ends, which keeps allocation
independent of timing. At the end of line y the labels that closed at the end
of line y-1 and the labels that became children during line y-1 are released.
A run of line y takes the lowest label that is free at that moment. Label 511
passes through the waiting state like any other label, but it can be started
again in the line after it closes, because no run of that line refers to it.

Each label has a 3-bit state in flops, 1,536 flops in all:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - State
     - Code
     - Meaning
   * - free
     - 000
     - not in use
   * - root
     - 001, 010, 011
     - bit 1 set when the root has a run on the previous line, bit 0 when it
       has one on the current line
   * - child
     - 101
     - merged into another root during the current line
   * - waiting
     - 100
     - released at the next line end

A root that a run is folded into gets bit 0. A new label starts as 001, and a
root that loses a merge becomes 101. At the end of line y all states are
updated in one cycle:

* roots with bit 1 and without bit 0 have closed and become waiting,
* children become waiting,
* waiting labels become free,
* roots with bit 0 become 010.

Before the update the closed roots are sent as COMP items in ascending label
order with ``ymax = y - 1`` and flag bit 0 on label 511, and then the LINE
item of line y is passed on. At a PAGE item every root is closed the same way
with ``ymax`` equal to the last line index, and then every state is cleared,
so the next page starts with all labels free. TAG items pass through in
order.

Because closure is decided from the label state, no table access per run is
spent on it, and the tables need no clear.

Run walk and schedule
---------------------

A run leaves the run FIFO into an intake register and then a four-slot input
ring, so each item reaches the walk one cycle after it leaves the FIFO, and
the ring keeps the rate of one run a cycle.

The run buffer writes each run of line y into bank ``y mod 2`` of
``u_run_start`` and ``u_run_label`` when the run is labelled. The runs of
line y-1 stream from the other bank, with their labels, into a 6-entry
prefetch queue. Each entry also carries a root bit, taken from the label
state as the entry lands, and a merge during the line rewrites the losing
label to the survivor in every entry. The walk compares the current run with
the next two entries by the touch rule. It steps past a previous run that
ends left of the current run in the same cycle as it handles the entry after
it, and it keeps a previous run that may also touch the next current run.

Each walk cycle handles one touched previous run, or a run that touches
none, and may issue one operation into a three-stage record pipeline:

.. list-table::
   :header-rows: 1
   :widths: 12 30 24 34

   * - Operation
     - Issued for
     - Port B read
     - Port A write
   * - NEW
     - a run with no root and a free label
     - none
     - record of the run, ``u_equiv`` root word
   * - FOLD
     - the first root that a run touches
     - record of that root
     - record with the run folded in, ``u_equiv`` only when the top 5 count
       bits change
   * - MERGE
     - a further root that a run touches
     - record of that root
     - union with the run's current root into the survivor, ``u_equiv`` root
       word of the survivor
   * - LINK
     - the cycle after a MERGE
     - none
     - ``u_equiv`` parent of the losing root, root bit 0

A run that joins label 511 for lack of a free label is a FOLD into 511, or a
NEW of 511 when 511 is not open. Touching a previous run of the run's own
root issues nothing.

An operation issued in cycle t reads port B of ``u_comp_lo``, ``u_comp_hi``
and ``u_equiv`` in cycle t. The data returns in cycle t+3, where the record
is combined and the port A write is issued. Up to three writes are then in
flight that the read did not see. Their results are kept in a three-entry
history, matched by label when the operation is issued, and the newest match
replaces the read data. A port B read of the label that port A writes in the
same cycle is not issued, because the kit leaves that access undefined, and
its data comes from the history.

Costs:

* A run takes one cycle for each previous run it touches (one cycle when it
  touches none), and each merge adds one cycle for its LINK. A run touching
  k different roots therefore takes 2k - 1 cycles.
* A queue entry whose label is no longer a root needs a parent hop. The walk
  waits for the pipeline to drain, reads the parent from ``u_equiv`` and
  rewrites the entry, which costs about 9 cycles. A label that became a child
  is released one line later, so chains are short.
* At a LINE or PAGE item the walk stops until the pipeline has drained. The
  label-state updates land two cycles after the walk decides them and the
  drain waits for them, which adds one cycle at a line end (or before a
  parent hop) when the last run issued no table operation. The closed labels
  are then found by a scan of the label state and read in ascending order on
  port B. The scan takes the 32 group flags when it restarts and finds the
  lowest remaining group in four blocks of eight, one group a cycle. A closure read is issued only when its record
  will find room in the 4-entry output queue, and closures cost about
  2.5 cycles each.
* The walk holds while the labeler's output is not accepted.

Classifier
==========

The classifier tests one COMP every two cycles, which spreads the product of
``HALFTONE_DENSITY`` and the 27-bit area and the density compare over two
cycles. It takes a copy of the threshold registers when it accepts the first
item of a page. Its rules are given in
*Orontes-SEG interface*, section Classification. LINE, TAG and PAGE items pass
through in order, and noise components are dropped.

Merger
======

Structure
---------

The merger takes BOX, TAG, LINE and PAGE items. Text boxes wait in
``u_box_store``, a queue of 512 entries, until the merge engine takes them,
so a burst of closing glyphs does not stall the classifier. A box that finds
the queue empty skips the store to save its read latency. The store has one
port. While fewer than two boxes are prefetched, a read takes the port ahead
of a write and the input waits in that cycle, because otherwise a burst of
writes leaves the search stage empty while boxes wait in the store. Rule and halftone
boxes, TAG, LINE and PAGE items wait in a side queue of four entries (its
head register included). Each is tagged with the 10-bit count of the text
boxes that entered before it.

A LINE or PAGE item is taken when every text box that entered before it has
been merged, which means written in the loop with the work that it left
behind done, and no box is in either stage. While such an item is at the
head of the side queue with all the boxes before it taken, no later text box
enters the search stage. A later box can enter the search stage while the
item is handled, but it is neither searched nor compared until the engine
has finished the item, and after a PAGE item it waits for the trailer. Rule,
halftone and TAG items leave as descriptors once the side items ahead of
them have gone, without waiting for the text boxes ahead, because a text box
sends nothing before a LINE or PAGE item. Descriptors therefore leave in the
order of the items that cause them.

``MERGE_COMPARATORS`` registers (N, allowed 4 to 12, set to 4 in
``seg_core``) hold open lines, each with its own gap and overlap comparator.
The gap and overlap tests are rewritten as comparisons of the line's edges
against constants worked out for each box, so a box is compared with all
registers in one cycle. Every open line has a slot in ``u_line_table``, and
every merged record is written through to its slot. The open lines that are
not held in a register are listed in ``u_box_grid`` in the cell of their
lower right corner and chained through the link field of their records. A
chain ends at a record whose link is marked invalid, so a cell can list any
number of lines.

The line record keeps every field of the line exactly, and the search finds
every table line that the registers would have matched. The result is
therefore independent of N, so the model's result holds for any N, and more
comparators only mean fewer evictions and searches. The box count of a line
is not kept because no output depends on it. It only orders closed lines of
equal ``ymin`` and ``xmin``, and such lines always end in one block.

A text box passes two stages in order. In the search stage the table lines
that match it are found, unlinked from the grid and joined into its table
union. In the merge loop it is compared with the registers, and the union of
the box, its table union and the matching registers is written to one
register (see Merge loop). The search stage takes the next box while the box
ahead is still in the loop, and the box's compare constants are loaded in
that cycle, which is the Compare cycle of the box ahead when the next box is
already waiting. A box that needs no search enters the loop in the cycle of
its search decision. If that is its first cycle in the stage, the stage stays
empty for a cycle, because the queue head moves up a cycle after a load. A
box loaded in a later such cycle waits a cycle before its own search
decision, because the bounds registered in that cycle were tested with the
box that entered.

Search
------

For each of the 16 grid columns the merger keeps in flops the number of
listed lines, their least ``xmin`` and their largest ``ymax`` row. A box
searches the table only when these bounds admit a match, and then only the
admitted columns and the rows from the box's ``ymin`` row to the largest
``ymax`` row of the table, 32 rows at most. A line that matches shares at
least one row with the box, so its ``ymax`` is not above the box's ``ymin``
and its cell lies in the window. The merger also counts the listed lines of
each of the 32 grid rows, and the window starts at the first row at or below
the box's ``ymin`` row whose count is not zero. On a page of text the lines
of a row of glyphs are listed in the row of their baseline, so a box reads
one grid word a column instead of two or three. When no row of the window
lists a line, the box does not search. The row counts change with the
column counts, one a cycle, and the first row is registered a cycle ahead
with the other bounds. In an eviction's cycle the victim's row and ``ymax``
already count for it. The search is pipelined:

* The grid words of the window are read one a cycle, in row order, the
  first in the cycle that the search starts. A word returns three cycles
  after its read is issued.
* A cell that lists lines within the box's reach, by the bounds kept in its
  grid word, enters a queue of four cells. A grid read is issued only while
  the queue has room for it and for the reads in flight, so no word that
  returns is lost. When the queue is empty and the walk is idle, the walk
  takes the cell in the cycle that its word returns.
* The walk reads the line records of each chain. The read of a chain's head
  is issued in the cycle that the walk takes the cell, and the read of the
  next line in the cycle that the link arrives, when the link is valid.
* A record is tested in the cycle it arrives, and the result is registered.
  In the next cycle a table line that matches is unlinked, by a write of its
  predecessor's link or by a new head for the cell, and it is joined into
  the table union at the end of that cycle. The first such line
  lends its slot to the merged line. The slot of every other one is freed in
  a cycle of its own.
* A cell whose chain has changed is written back after its last line, and
  the grid reads wait for that cycle. After a cell whose last line joins
  nothing, the walk takes the next cell at once.
* The search ends in the cycle that its last grid word returns with nothing
  to read, or that its last line has been tested and its cell written back.
  The table union then holds every joined line, and the box can enter the
  loop in that cycle.

When a new line needs a register and all are in use, the register with the
least ``ymax`` is given up (the victim). Among registers of equal ``ymax``
the one with the least ``xmax`` in 16-pixel units is given up, and the
lowest one on a further tie. The glyphs of one row close in sweeps from left
to right, so the line furthest left is the one that the rest of a sweep is
least likely to join. The choice
is registered a cycle ahead, so it can name the register that the box ahead
is writing. A box can leave work behind, which is done after its Write and
before the next box searches or is compared and before a LINE or PAGE item
is taken:

* the victim's line is listed in the grid. Its cell word is read in
  Union 1, after every write back of the box's search, and written back in
  the cycle after Write with the victim at the head of the chain. The
  victim's record keeps the old head as its link. The victim's fields stay
  in flops until then,
* the slots of the other matching registers, and of a joined table line
  whose slot the merged line does not use, are freed, one a cycle,
* the spare slot is refilled when the box used it. The read of the free
  list is issued in Union 2 of that box, while its work keeps the search
  off the port, and its word arrives two cycles after Write, so the refill
  adds no cycle beyond the eviction.

The column bounds take an eviction at the end of its cycle, so the search
decision of the next cycle tests the victim's own column and ``ymax``
beside them. Like the column bounds, this test is made with the box that
searches next, which is the box loaded into the search stage in the
eviction's cycle when the stage was empty.

Table slots for new lines are taken from the slots never used in the page
first, and then from the spare slot. The spare slot is a free-list slot taken
in advance, so that no box waits for a read of the free list. A freed slot
fills an empty spare before it goes on the free list, which is kept in the
link field. After the trailer of a page the never-used count restarts at 0,
and the spare slot and the free list are emptied.

At a LINE item the closing registers are found by a scan of the registers
and the closing table lines by a walk of the grid rows where they can lie.
The closed lines go to the block step one at a time in the order given in
*Orontes-SEG interface*, section Lines and blocks, except that lines of
equal ``ymin`` and ``xmin`` are taken in the order found. Open blocks are
kept packed at the start of ``u_block_table``. The block step walks them
with pipelined reads, joins the line with every matching block, writes the
remaining blocks back packed from the first record, the joined block after
them, and sends the blocks that close as BLOCK descriptors. At a PAGE item
all lines and blocks close and the trailer is sent last.

Merge loop
----------

Every text box spends exactly four cycles in the loop. The signals
``loop_read`` and ``loop_write`` of ``seg_merger`` are asserted in its first
and its last cycle, so ``loop_write`` follows each ``loop_read`` by exactly
three cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Cycle
     - Signal
     - Action
   * - Compare
     - ``loop_read``
     - The box is compared with all registers and the matches are held. When
       the box ahead is in Write, the registers that it matched or writes are
       masked, and the record that it writes is compared instead by the
       forwarding comparator. The box is joined with its table union, and the
       next box is loaded into the search stage.
   * - Union 1
     -
     - The matching registers are united in groups of four. The destination
       is chosen: the lowest matching register, otherwise a free register,
       otherwise the victim. The victim's cell word is read. When the box
       leaves no work behind, the next box starts its search.
   * - Union 2
     -
     - The groups are united. A new line takes its slot. A box that takes
       the spare slot reads the free list for the next one.
   * - Write
     - ``loop_write``
     - The union record goes into the destination register, and its write
       through to the ``u_line_table`` slot is issued. The other matching
       registers are released.

A box in Compare therefore sees the lines exactly as the box ahead leaves
them, and two boxes of one word that arrive in consecutive cycles join into
one line. The next box can be in Compare in the Write cycle of the box ahead,
so a box that needs no search and leaves no work behind takes 3 cycles. A box
with a table line cannot be compared in that cycle, because its first line
record returns after that Write.

The limit of 5 cycles from a line-record read to the merged record's write
applies to the loop, which reads the registers in Compare and writes three
cycles later. A table line is read by the search before its box enters the
loop, and the time from that read to the Write grows with the length of the
walk. A search reads line records only while no box is in the loop, and a
joined line leaves the grid in the cycle after its record arrives, so no
other box can see it before its box writes the merged record.

A box that would open a new line when every slot is in use (the never-used
slots gone and no spare) is dropped. It matched no register and no table
line, so its table union is empty. It passes the loop in the same four
cycles, writes nothing to ``u_line_table`` and leaves its destination
register invalid. When every register is valid its destination is the
victim, which is moved to the table as for any other box, so that line stays
open and one register is left empty. A dropped box always leaves work behind
(one cycle in which no box is compared), so it forwards nothing.

The control state is one-hot. Every select and decision that a wide group of
registers uses (register writes, the close choice, the table-line join, the
candidate updates and the block-walk emit) is registered a cycle before it is
used, so no state decode fans out in the cycle that uses it.

Memory ports
------------

``u_line_table`` and ``u_box_grid`` are single-port macros. Each is given at
most one request a cycle, by the sources below. A request reaches the macro
a cycle after it is issued, and read data returns three cycles after the
issue.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Owner
     - ``u_line_table``
     - ``u_box_grid``
   * - Search stage
     - Head read as the walk takes a cell, next-line read in the cycle the
       link arrives, predecessor link write in the cycle after the joining
       record arrives, slot free in the cycle after that
     - Window reads one a cycle from the first cycle of the search, cell
       write back after the cell's last line
   * - Merge loop
     - Free list read in Union 2 when the box takes the spare slot, write
       through in Write
     - Victim's cell read in Union 1
   * - Work behind
     - Victim's link write in the cycle after Write, one link write a freed
       slot
     - Victim's cell write in the cycle after Write
   * - LINE and PAGE
     - Line reads of the close walk, predecessor link write and slot free
       of a closing table line, slot free of a closing register
     - Window reads of the close walk, cell write of a closing table line
   * - After reset and BIST
     -
     - Clear of all 512 words

The sources never meet. The search of a box starts in Union 1 of the box
ahead at the earliest, or after that box's work, so its first grid word and
its first line record return after the Write of the box ahead, and the loop
writes while no line read of the search is issued. A box enters the loop
only when its walk has no access left, and work and LINE or PAGE items run
with no box in either stage. Within the walk the next read, the join's link
write and a slot free fall in different cycles. The victim's cell is read in
Union 1 of a box that evicts, and the free list in Union 2 of a box that
takes the spare slot. Both boxes leave work behind, so no search runs in
those cycles. The RTL asserts one request for each macro a cycle in
simulation, and each SRAM wrapper asserts that no functional request meets a
BIST access.

Rate and limits
---------------

The merger's ``perf_busy`` output counts the cycles in which a text box has
entered the merger but is not yet merged, and ``MERGE_BUSY`` and
``TEXT_BOXES`` give ``merge_cycles_per_box = MERGE_BUSY / TEXT_BOXES``. On
the dense-page workload the merger must sustain one text box every 8 cycles
with N = 4, every 6 with N = 8 and every 5 with N = 12.

The dense-page workload is a page of dense text whose glyphs have the heights
of a real font, sent with its beats back to back (one line every 320 pixel
clocks). Its text rows fill the whole 5,120-pixel line with glyphs 12 to 24
pixels wide, 4 to 6 pixels apart within a word and 14 to 24 pixels between
words, standing on a common baseline. The x-height is 28 pixels, baselines
are 56 lines apart, and the page is a full page of 6,600 lines (117 rows).
The tops of a row differ, because round
letters overshoot the x-height and ``t``, ascenders and capitals rise above
it:

.. list-table::
   :header-rows: 1

   * - Top of the glyph
     - Share of the glyphs
   * - at the x-height
     - 45%
   * - one pixel higher
     - 35%
   * - 7 pixels higher
     - 5%
   * - 14 pixels higher
     - 15%

The labeler closes the glyphs of a row in the order of their labels, which
follows the order of their tops and not their x position, so the merger
sees each row as several sweeps from left to right. Case ``workload`` is
this page, with its first baseline on line 44, and the bench's workload run
sends it and reports the figure. The figure rises over the first 20 to 30
rows of a page and then settles, so a page of a few rows understates it.
The box store absorbs
a slower rate on short stretches of text, but on a long one it fills and
stalls the classifier and then the labeler, and beats are dropped as an
overrun once the pixel FIFO is full.

Cycles beyond the 3 of the loop come from the search, which overlaps the
loop of the box ahead by three cycles, and from the work that a box leaves
behind. When boxes arrive more slowly than the merger takes them, each box
also counts its own passage through the stage and the loop. On the
dense-page workload this version measures 6.98 cycles a text box with N = 4,
6.34 with N = 8 and 5.72 with N = 12 (merge_05), so the settings of 8 and
12 miss their rates.

.. list-table::
   :header-rows: 1

   * - Page
     - N = 4
     - N = 8
     - N = 12
     - Run
   * - dense-page workload
     - 6.98
     - 6.34
     - 5.72
     - merge_05

The merger's tables limit it further. The outcome of each limit at the pins
is given in *Orontes-SEG interface*, section Limits.

* At most 512 lines can be open, one for each line table slot. A box that
  would open another line is dropped.
* At most 256 blocks can be open, one for each ``u_block_table`` record.

Descriptor output
=================

``seg_out`` holds 16 descriptors in a flop FIFO and turns each descriptor or
trailer into four words. The words are launched by registers on the internal
divided clock ``out_clk_div``, one word a period. The serializer takes an
entry by toggling a pop request, which the ``clk`` side follows one edge
later, and it waits while the two toggles differ. The transfer therefore
works in either phase of the divider and in test mode. ``out_stop`` is
synchronized in two stages on ``clk``, and while it is seen high no new word
starts, also between the words of one descriptor. The synchronizer delay and
the words already launched stay within the four words that the host must
accept after raising ``out_stop``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - SDC clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - port ``clk``
     - 8.333 ns
     - core clock
   * - ``pix_clk``
     - port ``pix_clk``
     - 20 ns
     - asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - port ``jtag_tck``
     - 50 ns
     - asynchronous to both
   * - ``out_clk_div``
     - generated at the output of the test clock mux after the divider
     - 16.666 ns
     - clocks the output registers of ``seg_out``
   * - ``out_clk``
     - generated on output port ``out_clk``
     - 16.666 ns
     - forwarded clock, rises 1.5 ``clk`` periods after the output data
       changes

A toggle register on the rising edge of ``clk`` divides it by two. Its output
passes the test clock mux, which selects ``clk`` in test mode, and becomes
``out_clk_div``. The forwarding register takes the inverted divider on the
falling edge of ``clk``, so ``out_clk`` rises 1.5 ``clk`` periods (12.5 ns)
after each rising edge of ``out_clk_div``, whatever the phase after reset.
Data launched at time 0 then meets a rising ``out_clk`` at 12.5 ns and
changes again at 16.667 ns.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each of the ``clk`` and ``pix_clk`` domains, both in
``seg_clock_reset``. It resets all ``clk`` and ``pix_clk`` registers,
including the SPI registers, the output unit, the divider and the BIST
controller. In test mode the synchronizers are bypassed and the reset comes
straight from ``rst_n``. ``jtag_trst_n`` resets the TAP, the instruction
register, the boundary update stages and the ``tck`` side of the BIST
handshake. The Test-Logic-Reset state resets the TAP and the instruction
register and withdraws a BIST request, but the boundary update stages keep
their values. In both cases IDCODE is selected, so the pads follow the core
again. What each reset does at the ports, and its
minimum length, are given in *Orontes-SEG interface*, section Resets.

Clock domain crossings:

* the pixel FIFO, with Gray pointers through ``seg_sync`` in two stages,
* the SPI inputs and ``out_stop``, each synchronized in two stages on ``clk``,
* the BIST request and acknowledge between ``tck`` and ``clk``, a four-phase
  handshake of two levels, each through a synchronizer. ``seg_mbist``
  latches the inject settings when it takes the request, and the result is
  held stable while the acknowledge is high,
* the reset synchronizers.

Registers that are written one entry or one group at a time are clocked
through a gate each, 145 gates in all. They load only in the cycle they are
written, so they need no enable multiplexer, which the kit's flops would
otherwise take. Every gate is a ``seg_clock_gate``, which synthesis maps onto
the kit's ``sg13g2_slgcp_1``. Its enable is the write strobe of the entry or
group, and its test enable is ``scan_en``. The gated registers carry no
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 54 10 18

   * - Unit
     - Registers
     - Gates
     - Clock
   * - ``seg_pixel_in``
     - pixel FIFO entries
     - 64
     - ``pix_clk``
   * - ``seg_core``
     - run FIFO and link FIFO entries
     - 32 + 4
     - ``clk``
   * - ``seg_labeler``
     - intake register, input queue slots, output queue entries
     - 1 + 4 + 4
     - ``clk``
   * - ``seg_classifier``
     - threshold copies, stage registers
     - 1 + 1
     - ``clk``
   * - ``seg_merger``
     - side queue slots, box constants, the box and table union taken in
       Compare, the two union stages, one row per comparator register, cell
       queue entries, output FIFO entries
     - 4 + 1 + 1 + 2 + 4 + 4 + 2
     - ``clk``
   * - ``seg_out``
     - descriptor FIFO entries
     - 16
     - ``clk``

Test structure
==============

Scan uses four chains, shifted at 25 MHz. With ``test_mode`` at 1 the chains
take ``pix_data[3:0]`` as scan inputs and drive ``out_data[3:0]`` as scan
outputs, and ``scan_en`` selects shift. The tester drives ``clk`` and
``pix_clk`` in phase, and a chain that passes from the flops of one clock to
those of the other has a lockup latch there. Clock gates are forced on by their
test enable. The TAP, the boundary register, the ``out_clk`` divider and the
synchronizer stages are not on the chains. The flow swaps and stitches the
flops by location. Timing is signed off in the modes ``func``, ``scan_shift``
and ``scan_capture``.

``seg_mbist`` runs March C- on all 11 macros at once through their BIST ports
on ``clk``:

    {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {up r0}

That is 10 operations a word, or 5,120 for the 512-word macros, about 43 us.
Two-port macros are written through port A and read through port B, and the
256-word block table sits out the upper half of the address range. The kit
forbids any access in the cycle before and after ``BIST_EN`` changes, so BIST
is granted only with the pipeline idle and held. After a request the core
finishes the page in progress and holds its intake. All ``MEN`` pins are low
for a cycle, ``BIST_EN`` rises, the march runs, all ``MEN`` pins are low for a
cycle again, and ``BIST_EN`` falls. Intake then restarts with the discard
rule, and it discards without a break from the held intake to the discard,
so no beat is taken at the hand-back. ``READY`` falls with the request,
while the page in progress drains, and rises at the hand-back. A TAP reset withdraws the request, and the march stops at the end of
the current address step, never inside an access. A request still pending
from before ``rst_n`` is answered at once with ``done`` 0 and no test.

Floorplan
=========

The die is 3.18 mm wide and 3.09 mm high, sized as described below. The pad
ring of 80 um by 180 um pads and 180 um corner cells sits inside the seal
ring. A side of 24 pads is 24 x 80 um = 1.92 mm long, against
3.09 - 2 x 0.18 = 2.73 mm between the corner cells before the seal ring is
taken off. The core box is 2.47 mm wide and 2.38 mm high, which leaves
0.355 mm on each side for the seal ring, the 180 um pad row, the core ring
and their clearances.

The north-east corner of the core box, about 0.65 mm square, is held for the
next version's analog front end. It contains no cells, no signal wires and no
core grid, so the core is an L. The pad slots beside it, on the north and the
east side, hold only I/O fillers. The die and the corner are sized from the
measured cell and macro area, so that cells and macros fill 52% of the L.

The first synthesis and placement measured 1.55 mm2 of standard cells, 2.6 times
the 0.60 mm2 planned, so the sizing rule above was applied at the first
placement (a 3,060 um die), again at RTL freeze (a 3,180 um square die for
1.832 mm2 of cells after the clock tree and repair) and once more when the
clock gates came back after the freeze. With the gates the cells after the
clock tree and repair take 1.750 mm2 and the macros 1.113 mm2, so the L must
hold (1.750 + 1.113) / 0.52 = 5.51 mm2. The core keeps its width and loses
24 rows (90.72 um) of height. The die is 3,180 x 3,089.28 um and the core box
2,469.60 x 2,377.62 um (from 355.2, 355.32 to 2,824.80, 2,732.94 um), with the
held corner at 649.92 x 650.16 um from 2,174.88, 2,082.78 um. The L has
2,469.60 x 2,377.62 - 649.92 x 650.16 = 5.872 - 0.423 = 5.449 mm2, of which
cells and macros fill 52.5%.

The west arm holds the pixel interface, the extractor, the labeler and its
seven macros. The south arm holds the merger, its four macros and the output
unit. The classifier sits at the inside corner, and the link between the arms
is a registered FIFO, so the distance costs only latency.

Macros block Metal1 to Metal4, and only Metal5, which runs east and west,
crosses them. A wire between logic on the two sides of a macro row therefore
runs round the row's end. Every pin edge faces open logic of its own unit, and
no two pin edges face each other across a narrow channel, because the logic in
such a channel reaches the rest of its arm only round the macros' ends. The macros
are placed as follows (positions from the core origin):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Row
     - Macros, west to east
     - Pin edge and back
   * - North row, 60 um below the core edge
     - ``u_comp_hi``, ``u_comp_lo``, ``u_equiv``
     - pins face south into the labeler, backs to the north pads
   * - Run-buffer row, 801 um up
     - ``u_run_start0``, ``u_run_label0``, ``u_run_start1``, ``u_run_label1``
     - pins face north into the labeler, the back faces the merger
   * - Under the held corner, clear of the ring
     - ``u_block_table``
     - pins face south into the merger, back to the corner
   * - South row, 60 um above the core edge
     - ``u_line_table``, ``u_box_store``, ``u_box_grid``
     - pins face north into the merger, backs to the south pads

The labeler therefore lies between its tables and its run buffers, and the
merger between its tables and the back of the run-buffer row. Both reach the
classifier at the inside corner through the open east part of the south arm.
Strips of 60 um are left along the west, north and south core edges. They
carry the pad wires and hold the cells that belong beside the pads, such as
the boundary cells and the TDO registers. The north row starts at the west
core edge, so the west strip ends below ``u_comp_hi``, whose back faces the
pads of ``pix_data[15:13]``. The lower pixel inputs reach the
pixel interface through the west strip, and the output bus leaves through the
south strip and the 404 um gap between ``u_line_table`` and ``u_box_store``.
Macros in one row stand 20 um apart. Every pin edge has at least 40 um of
open core in front of it, and two pin edges that face each other are at least
300 um apart.

Signals use Metal1 to Metal5. The core grid uses TopMetal1 and TopMetal2 over
the whole L, with a ring that follows the outline of the L, fed from the six
VDD and six VSS core pads. The supply pins of each macro run upright on
Metal4, so the macro grid crosses them at right angles with horizontal
TopMetal2 straps and small via stacks at the crossings. A TopMetal1 strap laid
along a pin would leave a Metal5 bar the length of the pin and close every
Metal5 track over the macro. TopMetal2 lines keep 5 um apart where one is
wider than 5 um and they run side by side for more than 50 um, in straps and
rings alike.

Decap cells make up at least 8% of the standard-cell area. Spare cells
(inverters, NAND2, NOR2, multiplexers and reset flops) make up 2% of the
instances, with a spare within 150 um of each flop. They are placed after
global placement and serve the metal-only ECO that changes the reset value of
one register (see Metal-only ECO).

Metal-only ECO
==============

One change is prepared for a revision that keeps every base layer of the
frozen chip: ``NOISE_MAX`` (SPI address 0x05) resets to 3 instead of 2, so
that specks up to 3 x 3 pixels are dropped as noise without a write after
reset. Only bit 0 of the field changes, from 0 to 1. The Register map in the
interface document gives the frozen chip's value of 2.

Every flip-flop of the kit resets to 0, so a register bit that resets to 1
stores its inverted value, with an inverter ahead of D and one after Q. The
ECO builds this around the flop of bit 0
(``u_core.u_spi_regs.thresholds[102]``) from two unused spares of a nearby
group, since a change of master would change the base layers. The spare
inverter, or a NAND2 or NOR2 with both inputs joined, can serve as either
inverter, and the pair with the least new wire is taken:

* the D inverter goes between the next-state logic and D,
* the Q inverter drives the functional loads of the bit, which keeps its net
  name,
* the scan input of the next flop stays on Q, so the chain shifts as before.
  The flop then holds the bit inverted, which the test patterns must take
  into account.

A change from 1 to 0 is made in the same way, or by taking the inverters that
synthesis placed out of the path. Every flop has a spare group within
150 um (see Floorplan), and each group holds three cells that can serve as
inverters, so the spares need no other cell for this ECO.

No cell is added, removed, moved or resized, and the filler cells stay. The
changed nets and the ties that the two spares leave are routed again, and
the metal fill is placed again. A rerouted net that
breaks the antenna rule cannot take a diode, so it stops the ECO. The ECO is
signed off against the frozen chip with the base layers frozen, and the
layers below Metal1 of its GDS must be identical to those of the frozen GDS.

Sizes and margins
=================

Area
----

The macro sizes are taken from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 12 12 22

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
     - Instances
   * - 1P 512x32
     - 416.64 x 191.34
     - 79,720
     - 3
     - 239,160
     - ``u_run_start0/1``, ``u_box_grid``
   * - 1P 512x16
     - 236.80 x 191.34
     - 45,309
     - 2
     - 90,619
     - ``u_run_label0/1``
   * - 2P 512x32
     - 685.49 x 219.77
     - 150,650
     - 2
     - 301,300
     - ``u_comp_lo``, ``u_comp_hi``
   * - 2P 512x16
     - 402.61 x 219.77
     - 88,482
     - 1
     - 88,482
     - ``u_equiv``
   * - 1P 512x64
     - 784.48 x 191.34
     - 150,102
     - 2
     - 300,205
     - ``u_box_store``, ``u_line_table``
   * - 1P 256x64
     - 784.48 x 118.78
     - 93,181
     - 1
     - 93,181
     - ``u_block_table``
   * - Total
     -
     -
     - 11
     - 1,112,946
     -

The macros come to about 1.113 mm2, of which 0.640 mm2 stand in the west arm
and 0.473 mm2 in the south arm. The plan's L of 1.93^2 - 0.65^2 = 3.30 mm2 left
0.52 x 3.30 - 1.113 = 0.60 mm2 for standard cells, or about 18.9 um2 a cell at
32,000 placed cells. With its clock gates the design came to 1.750 mm2 of
cells after the clock tree and repair (93,451 cells), so the L was enlarged
to 5.449 mm2 (see Floorplan). Utilization counts the logic cells and the
macros. Decap of at least 8% of the cell area (0.140 mm2) comes on top and
takes the L to about 55%.
The spares are 2.5% of the instances at placement (about 2,500), so that they
remain 2% after repair and the tree.

Cell count
----------

The size was planned at 32,000 placed cells, estimated by unit. The RTL
measures about 2.6 times that, and the plan is corrected here from the
measured units. The difference lies in state that the plan expected to be
small: every register bit is a reset flop in this kit (49 um2, 64 um2 with
scan), and a register that is not clock-gated needs an enable multiplexer,
so a stored bit costs two to three cells. ``MERGE_COMPARATORS`` stays at 4,
the setting nearest the old plan.

The measured cells come from a hierarchical synthesis of the RTL with the
flow's settings and ABC's buffers removed (run units_01, made by
``make unit-cells``). Flat synthesis, which the layout uses, merges logic
across the units and maps about 15% fewer cells.

.. list-table::
   :header-rows: 1
   :widths: 24 11 13 9 43

   * - Unit
     - Plan
     - Measured
     - Flops
     - Main cause
   * - Pixel interface and run extractor
     - 2,500
     - 7,330
     - 1,835
     - the 64-entry pixel FIFO in flops, and a 16-pixel decode into two runs
       a cycle
   * - Run buffers and labeler
     - 6,000
     - 36,871
     - 6,436
     - the 32-entry run FIFO and the 1,536 label-state flops, the forwarding
       of in-flight updates by label in both tables, and the black-count and
       box adders
   * - Classifier and link FIFO
     - 3,500
     - 5,633
     - 1,325
     - the threshold copies, the 27-bit area and density product and the
       link FIFO between the arms
   * - Merger, 4 comparators
     - 10,000 (8 comparators)
     - 25,043
     - 4,327
     - the per-column bounds of the 16 grid columns, the side queue, the
       search queue and the output FIFO, all in flops
   * - Descriptor output
     - 1,000
     - 4,022
     - 1,123
     - the 16-entry descriptor FIFO in flops
   * - SPI registers
     - 2,000
     - 1,715
     - 309
     - as planned
   * - TAP, boundary register and BIST
     - 3,000
     - 1,205
     - 217
     - as planned
   * - Core glue, clocks and resets
     -
     - 139
     - 10
     -
   * - Total of the units
     - 28,000
     - 81,958
     - 15,582
     -

Layout adds to the flat netlist. In route_08 the flat synthesis gave 69,421
logic cells (sign-off's size count), placement took the design to 86,265
cells with about 9,700 fanout buffers, 3,680 spare cells and the ties, and
the clock tree and repair took it to 92,567 cells (1.735 mm2). The plan's
4,000 cells for the tree, repair and spares are therefore about 23,000.

The corrected plan is about 82,000 cells at synthesis by unit as above,
87,000 placed and 93,000 after the clock tree, which sets the die (see
Floorplan).

Timing budgets
--------------

The budgets hold at the slow corner (1.08 V, 125 C) with 0.25 ns setup
uncertainty, 50 ps hold uncertainty and 5% OCV derate.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Path
     - Budget
   * - SRAM read data to its read register
     - The macros give read data 6.4 to 6.7 ns after the clock.
       8.333 - 0.25 - 1.05 x 6.7 = 1.05 ns is left for the wire and the
       setup of the read register, so each read is registered at the pin
       edge of its macro with no logic in between.
   * - Merge loop
     - Compare, two union stages and the write take one cycle each (see
       Merge loop).
   * - Pixel input
     - Input delay 9 ns maximum and 2 ns minimum on ``pix_clk``. The pad and
       the input register have 20 - 9 = 11 ns, and the 2 ns minimum covers
       their hold.
   * - Output bus
     - Output delay 7.5 ns on ``out_clk``. The data changes 12.5 ns before
       ``out_clk`` rises, which leaves 12.5 - 7.5 = 5 ns of setup margin, and
       again 16.667 - 12.5 = 4.2 ns after it, which is the hold margin. Data
       and clock leave through the same register and pad type, so their
       delays cancel and only the skew between the pads counts against the
       margins.
   * - JTAG
     - ``jtag_tdi`` and ``jtag_tms`` have 40% of TCK, 20 ns. ``jtag_tdo``
       changes on the falling edge at 25 ns and must be valid 20 ns before
       the next rising edge, which is a window of 50 - 25 - 20 = 5 ns. The
       TCK pad (0.7 ns), the register (0.5 ns) and the tri-state pad into
       2 pF (2.9 ns) use 4.1 ns, and the 0.25 ns uncertainty leaves about
       0.6 ns. A balanced TCK tree inserts 1.0 to 1.3 ns, so the TDO register
       is clocked from its own unbalanced branch straight off the TCK pad.
   * - Scan
     - 40 ns shift period.

Boards load each output with 5 pF and ``jtag_tdo`` with 2 pF. Into 5 pF the
16 mA pad takes 3.4 ns at the slow corner, which would leave no margin in the
TDO window. The Liberty ``max_capacitance`` of the 16 mA pad is
2.1 pF, while its delay tables reach 15 pF, so the outside pins of the output
pads are listed as macro pins held to the range of their tables.

IR drop
-------

Static IR drop must stay within 2% per rail at 1.25 times the power of the
dense-page workload, which is 24 mV of the 1.2 V supply. Static drop scales
with current, so at the power of the workload itself the limit is
2% / 1.25 = 1.6%, or 19 mV. The chip is signed off flat as one level, so the
whole budget belongs to it and none is shared with a parent level.
