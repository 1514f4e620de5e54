==================================================================
route_16: make signoff of cd6c0e2 with the spares at the tdo site
==================================================================

Run
===

``make signoff`` in a fresh clone of commit cd6c0e2, started at 14:57 on an
empty build folder and left to run as one command. Its RTL and flow are
route_15's with one change: the spare script also covers the site beside
the ``tdo`` pad to which the hook after the tree moves the two ``tdo``
registers (cc9c6c6). The merger of merge_05 came later and is not in this
layout. From 17:25 a CI run of 81fc397 and from 17:26 the flow of the next
layout (niced) shared the machine with the sign-off phase.

Flow
====

At 12 threads, times from the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 1.8 min
     -
   * - Floorplan and grid
     - 1.5 min
     - 54 ports on their pad pins, 11 macros placed as in route_15
   * - Placement
     - 7.8 min
     - 1,990 spares (2.03% of 98,043 instances)
   * - Clock tree
     - 7.9 min
     -
   * - Global route
     - 8.9 min
     - 8.66 m, no overflow
   * - Detailed route with the antenna rounds
     - 27.7 min
     - 13 violations after the first passes, 0 at the end; antenna clean
   * - Fill, final report
     - 7.9 min
     -
   * - To the post-route repair
     - about 1 h 5 min
     - route_15: 2 h 28 min on a busier machine

The detailed route took 28 minutes against route_15's 78.

Post-route repair
=================

Two rounds (25 and 21 minutes). The readings of the repair after routing
and extraction:

.. list-table::
   :header-rows: 1

   * - Reading
     - Round 1 input
     - After round 1
     - After round 2
   * - func, slow, setup on registers
     - -1.689 ns (``u_out.head[18]``)
     - +0.031 ns
     - +0.127 ns (``u_merger.first_row[4]``)
   * - ``jtag_tdo``, slow
     - +0.029 ns
     - +0.029 ns
     - +0.029 ns
   * - hold, least over modes and corners
     - -1.084 ns (func slow, ``u_out.out_data[11]``)
     - +0.054 ns (scan fast)
     - +0.054 ns (scan fast, ``u_out.pop_done``)

Round 1 left +0.031 ns on registers, under the repair's margin, so a second
round ran. route_15 closed in one round at +0.189 ns.

Own checks
==========

All passed (exit 0 at 17:12). From the final-layout check::

   ok   utilization of the L 53.8% (target 52%, 56.9% with decaps, L 5.449 mm2)
   ok   decap share 8.6% of the standard-cell area (14233 decaps, 171109 of 1988327 um2)
   ok   spares 1990 of 98043 instances (2.03%), 2388 spare ties counted as instances only
   ok   largest flop to nearest spare distance 98.5 um, flop u_core.u_link_fifo.g_entry\[2\].value\[80\]$_DFF_P_ to spare134_inverter (14962 flops)

The spare reach that route_15 missed (the ``tdo`` registers 333.8 um from a
spare) is met. The fill keep-out check found 0 fill shapes inside the
keep-out of 11,107 critical wires, and the fill estimate read a largest loss
of 0.012 ns (worst slack 0.0286 ns, 0.0285 ns with the fill). The hand-off
views, their read-back, the BSDL check and the scan, reset and TAP netlist
simulations passed.

Sign-off
========

The chip's sign-off (``signoff run --record`` at 10 jobs, 17:01 to 18:04,
beside the metal-only ECO, the hand-off and the own checks) gave::

   SIGNOFF PASS orontes_seg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project folder. The figures,
written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_15
     - route_16
   * - Setup slack, slow corner (``jtag_tdo``)
     - +0.0153 ns
     - +0.0286 ns
   * - Hold slack, least over modes and corners
     - +0.0976 ns
     - +0.0539 ns (scan shift, fast)
   * - Power on the workload (150-line page)
     - 115.4 mW
     - 115.55 mW
   * - Static IR drop, worst rail
     - 0.66%
     - 0.67% (7.99 mV)
   * - DRC, LVS
     - 0 violations, 30 of 30
     - 0 violations, 30 of 30
   * - Coverage (lines, branches), mutants (all, control)
     - 97.97%, 96.84%; 90%, 90%
     - the same (the RTL and bench of cd6c0e2)
   * - Merge figure of the workload run
     - 7.83
     - 7.83 (two-row page of cd6c0e2)

Metal-only ECO
==============

``flow/metal_eco.tcl`` changed the reset value of
``u_core.u_spi_regs.thresholds[102]`` on two spares (``spare169_nand`` and
``spare169_nor``, about 65 um of new wire) in 52 minutes at 2 threads beside
the chip's sign-off. Its checks::

   base_xor: 16 base layers, 0 differences, 0.000000 um2 (463 s)
   fill keep-out: 11107 critical wires in build/fill_critical_eco/critical.txt, 0 fill shapes inside their keep-out in build/gds/orontes_seg_eco_metal.gds
   FILL worst_slack 0.0286 with_fill 0.0285 largest_loss_ns 0.0119 largest_added_cap_ff 2.30

Its own sign-off (``signoff/orontes_seg_eco.toml``, 17:59 to 19:04) gave::

   SIGNOFF PASS orontes_seg-eco_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with setup +0.0286 ns, hold +0.0548 ns, 115.55 mW, IR drop 0.67%, DRC 0,
and its frozen check reading 0 changes to the base layers, the placement
and the clock tree.

Time
====

``make signoff`` ran from 14:57 to 19:04, 4 h 7 min as one command from an
empty build folder, with both levels at SIGNOFF PASS and every own check
passed. The bench of cd6c0e2 sent the two-row workload page; with the
full-page workload of 81fc397 and later, the gate-level and activity runs
of both sign-off levels take hours longer, so this time does not carry
over.
