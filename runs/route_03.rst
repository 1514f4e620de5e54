==========================================
route_03: scan chains by band, first route
==========================================

Run
===

The RTL of commit f56a3c7 with the flow of commit 408da11 (scan stitching
ordered by band) and the held-corner rail of commit 082c73b, in its own work
folder at eight threads. Floorplan and synthesis were taken over from
cts_01; placement, the clock tree and routing were run again::

   make -C $FLOW_HOME ... NUM_CORES=8 cts
   make -C $FLOW_HOME ... NUM_CORES=8 do-route

Cause of the overflow in route_02
=================================

Wire per net was read from the placed database of cts_01 (half-perimeter
of each signal net, by the driving register). Nets driven by the FIFO storage
registers averaged 690 to 750 um, and the labeler's label-state registers
650 um, although each drives only its read multiplexer nearby. The extra
length was the scan link. ``scan_stitch.tcl`` sorted each clock's flops by
band and then by position along the band with Tcl's stable ``lsort``, in
that order, so the last sort (along x) decided, and a chain stepped across
the whole height of the L between neighbours::

   1671 u_core.u_run_fifo.storage[5][18]
        Q   at (1461, 2372)
        SCD of u_core.u_merger.bk_record[26] at (1448, 724)

The floorplan check, which now traces the chains, read mean links of 510 to
670 um on that database, about 8 m of mostly upright wire. This matches the
vertical overflow of route_02.

Fix
===

The sorts were swapped, and the bands made 50 um high.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_01 / route_02
     - route_03
   * - Mean scan link (floorplan check)
     - 510 to 670 um
     - 34.6 to 36.5 um
   * - Signal wire after placement (half-perimeter)
     - 13.3 m
     - 5.8 m
   * - Standard cells after placement
     - 100,779 (route_02)
     - 100,195 (1.649 mm²)
   * - Standard cells after the tree and repair
     - 106,102 (cts_01)
     - 105,273 (1.832 mm²)
   * - Worst setup slack, ``clk``, after the tree and repair
     - -0.865 ns (cts_01)
     - -0.413 ns
   * - Total negative setup slack, all groups
     - -4.57 ns
     - -2.19 ns
   * - Global routing wire
     - 22.1 m (route_02, not converged)
     - 10.1 m
   * - Global routing overflow
     - 398,368 (route_02, adjustment 0.5)
     - 0 after 21 extra iterations

Timing was read on ``4_1_cts.odb`` at the slow corner, functional mode,
propagated clocks and placement parasitics, with one corner loaded. The
worst ``clk`` path is still the labeler's line-end group flags into the
scanner's next mask, now at -0.413 ns::

   GROUP clk -0.413 u_core.u_labeler.group_line_end[*] -> u_core.u_labeler.u_scan.next_mask[*]
   GROUP tck -1.778 u_tap.tdo_enable -> jtag_tdo

Hold at the slow corner read -0.212 ns from the descriptor FIFO of the
output unit into the output registers on the divided clock.

Global routing
==============

With ten extra iterations the router ended at an overflow of 128, mostly six
nets that it led straight over ``u_block_table`` (tiles of no capacity), and
the flow then stopped in its power-recovery step, whose incremental route
allows no congestion (GRT-0116). With up to 50 extra iterations the overflow
reached 1 after 20 and 0 after 21::

   Metal2  714700  289042  40.44%  0 / 0 / 0
   Metal3  873371  352481  40.36%  0 / 0 / 0
   Metal4 1234038  210929  17.09%  0 / 0 / 0
   Metal5 1499824  217101  14.48%  0 / 0 / 0
   Total  4321933 1069553  24.75%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 10077674 um

The layers are now a quarter used, so the macro rows of the floorplan are no
longer what limits routing.

Supply rail under the held corner
=================================

Detailed routing first stopped in the decap step's grid analysis::

   [WARNING PSM-0039] Unconnected instance u_core.u_labeler.state_a[234]$_DFFE_PN0P_/VDD ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

The last row under the held corner had lost its upper ``VDD`` rail from the
corner's west edge (x = 2055.1 um) to the ring: ``pdngen`` cuts the followpin
there, 0.2 um below the corner's obstruction. ``flow/corner_rails.tcl`` lays
the missing piece between the two that remain. Run before decap it joined the
five cells, and ``check_power_grid`` then found ``VDD`` and ``VSS`` fully
connected. The same script now runs after the grid is built.

Decap then placed 13,141 cells for the 8.5% target (155,889 um² on
1,833,985 um² of cells).

Detailed routing and finishing
==============================

Detailed routing ended clean in its fifth pass (36,937, 11,460, 9,778, 90
and 0 markers), after 61 minutes at eight threads. Three rounds of antenna
repair followed (27, 2 and 1 violations; 55 diodes), each with another
detailed route, and the last check found no violation. The stage took two
hours in all. Signal wire is 7.82 m (Metal2 2.14 m, Metal3 2.58 m, Metal4
1.55 m, Metal5 1.55 m) with 808,705 vias. The flow's fill and
``make gds`` (seal ring, Activ and GatPoly fill) followed.

Routed timing
=============

Timing was read on ``6_final.odb`` with the flow's extraction
(``6_final.spef``), functional mode, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement parasitics)
     - Global route (its parasitics, ``5_1_grt.odb``)
     - Routed (extracted)
   * - Worst setup slack, ``clk``, slow corner
     - -0.413 ns
     - -6.80 ns
     - -13.02 ns
   * - Total negative setup slack, slow corner
     - -2.19 ns
     - -339.8 ns
     - -804.3 ns
   * - Worst hold slack, slow / fast corner
     - -0.212 / -0.138 ns
     - not read
     - -0.381 / -0.473 ns

The worst paths run through nets of 0.37 to 0.53 pF, each driven by a small
gate::

   -13.015 u_core.u_merger.cand_left[*] -> u_core.u_merger.u_box_grid.wdata_q[*]
           _306488_/Y  0.465 pF  2.824 ns
           _306501_/Y  0.457 pF  5.464 ns
           _306578_/Y  0.534 pF  5.315 ns
    -8.006 u_core.u_pixel_in.read_select[*] -> u_core.u_pixel_in.beat_entry[*]
           _270481_/Y  0.374 pF  6.542 ns

Each of these nets joins a cell in the channel between the two south macro
rows (y = 535 to 611 um) to one above the upper row (y = 864 to 1,019 um).
Their half-perimeter is 300 to 500 um, but no upright wire can cross a macro,
so the router took them round the end of the upper row: 1.9 to 2.5 mm each.
112 nets were routed over three times their half-perimeter plus 500 um. The
placer judges wire by half-perimeter and does not see the detour, and the
repair after the tree uses the same estimate, so the cost first shows at
global route, where this flow does no timing repair.

The cause is the floorplan's stacked pairs: the lower macro of each pair
faces the shared channel, so its logic and everything that reaches it must
leave the channel at the row's ends. The next floorplan needs every macro's
pin edge to face the open logic of its arm (no macro row closing a channel
against another), and the flow needs timing repair at global route.

Hold misses at both corners: the pixel FIFO's scan links (-0.473 ns fast,
-0.381 ns slow, storage entry to storage entry through ``SCD``) and the
output unit's descriptor storage into the output registers on the divided
clock (-0.137 ns fast, -0.234 ns slow).
