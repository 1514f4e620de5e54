=====================
Orontes-SEG interface
=====================

Orontes-SEG takes a binarized page on a 16-bit pixel bus at the west edge and
returns a list of regions on a 16-bit descriptor bus at the south edge. A host
sets thresholds and reads status over SPI on the north edge, where the core
clock, the reset, the test pins and the IEEE 1149.1 port also sit. This
document gives the behaviour at the pins and registers. The internal design is
described in *Orontes-SEG specification*.

Pins
====

The ring has 72 pads, 54 for signals and 18 for supplies. Slots are numbered
counter-clockwise from the north-west corner: the west side from north to
south, the south side from west to east, the east side from south to north
and the north side from east to west. The east pads all sit south of the
held corner, and the north pads all sit west of it. All other slots beside
the held corner holds an I/O filler. The four corners are ``sg13g2_Corner``
cells.

.. list-table::
   :header-rows: 1
   :widths: 7 15 27 7 44

   * - Slot
     - Pad
     - Cell
     - Dir
     - Function
   * - W1
     - pix_clk
     - sg13g2_IOPadIn
     - in
     - pixel clock, 50 MHz
   * - W2
     - pix_data[15]
     - sg13g2_IOPadIn
     - in
     - pixel bit 15 (x = 16k + 15)
   * - W3
     - pix_data[14]
     - sg13g2_IOPadIn
     - in
     - pixel bit 14 (x = 16k + 14)
   * - W4
     - pix_data[13]
     - sg13g2_IOPadIn
     - in
     - pixel bit 13 (x = 16k + 13)
   * - W5
     - pix_data[12]
     - sg13g2_IOPadIn
     - in
     - pixel bit 12 (x = 16k + 12)
   * - W6
     - pix_data[11]
     - sg13g2_IOPadIn
     - in
     - pixel bit 11 (x = 16k + 11)
   * - W7
     - pix_data[10]
     - sg13g2_IOPadIn
     - in
     - pixel bit 10 (x = 16k + 10)
   * - W8
     - pix_data[9]
     - sg13g2_IOPadIn
     - in
     - pixel bit 9 (x = 16k + 9)
   * - W9
     - pix_data[8]
     - sg13g2_IOPadIn
     - in
     - pixel bit 8 (x = 16k + 8)
   * - W10
     - IOVDD
     - sg13g2_IOPadIOVdd
     - supply
     - I/O supply
   * - W11
     - VDD
     - sg13g2_IOPadVdd
     - supply
     - core supply
   * - W12
     - VSS
     - sg13g2_IOPadVss
     - supply
     - core ground
   * - W13
     - IOVSS
     - sg13g2_IOPadIOVss
     - supply
     - I/O ground
   * - W14
     - pix_data[7]
     - sg13g2_IOPadIn
     - in
     - pixel bit 7 (x = 16k + 7)
   * - W15
     - pix_data[6]
     - sg13g2_IOPadIn
     - in
     - pixel bit 6 (x = 16k + 6)
   * - W16
     - pix_data[5]
     - sg13g2_IOPadIn
     - in
     - pixel bit 5 (x = 16k + 5)
   * - W17
     - pix_data[4]
     - sg13g2_IOPadIn
     - in
     - pixel bit 4 (x = 16k + 4)
   * - W18
     - pix_data[3]
     - sg13g2_IOPadIn
     - in
     - pixel bit 3 (x = 16k + 3), scan input 3 in test mode
   * - W19
     - pix_data[2]
     - sg13g2_IOPadIn
     - in
     - pixel bit 2 (x = 16k + 2), scan input 2 in test mode
   * - W20
     - pix_data[1]
     - sg13g2_IOPadIn
     - in
     - pixel bit 1 (x = 16k + 1), scan input 1 in test mode
   * - W21
     - pix_data[0]
     - sg13g2_IOPadIn
     - in
     - pixel bit 0 (x = 16k + 0), scan input 0 in test mode
   * - W22
     - pix_valid
     - sg13g2_IOPadIn
     - in
     - beat valid
   * - W23
     - pix_eol
     - sg13g2_IOPadIn
     - in
     - last beat of a line
   * - W24
     - pix_eop
     - sg13g2_IOPadIn
     - in
     - last beat of a page (with pix_eol)
   * - S1
     - out_clk
     - sg13g2_IOPadOut16mA
     - out
     - forwarded clock, 60 MHz
   * - S2
     - out_data[15]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 15
   * - S3
     - out_data[14]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 14
   * - S4
     - out_data[13]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 13
   * - S5
     - out_data[12]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 12
   * - S6
     - out_data[11]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 11
   * - S7
     - out_data[10]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 10
   * - S8
     - out_data[9]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 9
   * - S9
     - out_data[8]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 8
   * - S10
     - IOVDD
     - sg13g2_IOPadIOVdd
     - supply
     - I/O supply
   * - S11
     - VDD
     - sg13g2_IOPadVdd
     - supply
     - core supply
   * - S12
     - VSS
     - sg13g2_IOPadVss
     - supply
     - core ground
   * - S13
     - IOVSS
     - sg13g2_IOPadIOVss
     - supply
     - I/O ground
   * - S14
     - out_data[7]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 7
   * - S15
     - out_data[6]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 6
   * - S16
     - out_data[5]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 5
   * - S17
     - out_data[4]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 4
   * - S18
     - out_data[3]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 3, scan output 3 in test mode
   * - S19
     - out_data[2]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 2, scan output 2 in test mode
   * - S20
     - out_data[1]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 1, scan output 1 in test mode
   * - S21
     - out_data[0]
     - sg13g2_IOPadOut16mA
     - out
     - descriptor word bit 0, scan output 0 in test mode
   * - S22
     - out_valid
     - sg13g2_IOPadOut16mA
     - out
     - word valid
   * - S23
     - out_last
     - sg13g2_IOPadOut16mA
     - out
     - last word of a page
   * - S24
     - out_stop
     - sg13g2_IOPadIn
     - in
     - host stop request, asynchronous
   * - E1
     - VDD
     - sg13g2_IOPadVdd
     - supply
     - core supply
   * - E2
     - VSS
     - sg13g2_IOPadVss
     - supply
     - core ground
   * - E3
     - IOVDD
     - sg13g2_IOPadIOVdd
     - supply
     - I/O supply
   * - E4
     - IOVSS
     - sg13g2_IOPadIOVss
     - supply
     - I/O ground
   * - E5
     - VDD
     - sg13g2_IOPadVdd
     - supply
     - core supply
   * - E6
     - VSS
     - sg13g2_IOPadVss
     - supply
     - core ground
   * - E7
     - VDD
     - sg13g2_IOPadVdd
     - supply
     - core supply
   * - E8
     - VSS
     - sg13g2_IOPadVss
     - supply
     - core ground
   * - N1
     - test_mode
     - sg13g2_IOPadIn
     - in
     - scan test mode, static
   * - N2
     - scan_en
     - sg13g2_IOPadIn
     - in
     - scan shift enable
   * - N3
     - jtag_trst_n
     - sg13g2_IOPadIn
     - in
     - test reset, active low, asynchronous
   * - N4
     - jtag_tms
     - sg13g2_IOPadIn
     - in
     - test mode select
   * - N5
     - jtag_tdi
     - sg13g2_IOPadIn
     - in
     - test data in
   * - N6
     - jtag_tdo
     - sg13g2_IOPadTriOut16mA
     - out
     - test data out, enabled in Shift-IR and Shift-DR only
   * - N7
     - jtag_tck
     - sg13g2_IOPadIn
     - in
     - test clock, 20 MHz
   * - N8
     - VDD
     - sg13g2_IOPadVdd
     - supply
     - core supply
   * - N9
     - VSS
     - sg13g2_IOPadVss
     - supply
     - core ground
   * - N10
     - irq
     - sg13g2_IOPadOut16mA
     - out
     - interrupt, active high level
   * - N11
     - spi_miso
     - sg13g2_IOPadOut16mA
     - out
     - SPI data out, 0 while spi_cs_n is high
   * - N12
     - spi_mosi
     - sg13g2_IOPadIn
     - in
     - SPI data in
   * - N13
     - spi_cs_n
     - sg13g2_IOPadIn
     - in
     - SPI chip select, active low
   * - N14
     - spi_sclk
     - sg13g2_IOPadIn
     - in
     - SPI clock
   * - N15
     - rst_n
     - sg13g2_IOPadIn
     - in
     - chip reset, active low, asynchronous
   * - N16
     - clk
     - sg13g2_IOPadIn
     - in
     - core clock, 120 MHz

Core supply comes from six VDD and six VSS pads, I/O supply from three IOVDD
and three IOVSS pads. Outputs are specified into 5 pF, and ``jtag_tdo`` into
2 pF.

Pixel input
===========

A page is sent as lines of beats on ``pix_clk`` (50 MHz). A beat is taken on
a rising edge of ``pix_clk`` with ``pix_valid`` at 1. Beat k of a line holds
the pixels x = 16k to 16k + 15, with pixel x = 16k + i on ``pix_data[i]``, so
bit 0 is the leftmost pixel of the beat. A pixel of 1 is black.

* ``pix_eol`` is 1 on the last beat of each line.
* ``pix_eop`` is 1 on the last beat of a page and must come with ``pix_eol``.
  A beat with ``pix_eop`` is also treated as a line end.
* A line has 1 to 320 beats (up to 5,120 pixels). Lines may have different
  lengths, and a line ends at its last delivered pixel.
* ``pix_valid`` may be 0 in any cycle, within a line or between lines.
* A page may have up to 16,384 lines. Lines are numbered from 0 in each page.

The inputs are sampled by pad registers on the rising edge of ``pix_clk``.
Relative to the rising edge that launches them, they may change at the pins
at the earliest 2 ns after it and must be stable at the latest 9 ns after it,
which is 11 ns before the capturing edge.

The chip accepts one beat per ``pix_clk`` without loss as long as each line
takes at least 320 ``pix_clk`` periods and averages no more runs than the core can label in the 768 core cycles of a
full line, and no more text boxes than the merger can take (see
*Orontes-SEG specification*, sections Rates and Rate and limits). Beats that
the chip cannot take are dropped as described in Overrun. At the end of a
page the chip takes no line of the next page until it has closed the open
lines and blocks, which takes at most 2L\ :sup:`2` + (2B + 529)L + 8B + 163
``clk`` cycles for L open text lines and B open blocks. A sender that must
lose nothing leaves that time plus 50 us between the last beat of a page and
the first beat of the next, which is 9 ms for 512 lines and 256 blocks.

Segmentation
============

Components
----------

Black pixels are grouped into 8-connected components. A run is a maximal
sequence of black pixels within a line. Run r on line y touches run p on line
y-1 when ``r.xs <= p.xe + 1`` and ``p.xs <= r.xe + 1``, and a component is a
set of runs joined by touches. Each component has a box (``xmin``, ``xmax``,
``ymin``, ``ymax``) and a black count of 27 bits, which a page cannot fill. A
component closes at the end of the first line that has none of its runs, or
at the end of the page.

Classification
--------------

Each closed component of width w = ``xmax - xmin + 1``, height
h = ``ymax - ymin + 1``, area w x h and black count c is given the first class
that applies:

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Step
     - Condition
     - Class
   * - 1
     - overflow component (see Limits)
     - halftone
   * - 2
     - w <= ``NOISE_MAX`` and h <= ``NOISE_MAX``
     - noise, dropped
   * - 3
     - w <= ``TEXT_MAX`` and h <= ``TEXT_MAX``
     - text
   * - 4
     - (h <= ``RULE_THICK`` and w >= ``RULE_LEN``) or (w <= ``RULE_THICK`` and
       h >= ``RULE_LEN``)
     - rule
   * - 5
     - c x 256 >= ``HALFTONE_DENSITY`` x area
     - halftone
   * - 6
     - otherwise (sparse line art)
     - rule

A rule component becomes a RULE descriptor and a halftone component a
HALFTONE descriptor, each with the component's box. Text components are
joined into lines and blocks.

Lines and blocks
----------------

Open lines and open blocks are boxes with a count. A text box B is compared
with every open line L. L matches when both of these hold:

* gap = max(B.xmin - L.xmax, L.xmin - B.xmax) - 1 <= ``LINE_GAP_X``,
* 2 x (min(B.ymax, L.ymax) - max(B.ymin, L.ymin) + 1) >=
  min(B.ymax - B.ymin + 1, L.ymax - L.ymin + 1).

With no match B opens a new line with a box count of 1. Otherwise B and every
matching line become one line with the union box and a box count of the sum
plus 1, saturating at 63.

At the end of line y every open line with ``L.ymax + LINE_CLOSE < y`` closes.
Closed lines are taken in ascending order of ``ymin``, then ``xmin``,
``xmax``, ``ymax`` and box count, and each closed line L is compared with
every open block K. K matches when
``L.xmin <= K.xmax`` and ``K.xmin <= L.xmax``, and
``L.ymin - K.ymax - 1 <= BLOCK_GAP_Y``. With no match L opens a new block with
a line count of 1. Otherwise L and every matching block become one block with
the union box and a line count of the sum plus 1, saturating at 255. Then
every open block with ``K.ymax + BLOCK_CLOSE < y`` closes and is sent as a
BLOCK descriptor.

At the end of a page, after the end of its last line, every open line closes in the same order and goes to the
blocks, every block closes and is sent, and then the page trailer is sent.

Thresholds
----------

The threshold registers are listed in Register map. The classifier takes a
copy of them when it accepts the first item of a page, and the merger when
the first item of a page reaches the head of its input, which is after the
first line of the page has ended in both cases. A write made while
``STATUS.BUSY`` is 0 applies from the next page. A write applies in each
unit from the first page whose first item reaches that unit after the write,
which can be a page sent before the write while the output is backed up.

Descriptor output
=================

Words
-----

Each region leaves as a descriptor of four 16-bit words, and each page ends
with a trailer of four words.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Word
     - Descriptor
     - Page trailer
   * - w0
     - ``{dtype[2:0], xmin[12:0]}``
     - ``{3'b111, 13'd0}``
   * - w1
     - ``{flags[2:0], xmax[12:0]}``
     - ``{8'd0, status[7:0]}``
   * - w2
     - ``{2'b00, ymin[13:0]}``
     - ``{2'b00, last line index[13:0]}``, at most 16,383
   * - w3
     - ``{2'b00, ymax[13:0]}``
     - descriptor count of the page ``[15:0]``, wrapping

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - dtype
     - Name
     - Region
   * - 0
     - BLOCK
     - text block, flags 0
   * - 1
     - RULE
     - rule or sparse line art, flags 0
   * - 2
     - HALFTONE
     - halftone region or overflow component, flags 0
   * - 3
     - TAG
     - damaged area, to be treated as halftone. Flag bit 0 marks an
       overrun, bit 1 a run overflow.
   * - 7
     - PAGE
     - page trailer

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bit
     - Trailer status
     - Set when, in this page
   * - 0
     - overrun
     - pixel beats were dropped
   * - 1
     - run overflow
     - a line had more than 512 runs
   * - 2
     - label exhaustion
     - a run joined the overflow component for lack of a free label
   * - 3
     - lines past 16,383
     - the page had more than 16,384 lines
   * - 4
     - long line
     - a line had more than 320 beats
   * - 7:5
     - zero
     -

The descriptor count is the number of descriptors of the page, trailer
excluded, modulo 2^16. Descriptors of a page may leave in any order. The
trailer follows all descriptors of its page, and pages leave in order.

Timing
------

``out_clk`` is a forwarded 60 MHz clock (``clk`` divided by two). The host
samples ``out_data``, ``out_valid`` and ``out_last`` on the rising edge of
``out_clk``. A word is valid when ``out_valid`` is 1, and words follow each
other one per ``out_clk`` period. ``out_last`` is 1 on w3 of a trailer only.
At the pins the outputs change 4.2 ns after a rising edge of ``out_clk``,
which is 12.5 ns (1.5 core periods) before the next one. The host's 7.5 ns of
setup then has 5 ns of margin and its hold 4.2 ns, less the skew between the
output pads. Right after ``rst_n`` is released ``out_clk`` gives one early
rising edge, while ``out_valid`` is still 0.

``out_stop`` is asynchronous. The host raises it to pause the bus and must
then accept up to 4 more words. While it is seen high no new word starts.
When it falls the bus resumes with the next word in order, so a descriptor may
be split by a stop. A long stop backs up the chip, and once its buffers are
full, beats are dropped as described in Overrun.

SPI
===

Frame
-----

The SPI port is a mode 0 slave (data sampled on the rising edge of
``spi_sclk`` and changed on the falling edge), MSB first. It is oversampled on
``clk``, so ``spi_sclk`` may run at up to ``clk``/12 (10 MHz), with its high
and low times at least 6 ``clk`` periods each. ``spi_cs_n`` must fall at least
6 ``clk`` periods before the first rising edge of ``spi_sclk`` and stay high
at least 6 ``clk`` periods between frames.

A frame is 24 bits with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 1
     - rw, 1 for a read
   * - 2 to 8
     - register address ``[6:0]``
   * - 9 to 24
     - data ``[15:0]``, on ``spi_mosi`` for a write and on ``spi_miso`` for
       a read

A write takes effect one ``clk`` cycle after the 24th bit is sampled. A read
returns the register value sampled after the 8th bit, so a counter reads as
it was at the end of the command byte. ``spi_miso`` is 0 during bits 1 to 8
and while ``spi_cs_n`` is high, which it follows at most 3 ``clk`` periods
late, plus the pad delays. It changes at most 5 ``clk`` periods (42 ns) after the falling edge of
``spi_sclk``, which is before the next rising edge at 10 MHz. A frame cut
short (``spi_cs_n`` high before the 24th bit) has no effect. Addresses 0x15
to 0x7F read 0 and ignore writes, and no register appears at a second
address.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5E61
     - chip identity
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - bit 0 ``PAGE_SYNC``, bit 1 ``COUNTER_CLEAR``, both self-clearing and
       read as 0. ``COUNTER_CLEAR`` clears ``MERGE_BUSY`` and ``TEXT_BOXES``
       only.
   * - 0x02
     - STATUS
     - RO
     - 0x0009
     - bit 0 ``READY``, bit 1 ``BUSY``, bit 2 ``BIST_ACTIVE``, bit 3
       ``DISCARDING``
   * - 0x03
     - INT_STATUS
     - W1C
     - 0x0000
     - bit 0 ``PAGE_DONE``, bit 1 ``OVERRUN``, bit 2 ``RUN_OVERFLOW``, bit 3
       ``LABEL_EXHAUSTED``, bit 4 ``PARTIAL_PAGE``, bit 5 ``Y_OVERFLOW``,
       bit 6 ``LINE_LONG``
   * - 0x04
     - INT_ENABLE
     - RW
     - 0x0000
     - bits 6:0, one mask bit for each ``INT_STATUS`` bit
   * - 0x05
     - NOISE_MAX
     - RW
     - 2
     - bits 12:0
   * - 0x06
     - TEXT_MAX
     - RW
     - 128
     - bits 12:0
   * - 0x07
     - RULE_THICK
     - RW
     - 8
     - bits 12:0
   * - 0x08
     - RULE_LEN
     - RW
     - 256
     - bits 12:0
   * - 0x09
     - HALFTONE_DENSITY
     - RW
     - 64
     - bits 7:0, in units of 1/256
   * - 0x0A
     - LINE_GAP_X
     - RW
     - 48
     - bits 12:0
   * - 0x0B
     - LINE_CLOSE
     - RW
     - 160
     - bits 13:0
   * - 0x0C
     - BLOCK_GAP_Y
     - RW
     - 48
     - bits 13:0
   * - 0x0D
     - BLOCK_CLOSE
     - RW
     - 320
     - bits 13:0
   * - 0x0E
     - PAGE_COUNT
     - RO
     - 0
     - trailers sent, 16 bits, wrapping
   * - 0x0F
     - LAST_LINES
     - RO
     - 0
     - last line index of the last page sent
   * - 0x10
     - LAST_DESCS
     - RO
     - 0
     - descriptor count of the last page sent
   * - 0x11
     - MERGE_BUSY_LO
     - RO
     - 0
     - cycles with a text box entered in the merger but not yet merged,
       bits 15:0
   * - 0x12
     - MERGE_BUSY_HI
     - RO
     - 0
     - bits 31:16
   * - 0x13
     - TEXT_BOXES_LO
     - RO
     - 0
     - text boxes that entered the merger, bits 15:0
   * - 0x14
     - TEXT_BOXES_HI
     - RO
     - 0
     - bits 31:16

Unused bits read 0. The two 32-bit counters saturate and are cleared by
``COUNTER_CLEAR``. Their halves are read in separate frames, so the host reads
HI, LO and HI again and repeats if HI changed. Read with the pipeline idle
after a page, the ratio ``MERGE_BUSY / TEXT_BOXES`` is the merger's cycles a
text box.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Meaning
   * - ``PAGE_SYNC``
     - Ends a discard in progress at once, so the next beat starts a page. It
       has no effect when no discard is in progress.
   * - ``READY``
     - 1 when no BIST is requested or running.
   * - ``BUSY``
     - 1 from the first beat taken for a page until the last word of its
       trailer has left, and while the merger clears its tables after
       ``rst_n`` and after a BIST (512 cycles).
   * - ``BIST_ACTIVE``
     - 1 from the grant of a BIST request until the pipeline is handed back.
       It stays 0 while the page in progress drains before the grant.
   * - ``DISCARDING``
     - 1 while beats are discarded by the intake rule.
   * - ``PAGE_DONE``
     - set when a trailer is taken by the output unit, which also updates
       ``PAGE_COUNT``, ``LAST_LINES`` and ``LAST_DESCS``
   * - ``OVERRUN``
     - set by every mark, including a mark discarded by the intake rule
   * - ``RUN_OVERFLOW``
     - set when a line has a 513th run
   * - ``LABEL_EXHAUSTED``
     - set when a run joins the overflow component for lack of a free label
   * - ``PARTIAL_PAGE``
     - set when the intake rule discarded at least one beat or mark
   * - ``Y_OVERFLOW``
     - set when a page reaches line 16,384
   * - ``LINE_LONG``
     - set when a line has a 321st beat

Lines discarded by the intake rule set no status bit but ``PARTIAL_PAGE``,
and ``OVERRUN`` for a mark.

``irq`` is a registered level, the OR of ``INT_STATUS & INT_ENABLE``. It
falls once the host has cleared the enabled bits.

Test access
===========

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register whose capture
value is ``4'b0001``. ``jtag_tdi`` and ``jtag_tms`` are sampled on the rising
edge of ``jtag_tck`` and must be stable 40% of the TCK period (20 ns at
20 MHz) before it. ``jtag_tdo`` changes on the falling edge and is valid from
40% of the period before the next rising edge. Its pad is enabled only in
Shift-IR and Shift-DR and is high impedance otherwise. Registers shift LSB
first, from ``jtag_tdi`` towards ``jtag_tdo``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Instruction
     - Opcode
     - DR bits
     - Data register
   * - EXTEST
     - 0000
     - 49
     - boundary register, outputs driven from its update stage
   * - SAMPLE/PRELOAD
     - 0001
     - 49
     - boundary register, pins under core control
   * - IDCODE
     - 0010
     - 32
     - ``32'h10E5_6001`` (version 1, part 0x0E56, manufacturer 0x000, bit 0
       at 1). Selected after a TAP reset.
   * - MBIST_RUN
     - 1000
     - 5
     - ``{inject_enable, inject_macro[3:0]}``, captures the settings of the
       last run started
   * - MBIST_STATUS
     - 1001
     - 13
     - ``{fail[10:0], pass, done}``, captured, with ``done`` in bit 0
   * - BYPASS
     - 1111 and every other code
     - 1
     - bypass, captures 0

Boundary register
-----------------

The boundary register has 49 cells, one on each signal pad except the five
JTAG pads. Cell 0 is nearest ``jtag_tdo``. From ``jtag_tdi`` to ``jtag_tdo``
the cells follow the pad ring counter-clockwise from the north-west corner,
so ``jtag_tdi`` enters at cell 48 (``pix_clk``). Input cells capture the pad
and do not drive the core, which always sees the pad. Observe-only BC_4 cells
sit on ``clk``, ``pix_clk``, ``rst_n``, ``test_mode`` and ``scan_en``. Data
inputs have BC_1 cells without an update stage. Output cells are BC_1 cells
that capture the core value. In EXTEST each output pad is driven from its
update stage, and otherwise from the core. The update stages are cleared to 0
by ``jtag_trst_n`` only. There are no control cells, since no boundary pad is
tri-state. The BSDL file (``views/orontes_seg.bsd``) names each pin by its
pad label and describes the clock inputs as ``clock``, the other BC_4 cells
as ``observe_only``, the data inputs as ``input`` and the outputs as
``output2``. Boundary scan needs ``test_mode`` and ``scan_en`` at 0, because
with ``test_mode`` at 1 ``out_data[3:0]`` carry the scan chain ends behind
their boundary cells. The BSDL file gives this as its
``COMPLIANCE_PATTERNS``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 45

   * - Cell
     - Pad
     - Type
     - Function
   * - 0
     - clk
     - BC_4
     - clock, observe only
   * - 1
     - rst_n
     - BC_4
     - observe only
   * - 2
     - spi_sclk
     - BC_1
     - input
   * - 3
     - spi_cs_n
     - BC_1
     - input
   * - 4
     - spi_mosi
     - BC_1
     - input
   * - 5
     - spi_miso
     - BC_1
     - output
   * - 6
     - irq
     - BC_1
     - output
   * - 7
     - scan_en
     - BC_4
     - observe only
   * - 8
     - test_mode
     - BC_4
     - observe only
   * - 9
     - out_stop
     - BC_1
     - input
   * - 10
     - out_last
     - BC_1
     - output
   * - 11
     - out_valid
     - BC_1
     - output
   * - 12
     - out_data[0]
     - BC_1
     - output
   * - 13
     - out_data[1]
     - BC_1
     - output
   * - 14
     - out_data[2]
     - BC_1
     - output
   * - 15
     - out_data[3]
     - BC_1
     - output
   * - 16
     - out_data[4]
     - BC_1
     - output
   * - 17
     - out_data[5]
     - BC_1
     - output
   * - 18
     - out_data[6]
     - BC_1
     - output
   * - 19
     - out_data[7]
     - BC_1
     - output
   * - 20
     - out_data[8]
     - BC_1
     - output
   * - 21
     - out_data[9]
     - BC_1
     - output
   * - 22
     - out_data[10]
     - BC_1
     - output
   * - 23
     - out_data[11]
     - BC_1
     - output
   * - 24
     - out_data[12]
     - BC_1
     - output
   * - 25
     - out_data[13]
     - BC_1
     - output
   * - 26
     - out_data[14]
     - BC_1
     - output
   * - 27
     - out_data[15]
     - BC_1
     - output
   * - 28
     - out_clk
     - BC_1
     - output
   * - 29
     - pix_eop
     - BC_1
     - input
   * - 30
     - pix_eol
     - BC_1
     - input
   * - 31
     - pix_valid
     - BC_1
     - input
   * - 32
     - pix_data[0]
     - BC_1
     - input
   * - 33
     - pix_data[1]
     - BC_1
     - input
   * - 34
     - pix_data[2]
     - BC_1
     - input
   * - 35
     - pix_data[3]
     - BC_1
     - input
   * - 36
     - pix_data[4]
     - BC_1
     - input
   * - 37
     - pix_data[5]
     - BC_1
     - input
   * - 38
     - pix_data[6]
     - BC_1
     - input
   * - 39
     - pix_data[7]
     - BC_1
     - input
   * - 40
     - pix_data[8]
     - BC_1
     - input
   * - 41
     - pix_data[9]
     - BC_1
     - input
   * - 42
     - pix_data[10]
     - BC_1
     - input
   * - 43
     - pix_data[11]
     - BC_1
     - input
   * - 44
     - pix_data[12]
     - BC_1
     - input
   * - 45
     - pix_data[13]
     - BC_1
     - input
   * - 46
     - pix_data[14]
     - BC_1
     - input
   * - 47
     - pix_data[15]
     - BC_1
     - input
   * - 48
     - pix_clk
     - BC_4
     - clock, observe only

Memory BIST
-----------

An Update-DR of MBIST_RUN requests a March C- run on all 11 macros with the
settings just shifted in. The request and the acknowledge between ``tck`` and
``clk`` form a four-phase level handshake, and an Update-DR of MBIST_RUN
starts a run only when the request and the synchronized acknowledge are both
low. At any other time it is ignored. With ``inject_enable`` at 1 the
expected data of the macro numbered ``inject_macro`` is inverted, so that
macro fails and the failure path can be shown. A number above 10 injects
nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - Macro
     - Instance
     - Macro
     - Instance
   * - 0
     - ``u_run_start0``
     - 6
     - ``u_equiv``
   * - 1
     - ``u_run_start1``
     - 7
     - ``u_box_grid``
   * - 2
     - ``u_run_label0``
     - 8
     - ``u_box_store``
   * - 3
     - ``u_run_label1``
     - 9
     - ``u_line_table``
   * - 4
     - ``u_comp_lo``
     - 10
     - ``u_block_table``
   * - 5
     - ``u_comp_hi``
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - MBIST_STATUS bit
     - Meaning
   * - 0 ``done``
     - 1 when the last run has completed
   * - 1 ``pass``
     - 1 when ``done`` is 1 and no fail bit is set
   * - 12:2 ``fail``
     - bit 2 + n is 1 when macro n gave a wrong read

MBIST_STATUS holds the result of the last run. It is loaded while the
synchronized acknowledge is high, and it reads 0 before any run, from the
start of a run until its result is loaded, and after a TAP reset. After a
run stopped by a TAP reset, ``done`` and ``pass`` read 0 and the fail bits are
free. A run takes about 43 us of ``clk`` once granted. The request
is granted only with the pipeline idle, so a request during a page waits for
the end of that page. From the grant to the hand-back, beats that arrive are
discarded and set ``PARTIAL_PAGE``, and after the run intake restarts with
the intake rule. A request withdrawn before its grant also restarts intake
with the intake rule once the page in progress has ended.

Resets
======

Each reset acts alone on its own logic. No port accepts a transfer while the
logic behind it is in reset. Beats are ignored while the ``pix_clk`` side is
in reset, SPI frames are ignored and ``spi_miso`` is 0 while the ``clk`` side
is in reset, ``out_valid`` is 0 in reset, and the TAP stays in
Test-Logic-Reset while ``jtag_trst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 4 periods of the slower of ``clk`` and ``pix_clk`` (80 ns at the
       nominal clocks), with both clocks running
     - Resets the ``clk`` and ``pix_clk`` logic: pixel FIFO, pipeline,
       descriptor FIFO, output bus, SPI registers (to the values in Register
       map) and the BIST controller. A page in progress is lost with no
       trailer. A BIST in progress ends and its result is lost, and a
       request still pending from before the reset is answered with
       ``done`` 0 and no test. The TAP, its instruction and the boundary
       update stages are kept. After release, intake follows the intake
       rule.
   * - ``jtag_trst_n`` low
     - 50 ns (one TCK period)
     - Resets the TAP to Test-Logic-Reset, the instruction to IDCODE, the
       boundary update stages and the ``tck`` side of the BIST handshake.
       Pins return to core control. A BIST request is withdrawn and a run in
       progress stops at the end of its current address step, after which
       intake restarts with the intake rule. A request withdrawn before its
       grant also restarts intake with the intake rule once the page in
       progress has ended. The core and the SPI registers are not affected.
   * - Test-Logic-Reset
     - 5 TCK rising edges with ``jtag_tms`` at 1
     - Same as ``jtag_trst_n``, except that the boundary update stages keep
       their values. Pins return to core control because IDCODE is
       selected.

The first cycle after a reset ends is a normal cycle. The ``pix_clk`` logic
leaves reset two or three rising edges of ``pix_clk`` after ``rst_n`` rises,
and a beat at the next edge is taken (and discarded by the intake rule). The
TAP leaves Test-Logic-Reset on the first TCK edge with ``jtag_tms`` at 0.
``jtag_tms`` must be 1, or ``jtag_tck`` stopped, while ``jtag_trst_n`` rises,
and the board pulls ``jtag_tms``, ``jtag_tdi`` and ``jtag_trst_n`` up. An SPI frame must not start before ``rst_n`` rises. The chip-select
synchronizer resets to the deselected level, so a frame whose ``spi_cs_n``
falls in the first ``clk`` cycle after release is taken from its first
bit.

Special cases
=============

Intake rule
-----------

After ``rst_n`` and after each BIST the chip cannot know where the sender is
in a page. It discards beats and marks up to and including the next one with
``pix_eop``, and starts with the page after it. ``STATUS.DISCARDING`` is 1
meanwhile, and ``PARTIAL_PAGE`` is set if at least one beat or mark was
discarded. A BIST that ends while a page is being received starts the discard
after that page ends. A write of ``CTRL.PAGE_SYNC`` ends the discard at once,
so the next beat starts a page. A host that sends a page right after reset
writes ``PAGE_SYNC`` first, and the first page is then segmented.

Overrun
-------

The pixel FIFO has 64 entries and keeps one free for a mark. A beat that
finds fewer than two free entries is dropped, and the rest of its line is
dropped with it. The line ends and page ends of the dropped beats are counted
on the ``pix_clk`` side into a pending mark, up to 16,383 lines, and while a
mark is pending every beat is dropped. The mark enters the FIFO as soon as it
holds at least one line end and one entry is free, at the earliest in the
cycle of the dropped beat that ends the damaged line. A mark thus always ends
at least one line, framing survives and each later line keeps its right y.
When the core stops reading for whole lines, exactly 64 beats get through
(63 in the FIFO and one in its output register), followed by a mark of one
line.

A mark can also enter the FIFO in the middle of a later line whose beats are
being dropped. That line then stays damaged, and its end goes into a later
mark. After a page end has
been counted into the pending mark, further line ends count for the next
page and follow as a second mark. A further page end that arrives before the
first mark is written counts as a line end only, so the two pages after the
first page end come out as one page and only the status shows it.

When a mark with n line ends reaches the extractor, the damaged line y is cut
at ``x_cut = 16 x`` (beats of line y delivered), and a run open there ends at
``x_cut - 1``. A mark after all 320 beats of a line gives ``x_cut`` = 5,120.
A TAG descriptor then covers the lost area:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - xmin
     - ``x_cut`` when n is 1, otherwise 0
   * - xmax
     - 5119
   * - ymin, ymax
     - y, y + n - 1 (at most 16,383)
   * - flags
     - bit 0

A mark whose line y is past 16,383 sends no TAG. When line y also had a run
overflow, its run-overflow TAG is sent before the mark TAG. Lines y to
y + n - 1 end in order, and the page ends if the mark carried a page end.
Trailer status bit 0 is set. An overrun can come from a burst of runs beyond
the labeler's rate, from text boxes beyond the merger's rate or from a long
``out_stop``.

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Outcome
     - Status
   * - More than 512 runs in a line
     - The first 512 runs are labelled. From the 513th run on no run is
       kept, and a TAG descriptor ``{xmin = xs of the 513th run,
       xmax = 5119, ymin = ymax = y, flags bit 1}`` covers the rest of the
       line.
     - ``RUN_OVERFLOW``, trailer bit 1
   * - No free label
     - The run joins the overflow component (label 511), which closes as a
       halftone and leaves as a HALFTONE descriptor. Labels are released as
       described in *Orontes-SEG specification*, section Labelling rules.
     - ``LABEL_EXHAUSTED``, trailer bit 2
   * - More than 16,384 lines in a page
     - Lines past 16,383 are dropped with no run, tag or line end until the
       page end. The trailer gives 16,383 as the last line index, and
       components still open at the page end close with ``ymax`` 16,383.
     - ``Y_OVERFLOW``, trailer bit 3
   * - More than 320 beats in a line
     - Beats past the 320th lose their pixels, but their ``pix_eol`` and
       ``pix_eop`` still end the line and the page. A run still open at the
       320th beat ends at x = 5,119.
     - ``LINE_LONG``, trailer bit 4
   * - More than 512 open text lines
     - A box that would open a new line is dropped.
     - none
   * - More than 256 open blocks
     - A new block is dropped.
     - none

The last two rows are limits of the merger in this version. The merger's
unit testbench exercises the line limit, and no testbench exercises the
block limit.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - SPI write of 1 to an ``INT_STATUS`` bit in the cycle that hardware
       sets it
     - The set wins and the bit stays 1.
   * - ``COUNTER_CLEAR`` in the cycle that a counter increments
     - The clear wins and the counter reads 0.
   * - SPI read of a counter or status register while it changes
     - The value at the end of the command byte is returned.
   * - Threshold write during a page
     - Applies in each unit from the first page whose first item reaches
       that unit after the write (see Thresholds).
   * - Descriptors of one page
     - Their order is free. The trailer comes last.
   * - ``out_stop`` and a page end in the same cycle
     - The stop applies and the trailer waits until the stop is released.
   * - MBIST_RUN during a page
     - The BIST waits for the end of the page.
   * - ``PAGE_SYNC`` while a BIST is requested or running, or in the cycle
       that a BIST ends
     - Lost, and the discard starts. The host writes it after
       ``BIST_ACTIVE`` has returned to 0.
   * - TAP reset during a BIST
     - The request is withdrawn and the run stops at the end of an address
       step.
   * - ``rst_n`` during a BIST
     - The BIST is reset with the core and its result is lost.
   * - ``rst_n`` and ``jtag_trst_n`` together
     - Each resets its own logic as if alone.
