=======================
Orontes-SEG integration
=======================

Orontes-SEG is delivered as one flat chip, ``orontes_seg``, with its 72-pad
ring, seal ring and fill, on a die of 3,180 x 3,089.28 um in IHP SG13G2. The
pins and their behaviour are specified in *Orontes-SEG interface* and the
internal design in *Orontes-SEG specification*.

The views are built by ``make handoff`` from the final database of the timing
ECO's flow variant and read back by ``make handoff-check``. The figures below
that come from views were read in run handoff_01, which built the views from
route_08 before its post-route timing repair. That layout is not signed off (its slow-corner
setup slack is -1.586 ns in ``func``), so these figures are estimates of the
chip's.

Supplies
========

The core and the I/O ring have separate supplies. Every pad and ring filler
carries the four supply rings of the pad ring, which join by abutment.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 12 46

   * - Net
     - Pads
     - Nominal
     - Corners
     - Use
   * - VDD
     - 6 ``sg13g2_IOPadVdd``
     - 1.2 V
     - 1.08 to 1.32 V
     - core logic and SRAMs
   * - VSS
     - 6 ``sg13g2_IOPadVss``
     - 0 V
     -
     - core ground
   * - IOVDD
     - 3 ``sg13g2_IOPadIOVdd``
     - 3.3 V
     - 3.0 to 3.6 V
     - pad drivers and receivers
   * - IOVSS
     - 3 ``sg13g2_IOPadIOVss``
     - 0 V
     -
     - pad ground

The corners are those of sign-off: slow at 1.08 V, 3.0 V and 125 C, typical
at 1.2 V, 3.3 V and 25 C, and fast at 1.32 V, 3.6 V and -40 C, with the SRAMs'
fast view at -55 C, the only fast view that the kit gives. Each side has one VDD and
one VSS pad at least, and the east side three of each. The core grid is fed
from the twelve core pads through a ring that follows the L-shaped core
(*Orontes-SEG layout flow*, section Power grid).

The static drop on VDD must stay within 1.6% at the power of the dense-page
workload (*Orontes-SEG specification*, section IR drop). Sign-off read 1.41%
(17.0 mV) and 162 mW in signoff_05. That run timed the layout of the RTL
freeze, without the clock gates of the current RTL, and reads power at the
typical corner only, with each SRAM's power from its Liberty view, so 162 mW
is an estimate for this chip. No power or drop figure has been read on
route_08.

Pads
====

The ring has 72 pads, 54 for signals and 18 for supplies, in the slots of
*Orontes-SEG interface*, section Pins. The slots beside the held corner and
the gaps between pads hold I/O fillers, and the four corners are
``sg13g2_Corner`` cells.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Pads
   * - ``sg13g2_IOPadIn``
     - 32
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 21
     - ``out_clk``, ``out_data[15:0]``, ``out_valid``, ``out_last``, ``spi_miso``, ``irq``
   * - ``sg13g2_IOPadTriOut16mA``
     - 1
     - ``jtag_tdo``
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 6 + 6
     - core supply
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 3 + 3
     - I/O supply

Pads are 80 um wide and 180 um deep and stand 140 to 320 um from the die
edge, with the corner cells 180 um square (*Orontes-SEG layout flow*, section
Die and core). Each pad has a 70 x 70 um bond pad on its outer side, 70 to
140 um from the die edge. The bond pads of a side are spread evenly, 103 um
apart on the west side, 106 to 107 um on the south, 118 to 119 um on the north
and 226 um on the east (handoff_01). The signal ports' pins in the LEF view are
these bond pads on TopMetal2.

The pinout (section Pinout) gives each pad's slot, instance, cell, direction,
function and bond pad centre. ``scripts/make_pinout.py`` reads it from the
final database and stops when a pad's slot, name, cell or direction differs
from the slot table of *Orontes-SEG interface*. The function column is taken
from that table.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 32

   * - Pin
     - SDC clock
     - ``func``
     - ``scan_shift``, ``scan_capture``
     - Notes
   * - ``clk``
     - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - core clock
   * - ``pix_clk``
     - ``pix_clk``
     - 20 ns (50 MHz)
     - 40 ns, in phase with ``clk``
     - asynchronous to ``clk`` and ``tck`` in ``func``
   * - ``jtag_tck``
     - ``tck``
     - 50 ns (20 MHz)
     - 50 ns
     - asynchronous to both
   * - ``out_clk`` (output)
     - ``out_clk``
     - 16.666 ns (60 MHz)
     - not defined
     - ``clk`` divided by two and forwarded with the descriptor bus

The SDC times every clock with 0.25 ns of setup and 0.05 ns of hold
uncertainty and 5% early and late derates. The divided clock ``out_clk_div``
is internal. In the scan modes the test clock mux selects ``clk`` in its
place. ``out_clk`` rises 1.5 ``clk`` periods after the data changes and gives
one early rising edge after ``rst_n`` is released (*Orontes-SEG interface*,
section Timing).

The clock insertion delay of ``clk`` in the Liberty views, from the pin to
the registers at their latest rising edge, is an estimate (handoff_01):

.. list-table::
   :header-rows: 1

   * - Corner
     - slow
     - typical
     - fast
   * - ``clk`` insertion, latest
     - 3.091 ns
     - 2.013 ns
     - 1.428 ns

Resets
======

Both resets are asserted asynchronously and act on their own logic alone.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n`` low
     - 4 periods of the slower of ``clk`` and ``pix_clk`` (80 ns at the nominal clocks), with both running
     - through a two-stage synchronizer in each of the ``clk`` and ``pix_clk`` domains; in test mode the synchronizers are bypassed
   * - ``jtag_trst_n`` low
     - 50 ns (one TCK period)
     - direct, to the TAP, the instruction register, the boundary update stages and the ``tck`` side of the BIST handshake
   * - Test-Logic-Reset
     - 5 TCK rising edges with ``jtag_tms`` at 1
     - as ``jtag_trst_n``, but the boundary update stages keep their values

An SPI frame must not start before ``rst_n`` rises. The TAP state register
leaves Test-Logic-Reset straight from the pad, so ``jtag_tms`` must be 1, or
``jtag_tck`` stopped, while ``jtag_trst_n`` rises. The pads have no pull-ups,
and the board pulls ``jtag_tms``, ``jtag_tdi`` and ``jtag_trst_n`` up. What
each reset does at the pins is given in *Orontes-SEG interface*, section
Resets.

Board conditions and budgets
============================

The constraints assume a ``sg13g2_buf_4`` as the driver of every input, a load
of 5 pF on every output and 2 pF on ``jtag_tdo`` (``board.sdc``). The budgets
below are those of the interface SDC files, at the pins, in each mode that
the file names.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Pins
     - Reference
     - Max / min (ns)
     - Notes
   * - ``pix_data[15:0]``, ``pix_valid``, ``pix_eol``, ``pix_eop``
     - ``pix_clk`` at its pin
     - input 9.0 / 2.0
     - 11 ns left to the chip in ``func``
   * - ``out_data[15:0]``, ``out_valid``, ``out_last``
     - ``out_clk`` at its pin; ``clk`` in scan modes
     - output 7.5 / 0.0
     - the host's setup and hold
   * - ``jtag_tdi``, ``jtag_tms``
     - ``tck``
     - input 20.0 / 2.0
     - 40% of TCK
   * - ``jtag_tdo``
     - ``tck``, launched on the falling edge
     - output 20.0 / 0.0
     - 40% of TCK
   * - ``test_mode``, ``scan_en``
     - ``clk`` at the mean register arrival
     - input 9.0 / 2.0
     - scan modes; held at 0 in ``func``
   * - ``rst_n``, ``out_stop``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - none (asynchronous)
     - 5.5 from the pin
     - into a synchronizer, no hold check
   * - ``spi_miso``, ``irq``
     - none (asynchronous)
     - 11.0 to the pin
     - no hold check; with the 5.5 ns above and 3 ``clk`` periods, within the 5 periods of the SPI read path
   * - ``jtag_trst_n``
     - none (asynchronous)
     - 20.0 from the pin
     - no hold check
   * - ``out_clk``, ``out_data``, ``out_valid``, ``out_last`` in EXTEST
     - ``tck``
     - 25.0 to the pin
     - driven from the boundary update stages

The bounds on asynchronous pins are ``set_max_delay -ignore_clock_latency``
values that keep their wires short. The two on the SPI pins also bound the
read path: the falling edge of ``spi_sclk`` passes two synchronizer stages
and the ``spi_miso`` register, so the pin-to-pin time is at most
5.5 + 3 x 8.333 + 11.0 = 41.5 ns, within the 5 ``clk`` periods of the
interface. The placed-database check in CI fails when these bounds and 3
periods exceed 5 periods. The bounds are no requirement on the board,
whose own rules are those of *Orontes-SEG interface*: the SPI clock at most
``clk``/12 with its high and low times and the chip-select gaps at least 6
``clk`` periods (section Frame), and up to 4 more words to be accepted after
``out_stop`` rises (section Timing).

The output pads' Liberty ``max_capacitance`` is 2.1 pF, below the board load,
while their delay tables reach 15 pF. Sign-off holds the board-facing pins of
the output pads to the range of their tables instead (*Orontes-SEG
specification*, section Timing budgets).

Test access and scan
====================

The TAP follows IEEE 1149.1 on ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``,
``jtag_tdo`` and ``jtag_trst_n``. Its instructions are EXTEST,
SAMPLE/PRELOAD, IDCODE (selected after a TAP reset), MBIST_RUN, MBIST_STATUS
and BYPASS. Their opcodes, the data registers and the 49 cells of the boundary
register are given in *Orontes-SEG interface*, section Test access, and in the
BSDL file. MBIST_RUN starts a March C- run on all 11 SRAMs, which takes about
43 us of ``clk`` once the pipeline is idle, and MBIST_STATUS reads its result.
``jtag_tms`` must be 1, or ``jtag_tck`` stopped, while ``jtag_trst_n``
rises, since a release near a TCK edge with ``jtag_tms`` at 0 can load an
unreset instruction, where 0000 selects EXTEST. Boundary scan needs
``test_mode`` and ``scan_en`` at 0, since in test mode
``out_data[3:0]`` carry the scan chain ends. The BSDL file's
``COMPLIANCE_PATTERNS`` attribute gives these levels, so an interconnect
test generated from it sets them.

Scan uses four chains of scan flops, shifted at 25 MHz with ``clk`` and
``pix_clk`` driven in phase.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``scan_shift``
     - 1
     - 1
     - every scan flop takes its scan input; clock gates forced on; reset synchronizers bypassed
   * - ``scan_capture``
     - 1
     - 0
     - scan flops take their functional input; reset synchronizers bypassed

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 14 14 26

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
     - Clocks along the chain
   * - 0
     - ``pix_data[0]``
     - ``out_data[0]``
     - 3,479
     - 2
     - ``pix_clk``, ``clk``, ``out_clk_div``
   * - 1
     - ``pix_data[1]``
     - ``out_data[1]``
     - 3,480
     - 2
     - ``pix_clk``, ``clk``, ``out_clk_div``
   * - 2
     - ``pix_data[2]``
     - ``out_data[2]``
     - 3,480
     - 2
     - ``pix_clk``, ``clk``, ``out_clk_div``
   * - 3
     - ``pix_data[3]``
     - ``out_data[3]``
     - 3,482
     - 2
     - ``pix_clk``, ``clk``, ``out_clk_div``

The counts are those of route_08's chain list, read in handoff_01. Each chain
runs through ``pix_clk`` flops, then ``clk`` flops, then a few output registers
of the divided clock, which becomes ``clk`` in test mode, with a lockup latch
at each change of clock. The TAP, the boundary register, the ``out_clk``
divider and the synchronizer stages are not on the chains. The netlist
simulation of route_08, on its database after the clock tree, shifted all four
chains bit for bit over 3,738 clocks.
The hand-off has the chain order (section Hand-off views) but no test
patterns.

Held corner
===========

The north-east corner of the core box, 649.92 x 650.16 um from (2,174.88,
2,082.78) um on the die, is held for the next version's analog front end
(*Orontes-SEG specification*, section Floorplan). It has no rows, a hard
placement blockage and routing obstructions on Metal1 to TopMetal2, so the
core is an L. The core ring runs round the L, with a pair of straps on each
top metal along the corner's inner edges (*Orontes-SEG layout flow*, section
Power grid). The finished GDS has only fill there.

The pad rows beside the corner hold I/O fillers alone. From the last pad to
the north-east corner cell, 686 um of the north row and 767 um of the east row
are free, room for 8 and 9 pads of 80 um (handoff_01).

The next version can therefore place a block of up to the corner's size and
its pads without moving the L's cells, macros, wires or grid, or the die. The
fill over the corner and the fillers in those slots are then replaced.
Connections between the block and the core must cross the core ring along the
corner's inner edges, and the present layout has no pins for them.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` with
``scripts/handoff.tcl``, which writes each corner's Liberty view and each
mode's SDC in an OpenROAD session of its own. With several corners loaded in
one session the fast view takes the slow corner's delays and hides hold
misses. ``make handoff-check`` (``scripts/check_handoff.sh``) reads every view
back and exits with 1 on any miss.

.. list-table::
   :header-rows: 1
   :widths: 24 28 28 20

   * - File
     - Content
     - Read back by
     - For
   * - ``orontes_seg.gds``
     - finished layout with seal ring and fill
     - KLayout: one top cell, die size, seal ring and fill layers
     - mask data, package design
   * - ``orontes_seg.lef``
     - abstract of the die, pins on the bond pads
     - OpenROAD: die size, 54 signal pins, 4 supplies
     - package and bonding tools
   * - ``orontes_seg_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at each corner, ``func`` mode
     - OpenROAD: every LEF pin present, ``clk`` insertion falls from slow to fast
     - board and system timing
   * - ``orontes_seg.v``
     - netlist without fill, decap, ring fillers and bond pads
     - OpenSTA, with the SPEF and each SDC
     - simulation with the kit's models, timing
   * - ``orontes_seg.cdl``
     - LVS netlist, every supply pin connected, decap and fill cells included
     - Netgen, after the kit's cell, pad and SRAM netlists: no warning
     - LVS against the GDS
   * - ``orontes_seg_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at each corner
     - OpenSTA: every driver with a load annotated
     - timing with the netlist
   * - ``orontes_seg_func.sdc``, ``_scan_shift.sdc``, ``_scan_capture.sdc``
     - constraints of each mode as OpenSTA reads them
     - OpenSTA: the same worst slacks and ``check_setup`` counts as the project's SDC on the database
     - timing with the netlist
   * - ``orontes_seg.bsd``
     - BSDL of the TAP and boundary register
     - compared with the committed file and its generator
     - board test
   * - ``orontes_seg_scan_chains.txt``
     - each chain's flops and lockup latches in shift order, with their clock
     - not read back
     - test pattern generation
   * - ``orontes_seg_pinout.csv``
     - the pinout
     - KLayout's Python: 72 pads
     - package and board design

The SPEF of each corner is one extraction with the flow's rules, whose
capacitance unit is scaled to 1.12 pF at the slow corner and 0.88 pF at the
fast one, as sign-off carries its corner parasitics. Resistance is not scaled.
The nets from the pads to their bond pads, which join by abutment, have no
parasitics, and neither have outputs without a load (spare cells, unused SRAM
read ports).

The written SDC has the budgets of the test pins resolved against one
register near the mean ``clk`` arrival at the slow corner, and has lost the
comments of the project's constraints. The reasons for every exception are
those of the constraint files. The Liberty views leave out the board's input
driver, since the timing model would count its delay into every input arc.

No BSDL reader is installed, so the BSDL file is checked only against its
generator (``make bsdl``). The check run of handoff_01 did not run LVS of the
netlist against the GDS, which sign-off does with its own netlist.

Views that rest on SRAM models
------------------------------

The SRAMs enter the views as the kit gives them, and no view was extracted
inside a macro.

* The Liberty views, and timing from the netlist, SPEF and SDC, treat each
  SRAM as its Liberty model, with no parasitics inside it. Their figures are
  estimates to that extent. The fast corner's SRAM model is at -55 C, the
  cells and pads at -40 C.
* The LEF and the placement inside the GDS take each SRAM from its LEF
  abstract. The GDS itself holds the kit's full SRAM layout.
* Simulation of ``orontes_seg.v`` uses the kit's behavioural SRAM models.
* The LVS netlist has the SRAMs at transistor level through the kit's
  netlists, but sign-off's LVS compares them as black boxes, so their inside
  has not been compared with their layout in this chip.
* Power is read at the typical corner only, with each SRAM's power from its
  Liberty view (section Supplies).

Pinout
======

The table is written by ``scripts/make_pinout.py`` (``make pinout``) from the
final database of handoff_01, route_08. Slots run counter-clockwise from the
north-west corner, and bond pad centres are die coordinates.

.. include:: pinout.rst
