=========================================
signoff_01: first whole sign-off, route_03
=========================================

Run
===

The whole sign-off command on the layout of route_03, with the repository at
commit 082c73b (RTL of f56a3c7), in every mode (func, scan_shift,
scan_capture) at the slow, typical and fast corners::

   signoff run signoff/orontes_seg.toml --out build/signoff/full -j 12

It read ``6_final.odb``, the flow's ``1_2_yosys.v`` and
``build/gds/orontes_seg.gds`` (``make gds``: the flow's GDS with the kit's
seal ring and the Activ and GatPoly fill). It is the first whole run of this design,
and started with no pending row for the layout. Every check but ``drc`` had
reported when this record was written, and at least ``crossings``,
``parasitics``, ``electrical``, ``slack``, ``clocks``, ``sdc``, ``routing``
and ``ir`` had failed, so the verdict cannot be better than SIGNOFF FAIL.
The kit's DRC decks (the density deck and the tiled rule decks) had run for
over an hour at 3,060 um of die and had not finished; their result is not
part of this record.

This run was made without ``--record``. ``runs/signoff.csv`` was then written
by a second run on the same layout with ``--record --only`` the logic, timing
and placement checks, at commit a355210 (see below).

Passed
======

.. list-table::
   :header-rows: 1

   * - Group
     - Checks that passed
   * - function
     - bench (17 items), coverage, mutants, gatesim (24 items)
   * - logic
     - design, structure, equiv, rtl (6 items, the final netlist against the RTL)
   * - layout
     - placement, macros (27 items), grid (11 items), antenna, power
   * - decks
     - lvs (30 items); drc not finished
   * - timing
     - corners, constrained, exceptions

Misses by class
===============

Each stands in ``signoff/pending`` with its figure.

Timing lost to routing round the macro pairs
--------------------------------------------

::

   fail setup/func/slow_1p08V_125C: -15.186 ns, u_core.u_merger.cand_left[1] to
        u_core.u_merger.u_box_grid.wdata_q[16]; 1151 of 29140 endpoints miss
   fail setup/func/typ_1p20V_25C: -5.2093 ns; 21 endpoints
   fail setup/func/fast_1p32V_m40C: -0.031137 ns; 1 endpoint
   fail slew/func/slow_1p08V_125C: 984 pins over; worst _306503_/C1 9.903 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 290 pins over; worst
        u_core.u_merger.u_line_table.g_512x64.u_macro/A_DOUT[23] 757.6 fF (at most 64)

The same slew and capacitance misses appear in every mode and corner. They
are the nets that route_03 led round the end of an upper macro row (2 to
2.5 mm for 300 to 500 um of half-perimeter). The cure is a floorplan in which
no macro row closes a channel against another, with timing repair at global
route; a scripted ECO on the routed database only reached -6.4 ns.

Hold
----

::

   fail hold/func/slow_1p08V_125C: -0.44825 ns, u_core.u_pixel_in.storage[54][9] to
        u_core.u_pixel_in.storage[60][8]/SCD; 29 endpoints
   fail hold/scan_shift/slow_1p08V_125C: -0.90258 ns, u_core.u_pixel_in.write_gray[4] to
        u_core.u_pixel_in.u_write_ptr_sync.stage[11]; 19 endpoints
   fail recovery/scan_shift/slow_1p08V_125C: -0.011802 ns, rst_n to
        u_core.u_merger.tl_link[8]/RESET_B; 8 endpoints

The pixel FIFO's scan links join entries on ``pix_clk`` whose clock
arrivals differ; the flow's hold repair ran with both corners loaded and did
not reach them. The scan_shift misses end on synchronizer stages that were on
the chains (next class).

Synchronizer stages on the scan chains
--------------------------------------

::

   fail synchroniser/u_core.u_pixel_in.write_gray: u_core.u_pixel_in.read_gray[0] to
        u_core.u_pixel_in.u_read_ptr_sync.stage[7]: stage 1 of 2 ... feeds scan_lockup_6

``scan_swap.tcl`` was meant to keep synchronizer stages off the chains, but
its pattern never matched: the database escapes the brackets of a bit index,
and synthesis names the last stage ``q``. All 38 synchronizer flops were
swapped and stitched. Commit a355210 corrects the pattern and makes the
floorplan check fail on a chain that holds one (it reports 38 on route_03's
placement). This needs a new placement.

``jtag_tdo``
------------

::

   fail output_setup/func/slow_1p08V_125C: -1.2997 ns, u_tap.tdo_enable to jtag_tdo

Review row R9: the two pads take 4.4 ns of the 4.75 ns window at the slow
corner.

Clock slew at spare flops
-------------------------

::

   fail slew/func/typ_1p20V_25C: 756.03 ps (at most 150), spare22_flop/CLK; 17 of 14502 pins over

Seventeen spare flops hang on clock nets far from a leaf buffer.

Constraints and crossings (mended after this run)
-------------------------------------------------

* ``sdc`` input_delay: the pixel inputs read [4.518, 11.52] ns against the
  pin edge, where the limits want at most 2 and at least 9. The SDC had
  counted them from the mean clock arrival, which the tree moves by about
  2.5 ns. ``constraints/pixel_if.sdc`` now counts from ``pix_clk`` at its pin.
* ``crossings``: 1,434 crossings had no entry (the boundary register's
  capture of the pads, EXTEST's drive of the outputs, the TAP reset, the
  pixel FIFO and the BIST handshake), and the boundary capture of
  ``rst_n`` and the SPI pins was taken by their reset and synchronizer
  entries. Entries were added ahead of those. A crossings run of its own on
  the same layout then passed 13 of 14 items; the one left is the
  synchronizer on a chain above.

Layout
------

* ``ir``: VDD drops 1.6234% (19.5 mV at ``clkbuf_leaf_3``), against 1.6%.
* ``parasitics``: the net ``spare377_tie_low_logic_net`` has no parasitics at
  any corner (1 of 102,134 nets).
* ``routing`` top_layer: 54 nets above Metal5. These are the signal ports,
  whose pins are the bond pads on TopMetal2; no routed signal segment lies
  above Metal5 (the final-layout check reads the DEF's 1,780,984 routed
  segments). The row's reason starts with 'tool:'.

The project's own checks on this layout
=======================================

``make layout-final-check`` and ``make netlist-sims`` on route_03's
``6_final.odb``:

* scan shift through all four chains: pass; four-state reset: pass;
* utilization of the L 57.9% (60.9% with decaps); spares 2.04% with the
  farthest flop 102.3 um from a spare; TopMetal2 wide-line spacing clean;
  signal segments none above Metal5;
* decap share 7.8% against 8%: a miss. ``decap.tcl`` had sized decaps on the
  other cells alone; it now aims at 8.7% of all standard cells, for the next
  run.

Record run
==========

::

   signoff run signoff/orontes_seg.toml --record --only lock,design,structure,crossings,equiv,placement,size,corners,slack,clocks,electrical,sdc,constrained,exceptions,parasitics --out build/signoff/record -j 4
