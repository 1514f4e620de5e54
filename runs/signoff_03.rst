=============================================
signoff_03: whole sign-off of the eco variant
=============================================

Run
===

The whole sign-off command, with ``--record``, in every mode (func,
scan_shift, scan_capture) at the slow, typical and fast corners::

   signoff run signoff/orontes_seg.toml --out build/signoff/s03 -j 11 --record

It read the eco variant's ``6_final.odb`` (route_06 after the timing ECO of
``runs/eco_01.rst``), route_06's ``1_2_yosys.v`` and
``build/gds/orontes_seg.gds`` (``make gds`` from the eco variant). The
repository was at commit e7b1450, with the pending rows of signoff_02. The
layout's RTL and flow are those of route_06 (commit 4fd4031) with the ECO of
eco_01; the grid scripts of commit 4848877 did not build it. The kit's extra
DRC rules were left out (``[decks] extra_rules = false``), as sign-off's
release bars leave them out over 10,000 cells: on route_06 one of their six
groups ran for over two hours, and the other five found nothing (a run of
``--only lvs,drc`` on route_06's GDS, which also passed LVS, 30 of 30 items).
Two other jobs ran beside it at four threads each (the next layout run and a
trial of the corrected ECO), so run times are longer than alone; the bench's
runs took 42 s in all (38.7 s in signoff_02).

Verdict
=======

No verdict, and no record. About 45 minutes in, the kernel's out-of-memory
killer stopped the command's own process (14 GB resident), while the decks'
KLayout and Magic jobs and the two other jobs held the rest of the machine's
47 GB. The two other jobs beside it were a mistake of this run's setup: a
whole sign-off needs the machine to itself. Twenty-six checks had reported
by then and their results are below. The DRC decks' jobs ran on to their end
and wrote their marker files, which are read below as files (sign-off gave no
verdict on them). The LVS extraction finished, but the comparison never ran.
``runs/signoff.csv`` therefore still holds signoff_01's record run.

The checks that had not reported (``rtl``, ``ir``, ``levels``, ``goals``,
``faults``) were run afterwards with ``--only`` on the same files
(``--out build/signoff/s03b``, no record): PASS rtl and ir (VDD 1.41%,
16.9 mV); N/A levels and faults; goals OPEN, because a run without the bench
measures no merge rate (signoff_03's bench printed 11.49 cycles a text box
again). ``lvs``, ``drc`` and
``record`` have not been run again.

Reported before the stop: PASS lock, design, bench (12 runs), placement,
size, structure, coverage, equiv, grid, crossings, parasitics, corners,
exceptions, constrained, sdc, gatesim, power, macros, mutants (27 of 30 and
16 of 20 in control caught); OPEN electrical, slack, routing (its 'tool:'
row); FAIL antenna (15 nets) and clocks (only because the pending row
``clocks:slew/*`` has nothing under it any more).

Compared with signoff_02
========================

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_02 (route_06)
     - signoff_03 (eco variant)
   * - setup, slow, func
     - -1.48 ns, 101 endpoints
     - -0.437 ns, 33 endpoints (6.54 ns in all)
   * - setup, typical / fast
     - met / met
     - met / met
   * - hold, func
     - -0.80 ns slow (17 endpoints)
     - met slow; -0.015 ns typical, -0.002 ns fast (2 endpoints each)
   * - hold, scan_shift and scan_capture
     - -1.32 ns slow, -0.66 ns fast
     - -0.023 ns slow (1), -0.081 ns typical (4), -0.120 ns fast (10)
   * - slew / capacitance
     - 52 / 13 pins over, slow
     - 0 / 6 pins over, slow (2 typical, 1 fast)
   * - clock-pin slew, typical
     - 4 pins over, 206 ps
     - met
   * - antenna
     - pass
     - 15 nets over the rule (the ECO had no antenna repair)
   * - LVS
     - not finished
     - not finished (extraction done, no comparison); passes on route_06 (30 of 30 items, a run of ``--only lvs,drc``)
   * - DRC
     - not finished
     - no verdict; the deck files show 49 density items (M2.j and M1Fil.h to M5Fil.h), no other counted marker
   * - IR drop, VDD
     - 1.41%
     - 1.41% (16.9 mV), pass (``--only`` run after the stop)

Misses by class
===============

Setup at the slow corner
------------------------

::

   fail setup/func/slow_1p08V_125C: -0.43691 ns, u_core.u_pixel_in.read_select[33]
        to u_core.u_pixel_in.beat_entry[5]; 33 of 29102 endpoints miss, by 6.537 ns in all

Three groups: the pixel FIFO's read pick (``read_select`` to
``beat_entry``, -0.437 ns), the labeler's ``u_scan.pending_page`` (-0.430
ns) and ``group_line_end`` (-0.343 ns). The worst path runs through two 1x
fanout buffers of the flow's repair, each driving 100 to 190 fF. The ECO
repaired setup to +0.034 ns on OpenROAD's extraction with the platform's
rules, which reads these long-wire paths about 0.4 ns faster than sign-off's
extraction with the kit's rules at the slow corner (capacitance times 1.12).

Hold
----

::

   fail hold/func/typ_1p20V_25C: -0.014677 ns, u_core.u_out.storage[1][9] to
        u_core.u_out.out_data[9]; 2 endpoints
   fail hold/func/fast_1p32V_m40C: -0.002012 ns; 2 endpoints
   fail hold/scan_shift/fast_1p32V_m40C: -0.12047 ns, u_core.u_pixel_in.write_bin[6]
        to u_core.u_pixel_in.u_write_ptr_sync.stage[13]; 10 endpoints
   (scan_capture the same; slow -0.023 ns, typical -0.081 ns)

The ECO repaired hold in func at the slow corner and in scan_shift at the
slow corner only, with 50 ps of margin on its own extraction. The delay
cells that it put on the pixel pointer's paths shrink faster toward the fast
corner than the clock skew that they cover.

Capacitance
-----------

::

   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
        u_core.u_labeler.u_comp_lo.g_512x32.u_macro/B_DOUT[30] 80.37 fF (at most 64)

SRAM read outputs. The ECO's third round buffered 12 such nets, judged on
placement estimates; six remain over on sign-off's extraction. Slew passes
(52 pins over in signoff_02).

Antenna
-------

::

   fail nets: 15 nets break an antenna rule: net24559 on Metal3 at _267378_/B
        (ratio 332.96, at most 200.00), eco_long_net_024378 on Metal3 at
        u_core.u_merger.u_box_grid.wdata_q[1]/D (ratio 443.39) ...

The ECO routed its new and changed nets without antenna repair. The long
nets that it buffered at their drivers run a millimetre on Metal3 into a
single gate. ``flow/eco.tcl`` now repairs antennas after its detailed
routing (commit 6e99646, not yet run through).

Routing
-------

``top_layer`` again counts the 54 signal ports, whose pins are the bond pads
on TopMetal2. The row stays with its 'tool:' reason; it was tried again in
this run as the tool's notes ask.

DRC, read from the deck files
-----------------------------

The main and wells decks wrote no marker. The back-end deck wrote 867
Pad.fR markers on the kit's pads against their bond pads, which sign-off
notes and does not count. The density deck wrote 49 items::

   M2.j     1   global Metal2 density 26.5% (at least 35%)
   M1Fil.h  1   800 x 800 um window, Metal1 and its fill 23.8% (at least 25%)
   M2Fil.h  20  windows down to 15.2%
   M3Fil.h  16
   M4Fil.h  9
   M5Fil.h  2

route_06's GDS gave nearly the same list, 50 items (signoff ``--only
lvs,drc``, whose DRC part ended without a verdict in the extra rules, after
the density deck had written its file). The
flow's metal fill (the platform's fill rules: 5 x 2 um shapes, 1.2 um apart
and 1 um from wires) finds little room between the routes; the kit allows
fill from 1 um wide, 0.42 um from other fill and from wires. The kit's own
``filler.py`` (Metal1 to Metal5, run on route_06's GDS, 20 minutes) raised
one low Metal2 window only from 15.2% to 15.6%. A project fill rule set
with smaller shapes is the next step; it has not been tried.

Pending rows
============

``clocks:slew/*`` is removed: nothing fails under it. The others carry this
run's figures, and new rows stand for the antenna nets, the DRC items and
the decap share (a project check).

The project's own checks on this layout
=======================================

``make layout-final-check`` on the eco variant's final database::

   ok   utilization of the L 52.1% (target 52%, 52.1% with decaps, L 5.673 mm2)
   FAIL decap share 0.0% of the standard-cell area (0 decaps, 0 of 1842790 um2), no sg13g2_decap cell found
   ok   spares 2340 of 107379 instances (2.18%), 2808 spare ties counted as instances only
   ok   largest flop to nearest spare distance 100.0 um
   ok   signal layers: 1736133 routed segments, none above Metal5
   ok   TopMetal2 wide-line spacing clean, 537 TopMetal2 shapes, 338 wide parts under orontes_seg

The ECO had taken the decaps out (``runs/eco_01.rst``).

``make netlist-sims`` on the same database::

   PASS reset: out_valid, out_last, out_clk, irq, spi_miso and jtag_tdo known after reset
   PASS scan: all 4 chains shift bit for bit over 3724 clocks

Not checked
===========

``make signoff`` was not run as one command from an empty build folder; its
steps were run one at a time (the flow of route_06 in its own work folder,
the ECO in three starts, ``make gds``, the sign-off command and the own
checks). The kit's extra DRC rules were left out, as above.
