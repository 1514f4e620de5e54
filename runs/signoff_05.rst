=============================================
signoff_05: whole sign-off after eco_03
=============================================

Run
===

The whole sign-off command, with ``--record``, in every mode (func,
scan_shift, scan_capture) at the slow, typical and fast corners::

   signoff run signoff/orontes_seg.toml --out build/signoff/s05 -j 12 --record

It read the eco variant's ``6_final.odb`` (route_06 after the ECO rounds of
``runs/eco_02.rst`` and ``runs/eco_03.rst``), route_06's ``1_2_yosys.v`` and
``build/gds/orontes_seg.gds`` (the finish step of commit de4a45b, with the
new metal fill). The repository was at commit c8330b1, with the pending
rows for setup, capacitance and density removed after check run p05. Beside
it ran the final-layout check, the netlist simulations, the picture and the
hand-off views at its start, and later ``make check``, the mutants check run
m05 and a CI run on a clean clone, four threads each.
The kit's extra DRC rules were left out (``[decks] extra_rules = false``).

Verdict
=======

SIGNOFF OPEN (exit 0): everything that failed is on the pending list; 27
checks passed; open: routing (its 'tool:' row) and goals (merge rate 11.49
against 6); not applicable: frozen, rebuilt, levels, faults, record (14
figures written to ``runs/signoff.csv``). It took 119 minutes, 73 of them
the DRC decks. It is not signed off.

Checks: PASS lock, design, placement, bench (17 items; the 12 runs took
44 s in all, a note), size, structure, antenna, coverage, equiv, grid,
parasitics, electrical, slack, crossings, corners, constrained, exceptions,
clocks, sdc, macros, gatesim, mutants (27 of 30; survivors listed below),
power, ir, rtl, lvs (30 of 30 items; the macros, pads and I/O fillers as
black boxes) and drc (3 of 3 items: main, wells and density decks; 867
bond-pad markers inside the pads not counted; the kit's extra rules not
run); OPEN routing and goals.

Compared with signoff_04
========================

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_04 (eco_02)
     - signoff_05 (eco_03)
   * - setup, slow, every mode
     - -0.256 ns, 8 endpoints (0.943 ns in all)
     - +0.0256 ns (``jtag_tdo``)
   * - setup, typical / fast
     - met / met
     - +1.906 / +2.809 ns
   * - hold, func (slow / typical / fast)
     - met
     - +0.119 / +0.061 / +0.052 ns
   * - hold, scan_shift and scan_capture (slow / typical / fast)
     - met
     - +0.213 / +0.117 / +0.050 ns
   * - slew / capacitance
     - 0 / 6 SRAM read outputs over (80.4 fF against 64)
     - 0 / 0 (22 pad pins that face the board judged by their tables' range)
   * - static IR drop on VDD
     - 1.41% (17.0 mV)
     - 1.41% (17.0 mV)
   * - DRC
     - 23 density windows under 25% (Metal1 1, Metal2 14, Metal3 8)
     - pass: no density window out of range; global Metal1 to Metal5 52.2, 42.1, 51.9, 55.0 and 57.3% (35 to 60%), Activ 37.8%
   * - LVS
     - pass, 30 of 30 items
     - pass, 30 of 30 items

Own checks on the same layout
=============================

``make layout-final-check``: utilization of the L 52.2% (55.3% with
decaps), decap share 8.6% (14,726 decaps), spares 2.17% of 107,634
instances with the farthest flop 100 um from a spare, 1,738,797 routed
segments and none above Metal5, TopMetal2 wide-line spacing clean.
``make netlist-sims``: all four chains shift bit for bit over 3,724 clocks,
and every control output is known after reset.

Misses by class
===============

Routing
-------

The ``top_layer`` item counts the 54 signal ports, whose pins are the bond
pads on TopMetal2 ('tool:' row, tried again with signoff 1.6d). The
final-layout check stands in and finds no routed signal segment above
Metal5.

Goals
-----

The merger takes 11.49 core cycles a text box on the dense-page workload
against 6, with 4 comparators (the pending row gives the cause). It is
unchanged since RTL freeze.

Mutants
-------

27 of 30 caught over all modules, with survivors in the labeler's ``skip``,
the extractor's ``start_second`` and a BIST write of ``u_comp_lo``, and 16
of 20 in control logic, with survivors in the merger's ``table_low``, the
labeler's ``state_b`` and ``carry_out_carried``, and ``u_box_store``'s read
register. Three pages added to the bench after this run (commit dbd56be)
catch the labeler's ``skip`` and the merger's ``table_low``: check run m05
(``--only mutants``) then read 28 of 30 and 17 of 20.

Figures
-------

Written by ``--record`` to ``runs/signoff.csv``: setup slack +0.0256 ns,
hold slack +0.0497 ns, 99,041 timed endpoints, cell area 1.847 mm², core
area 6.096 mm², wire length 6.97 m, power 162 mW, merge rate 11.49 cycles a
text box, 168,160 cells after synthesis.

Density
-------

The finish step's new metal fill (commit de4a45b) closed the 23 windows of
signoff_04. The density deck's log reads::

   Metal1     Density % = 52.20%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 42.12%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 51.86%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 55.03%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 57.25%  [Min = 35.00%,  Max = 60.00%]

Metal5 keeps 2.75 points below its maximum; a fill that adds more there
would break M5.j.
