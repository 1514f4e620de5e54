=========================
Orontes-SEG design review
=========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets (rows R1 to R11).
A second reading of the plan found five more cases (rows S1 to S5), and the
first routed layout one more (row S6). The core made shorter for the clock
gates was read the same way before its layout run (rows S7 to S9). The merge
engine of merge_02 was read the same way, against the requirements and its
section of the specification alone, and each case was then tried on the RTL
(rows M1 to M12). Each fix is part of the design as now specified. The last
column names the testbench run (``+test=NAME``), the unit bench page or the
check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Candidate lines came from the single-port line table, 8 reads and a
       write per box against a budget of 6 cycles. A box also read its
       candidates before the previous box's merge was written, so the "t"
       and "h" of one word opened two lines.
     - high
     - Open lines held in ``MERGE_COMPARATORS`` registers with a comparator
       each. The merged record goes to its register and through to the
       table.
     - ``workload`` (at most 8 cycles a box at 4 comparators), ``merge_search``
   * - R2
     - The component read-modify-write spanned 3 edges with no forwarding.
       The two runs of an "o" on one line read the same record and the
       second write lost the first run. After a U merge the next run saw the
       old root, and a read could meet a write to its address at one edge.
     - high
     - In-flight writes forwarded by label in the component and equivalence
       tables. A read that meets a write at the same edge is not issued. A
       k-label merge takes k cycles.
     - ``labels``
   * - R3
     - A closure mark of line parity cannot tell line y+1 from y-1, so a
       stroke still open was closed and its glyph cut in two. A separate
       closure pass over 250 labels a line overran the FIFOs on text.
     - high
     - Closure decided at each line end from the labels seen on the previous
       and the current line, held in flop vectors (see S1).
     - ``labels``, ``workload``
   * - R4
     - The line record needed 73 bits in a 64-bit table, and no record width
       was fixed.
     - medium
     - Bit maps of all records fixed in the specification. The line record
       keeps ``xmax`` as its right edge and fits 64 bits.
     - widths checked at elaboration in each run
   * - R5
     - An overrun dropped the rest of a line with its ``pix_eol``. A dither
       tail from x = 4,400 joined two lines into one of 636 beats, and y was
       one short for the rest of the page.
     - high
     - Line and page ends counted on the ``pix_clk`` side and written as a
       mark into a reserved FIFO entry. The damaged area leaves as a TAG
       descriptor.
     - ``overrun``
   * - R6
     - MBIST_RUN had no handshake with the pipeline. A page streaming during
       the BIST corrupted the tables, ``jtag_trst_n`` dropped ``BIST_EN`` in
       mid-access, and ``rst_n`` during the BIST left stale tables.
     - high
     - BIST granted only with the pipeline idle and held, with ``MEN`` low a
       cycle each side of ``BIST_EN``. A TAP reset withdraws the request and
       the march stops at an operation boundary. Label state in flops needs
       no table clear.
     - ``mbist``, ``reset_jtag``, ``reset_core``
   * - R7
     - After ``rst_n`` in mid-page, intake restarted at any beat. Released at
       beat 100 of line 1,000, the tail of that line became line 0.
     - medium
     - Beats discarded up to and including the next ``pix_eop``, reported by
       ``PARTIAL_PAGE``.
     - ``reset_core``, ``reset_min``
   * - R8
     - A 13-bit y wraps at 8,192 on a legal page of 8,400 lines, so a footer
       opened at y = 8,150 closed at y = 58.
     - medium
     - y of 14 bits in all records and streams.
     - ``limits``
   * - R9
     - The TDO window is 5 ns and the pads and register leave about 0.6 ns.
       A balanced TCK tree inserts 1.0 to 1.3 ns and misses it.
     - medium
     - TDO register clocked from its own unbalanced branch off the TCK pad,
       tri-state TDO pad beside it. The sign-off run on route_03 read
       -1.30 ns on ``jtag_tdo`` at the slow corner, because the two pads
       alone take 4.4 ns of the 4.75 ns window. signoff_05 reads +0.026 ns
       there, the chip's worst setup path, which closes the finding with
       little margin.
     - ``jtag``, sign-off timing of ``jtag_tdo`` (signoff_05)
   * - R10
     - The 16 mA pad's Liberty capacitance limit of 2.1 pF is below the
       5 pF board load, so 21 outputs fail the electrical check.
     - medium
     - Board load kept at 5 pF. The outside pins of the output pads are
       listed as macro pins, held to their tables' range of 1 to 15 pF.
     - sign-off electrical check
   * - R11
     - TopMetal1 straps laid along the upright Metal4 supply pins of the
       macros leave Metal5 bars that close every Metal5 track over them.
     - medium
     - Macro grid of horizontal TopMetal2 straps across the pins with small
       via stacks.
     - CI floorplan check of free Metal5 tracks (94 to 97% free), global
       route of route_03 (no overflow)
   * - S1
     - A second table access per run for the closure check held the labeler
       to half rate, so halftone lines of 450 runs lost pixels.
     - high
     - Closure by two 512-bit flop vectors at the line end, one run a cycle.
     - ``labels`` (back-to-back 450- and 512-run lines, no overrun)
   * - S2
     - A 16-entry pixel FIFO overflowed on a 1,280-pixel strip of 150 lpi
       halftone, 320 runs in 80 beats.
     - high
     - Pixel FIFO of 64 entries.
     - ``overrun`` (that strip, no TAG expected)
   * - S3
     - Nothing marked a page start, so the first page after power-on was
       always discarded.
     - medium
     - ``CTRL.PAGE_SYNC`` ends the discard.
     - ``page_sync`` (reset, ``PAGE_SYNC``, first page segmented)
   * - S4
     - A 22-bit black count saturated on a large dark picture (4,800 x 6,000
       pixels at 60%), so its density fell under the threshold and it was
       not classed halftone.
     - medium
     - Black count of 27 bits, the top 5 bits in ``u_equiv``.
     - ``limits`` with ``+long`` (``make bench-long``, run by ``make
       signoff``), which sends the ``dense_count`` page of 288,000 beats and
       compares its descriptors with the model; the bench's own ``limits``
       run leaves it out to stay within its time budget
   * - S5
     - A match in a comparator register stopped the search of neighbouring
       cells, so the result depended on register replacement and on
       ``MERGE_COMPARATORS``.
     - medium
     - Table lines of neighbouring cells are always searched, even after a
       register match.
     - ``merge_search`` (more open lines than registers, against the model)
   * - S6
     - Macro pairs stood in rows whose pin edges faced one channel. The
       channel was closed by macros above and below, so its logic reached the
       rest of the arm only round the rows' ends. About 112 nets of 300 to
       500 um half-perimeter were routed 2 to 2.5 mm, and setup read -13 ns
       after routing (route_03).
     - high
     - Macros along the core edges and under the held corner, with one row
       of run buffers whose back faces the merger. Every pin edge faces open
       logic, and no two pin edges face each other.
     - CI floorplan check (fails on two facing pin edges), global route and
       routed timing of route_04
   * - S7
     - The kit's seal-ring script lays its width along y. On a die of
       3,180 x 3,089.28 um the seal ring came out 3,089.28 wide and 3,180
       high, so the finishing step stops on a seal ring that differs from
       the die. A square die had hidden it.
     - high
     - The Makefile passes the die's height as the seal ring's width.
     - finishing step of ``make gds`` (compares the seal ring with the die)
   * - S8
     - The west pads are spread up to the die height less the pad ring's
       depth, and the south pads up to the die width less it, while the tool
       ends the I/O row on a whole micron. On
       3,089.28 um the last west pad ends exactly at the row's end. At a die
       height of 3,115.74 um it would end 1 um past the row, in the corner
       cell, and the floorplan stops there (PAD-0119, grid_02).
     - low
     - The west and south spans end on the row's last whole micron. At
       3,115.74 um the last west pad then ends at 2,795 um, the row's end.
       The floorplan check fails on a pad, filler or corner cell off its
       row's micron grid or overlapping another.
     - CI floorplan check; floorplan runs of grid_02 at 3,089.28 and
       3,115.74 um
   * - S9
     - On the shorter core the inner VSS line of the ring beside the held
       corner starts 2 um short of the west ring, where a pad's strap now
       lands, so it joins the ring at its east end only. The VDD inner line
       joins at one end on both floorplans.
     - low
     - Where ``pdngen`` stops a line of the inner pair short of its ring at a
       pad strap of the same net, ``corner_rails.tcl`` carries the line on
       over the ring at the strap's height. Both lines now join the ring at
       both ends, VSS at the west ring and VDD at the east VDD ring, which
       takes route_08's worst VDD drop from 8.10 to 7.83 mV.
     - grid of the floorplan run and check runs ir08 and ir09 (grid_02);
       sign-off's ``grid`` check passes with or without the fix
   * - M1
     - A text box behind a LINE or PAGE item was merged before it. With 512
       lines open and a LINE item that closes one, the box behind it would
       then find no slot and be dropped.
     - high
     - None in the RTL, which takes no later box into the search stage while
       the item waits at the head of the side queue and compares none until
       the item is done. The specification now says so.
     - unit bench page ``line_after_full`` (passed before and after)
   * - M2
     - A LINE item could start while the last box's eviction was pending, so
       the close would miss the victim and it would close late.
     - high
     - None in the RTL, where LINE and PAGE items wait for the work that a
       box leaves behind. The specification now says so.
     - ``evict_then_close``, and an assertion in the unit bench that no
       LINE or PAGE item starts with a box or its work in the merger
   * - M3
     - The port use of the single-port ``u_line_table`` was not given, so a
       search's line read could meet the loop's write through.
     - high
     - None in the RTL: a search's first line read follows the Write of the
       box ahead, because a grid word returns three cycles after its read.
       The specification gives the owners of each port. The RTL asserts one
       request a cycle for each merger macro, and each SRAM wrapper that no
       functional request meets the BIST.
     - assertions on every unit bench page and in every ``make bench`` run
   * - M4
     - The last table line joined by a search would miss the box's Compare.
     - high
     - None in the RTL, where the join is registered in the cycle the record
       arrives and taken in the next, and the search ends after it. The
       specification now says so.
     - ``last_table_line``
   * - M5
     - The victim's cell read could return the word from before the
       search's write back of the same cell, and list a line twice.
     - high
     - None in the RTL: the write back is issued in the last cycle of the
       search at the latest and the victim's read in Union 1, and the macro
       keeps their order. The specification now says so.
     - ``victim_cell``
   * - M6
     - The 9-bit height of a line record and the 6-bit count of a grid cell
       made the output depend on ``MERGE_COMPARATORS``: a line 660 rows tall
       came back short from the table, and a cell of 68 lines lost them, at
       4 comparators only.
     - high
     - The line record keeps ``ymax`` in 14 bits and a link valid bit in
       place of the box count, which no output shows, and a chain ends on an
       invalid link. The interface's two limits are gone.
     - ``tall_line``, ``crowded_cell`` (failed at 4 comparators before)
   * - M7
     - What a dropped box does in the loop was not given.
     - medium
     - None in the RTL, where a dropped box writes nothing, evicts the
       victim when every register is valid and always leaves work behind, so
       no box is compared in its Write. The specification now says so.
     - ``drop_full``, against the model with the 512-line drop
   * - M8
     - Nothing said that a page end empties the spare slot and the free list,
       so a stale spare could be given to a second line.
     - medium
     - None in the RTL, which empties both after the trailer. The
       specification now says so.
     - ``spare_first`` and ``spare_second``
   * - M9
     - The rates at 8 and 12 comparators miss the specification's 6 and 5.
     - medium
     - None for the rates at 8 and 12. The spare is now refilled inside
       the loop and the box store reads ahead of writes (merge_05), and
       freeing slots beside the next search would need a second control
       sequence. The rates are measured in merge_05.
     - ``workload`` at 8 and 12 comparators in copies of the RTL
   * - M10
     - A burst of glyphs followed by rules filled the side queue and stalled
       the classifier until the glyphs were merged.
     - medium
     - Rule, halftone and TAG items leave without waiting for the text boxes
       ahead of them.
     - ``rule_burst`` (57 to 75 stalled cycles before, none after)
   * - M11
     - The 5-cycle limit was not tied to what ``loop_read`` and
       ``loop_write`` measure, and a table line joined early in a long walk
       is read long before its Write.
     - medium
     - The specification states that the loop meets the limit with three
       cycles, and that table lines are read only while no box is in the
       loop and are out of the grid until their box writes.
     - assertions in the unit bench: exactly three cycles from read to
       write, and table-line reads only with the loop empty
   * - M12
     - The section left unclear which cell lists a line, the close order of
       lines of equal ``ymin`` and ``xmin``, where a joined block is written
       back, when an item counts as merged, when the walk takes a cell and
       when the compare constants are loaded.
     - low
     - Each is now stated in the specification.
     - not covered by a test of its own
