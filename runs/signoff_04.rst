=============================================
signoff_04: whole sign-off of the eco variant
=============================================

Run
===

The whole sign-off command, with ``--record``, in every mode (func,
scan_shift, scan_capture) at the slow, typical and fast corners, with the
machine to itself apart from the final-layout check and the picture (under
a minute each, at its start)::

   signoff run signoff/orontes_seg.toml --out build/signoff/s04 -j 12 --record

It read the eco variant's ``6_final.odb`` (route_06 after the timing ECO of
``runs/eco_02.rst``), route_06's ``1_2_yosys.v`` and
``build/gds/orontes_seg.gds`` (``make gds`` with the fill of commit 49b8d82).
The repository was at commit 0e8febb, with the pending rows that two
``--only`` check runs on the same layout had called for (p04: parasitics,
slack, electrical, clocks, antenna; r04: routing, which tried the
``top_layer`` 'tool:' row again with signoff 1.6d). The kit's extra DRC rules
were left out (``[decks] extra_rules = false``), as sign-off's release bars
leave them out over 10,000 cells.

Verdict
=======

SIGNOFF OPEN (exit 0): everything that failed is on the pending list; 24 checks passed; open: routing, drc, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record (14 figures written to ``runs/signoff.csv``). It took 126 minutes, most of it the density deck (76 minutes, single-threaded, with the larger fill). It is not signed off.

Checks: PASS lock, design, bench (17 items; the 12 runs took 46 s in all, a
note, beside the final-layout check), size, placement, structure, antenna,
coverage, grid, equiv, crossings, macros, parasitics, corners, constrained,
exceptions, clocks, sdc, gatesim, mutants (27 of 30; survivors in
``u_labeler.skip``, ``u_run_extract.start_second`` and a BIST write enable
of ``u_comp_lo``), power, ir, rtl; N/A rebuilt and frozen; OPEN electrical,
slack, routing (its 'tool:' row); PASS lvs (30 of 30 items; the macros, pads and I/O fillers as black boxes); OPEN drc (density windows) and goals (merge rate 11.49 against 6); N/A levels and faults.

Compared with signoff_03
========================

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_03 (eco_01)
     - signoff_04 (eco_02)
   * - setup, slow, func
     - -0.437 ns, 33 endpoints (6.54 ns in all)
     - -0.256 ns, 8 endpoints (0.943 ns in all)
   * - setup, typical / fast
     - met / met
     - met / met
   * - hold, func
     - met slow; -0.015 ns typical, -0.002 ns fast
     - met at every corner
   * - hold, scan_shift and scan_capture
     - -0.023 ns slow, -0.081 ns typical, -0.120 ns fast
     - met at every corner
   * - slew / capacitance
     - 0 / 6 pins over, slow (2 typical, 1 fast)
     - 0 / the same 6 pins, same figures
   * - clock-pin slew, typical
     - met
     - met
   * - antenna
     - 15 nets over the rule
     - pass
   * - decap share (final-layout check)
     - 0.0%
     - 8.7% (14,726 decaps)
   * - LVS
     - not finished
     - pass, 30 of 30 items
   * - DRC
     - no verdict; 49 density items in the deck files
     - 23 density windows (M1Fil.h 1, M2Fil.h 14, M3Fil.h 8); global densities pass (M2.j included); 867 Pad.fR markers inside the pads not counted

Misses by class
===============

Setup at the slow corner
------------------------

::

   fail setup/func/slow_1p08V_125C: -0.25599 ns (at least 0), u_core.u_pixel_in.read_select[3]
        to u_core.u_pixel_in.beat_entry[5]; 8 of 29102 endpoints miss, by 0.9433 ns in all

The pixel FIFO's read pick. Its path runs through two delay cells
(``hold24624``, 0.92 ns, and ``hold24625``, 1.34 ns, both
``sg13g2_dlygate4sd3_1``) that the ECO's fourth round (fast corner,
scan_shift) put on the cone from the FIFO's storage (``pix_clk``) into
``beat_entry`` (``clk``) for hold; ``read_select`` shares that cone from the
NAND4 stage on. The round reads only the fast corner, where setup has 2.8
ns to spare, so it did not see the cost at the slow corner. The crossing
paths themselves keep 1.4 ns against their 8 ns budget. The ECO's own
reading after its third round, -0.145 ns, was the labeler's
``u_scan.next_mask``, which the resizer could not repair further.

Capacitance
-----------

The same six SRAM read outputs as in signoff_03 (``u_comp_lo`` B_DOUT[29]
and [30], ``u_line_table`` A_DOUT[28] and [45], ``u_run_start0`` A_DOUT[16]
and [17]), 69.6 to 80.4 fF against 64 at the slow corner. Each drives one
buffer of the flow's repair across a long wire. The ECO's
``buffer_violators`` looked their names up with escaped brackets and found
no bus pin, so it skipped them without a word in every round. Fixed in
commit 0e8febb (plain lookup, and a stop on a violator that it can't find):
in a test session on sign-off's slow parasitics the fixed procedure
buffered all six, and it stopped with FLW-0976 on a made-up name. No ECO
round has run with it yet.

Routing
-------

The ``top_layer`` item counts the 54 signal ports, whose pins are the bond
pads on TopMetal2 ('tool:' row, tried again with signoff 1.6d). The
final-layout check reads 1,737,417 routed segments and none above Metal5.

DRC
---

Three of six items pass: the main and wells decks, and the density deck's
global rules (Metal2 among them, after signoff_03's 26.5%). Open: 800 um
windows under 25%, Metal1 at (2400, 1600), Metal2 at 14 windows and Metal3
at 8, all over the core's routed arms. The fill of ``scripts/finish_gds.py``
places 3 um squares and then 1 um squares 0.5 um from any other shape of the
layer, which needs gaps of 2 um between routes; Metal1 fill stays off the
standard cells' whole extent. The kit's extra rules were not run.

Figures
-------

Written by ``--record`` to ``runs/signoff.csv``: setup slack -0.256 ns,
hold slack +0.042 ns, 99,041 timed endpoints, cell area 1.845 mm², core
area 6.096 mm², wire length 6.97 m, power 162 mW, merge rate 11.49 cycles a
text box, 168,160 cells after synthesis.
