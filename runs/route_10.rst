==========================================================
route_10: the final RTL through the flow and its repair
==========================================================

Run
===

``make signoff`` in a fresh clone of commit 9e908a9, with its build folder
inside the clone: the RTL with the design review's fixes (merge_03), the
flow of route_09 and three changes made while it ran (the flow reads hold
between ``pix_clk`` and ``clk`` as the scan modes time it, the pre-route
repair leaves the divided clock's hold and ``out_data``'s setup alone, and
the post-route repair buffers macro inputs over their slew limit). The
first phase ran the flow at 12 threads beside the long bench, with one
2-thread fill job on the machine.

The post-route repair stopped in its antenna step (below), so ``make
signoff`` ended after 2 h 53 min with exit 2. The repair script of commit
49f8700 was then checked out into the clone, and the run went on with
``REPAIR_ROUNDS=1 make gds THREADS=12`` and the second phase of ``make
signoff`` (``signoff-command``, ``signoff-eco``, ``signoff-handoff``,
``signoff-own``), in the clone, from a script outside the repository.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
     - Result
   * - Synthesis
     - 2 min 17 s
     -
   * - Floorplan and grid
     - 2 min 30 s
     -
   * - Placement
     - 12 min 20 s
     - 87,907 cells (route_09: 88,425)
   * - Clock tree and repair
     - 11 min 53 s
     - 93,112 cells; 489 hold buffers (route_09: 16)
   * - Global routing and repair
     - 15 min 45 s
     - no overflow, 8.45 m; 94,390 cells; 79 hold buffers
   * - Detailed routing
     - 81 min 23 s
     - clean after 7 passes (30,159 markers after the first); 32 antenna
       violations, then 4, each fixed by a repair round
   * - Fill cells, fill, final report
     - 12 min 16 s
     - 94,443 cells

From the start of synthesis to the final report took 2 h 19 min, against
about 3 h 15 min for route_09 at 8 threads on a busier machine. The 12
bench runs and the long limits run beside it passed.

With the hold checks between ``pix_clk`` and ``clk`` kept in the flow's
reading, the repair after the tree put in 489 hold buffers, and the repair's
first reading after routing found scan-mode hold at +0.070 ns (slow) and
-0.062 ns (fast), where route_09 read -1.10 ns and -0.57 ns. The flow's
repair after the tree still spent its setup iterations on ``out_data[12]``'s
scan input, read at -1.771 ns with both corners in one mode and at
-0.02 ns with the slow corner alone (``4_cts.odb``, placement parasitics).
Commit 49d7438 keeps every path of the divided and the forwarded clock from
the flow's repair for the next run. Meanwhile the labeler's ``next_mask``
paths went unrepaired and came out of routing at -1.144 ns.

Post-route repair
=================

The round's reading of the routed database on the flow's extraction::

   scan_shift_slow    setup   0.015 ns at jtag_tdo
   scan_shift_slow    hold    0.070 ns at u_core.u_merger.g_row[1].column[3]$_DFF_P_/SCD
   scan_shift_fast    hold   -0.062 ns at u_core.u_out.pop_done$_DFF_PN0_/D
   func_slow          setup  -1.144 ns at u_core.u_labeler.u_scan.next_mask[11]$_DFFE_PN0P_/D
   func_slow          hold   -0.817 ns at u_core.u_out.out_last$_DFF_PN0_/D
   func_fast          hold   -0.339 ns at u_core.u_out.out_last$_DFF_PN0_/D

(scan_capture reads as scan_shift, fast setup +2.807 ns). The first attempt
repaired setup and design rules and left scan-mode hold at -0.208 ns at
the pixel FIFO's ``beat_entry[12]``, whose input is also on the core clock's
worst setup path, so the resizer would not delay it. After the incremental
detailed route, ``repair_antennas`` found 26 violations and put in 45
diodes, and the next detailed route stopped::

   [INFO GRT-0015] Inserted 45 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The incremental global route had ended with congestion
(``-allow_congestion``, GRT-0115), and ``repair_antennas`` routes the
diodes again without that flag, which marks their guides congested.

Commit 49f8700 gives ``repair_antennas`` the flag and adds one step after
the resizer's hold repair: each register output that launches a remaining
hold miss and has at least 1 ns of setup slack gets a delay cell. A trial
round without routing on the same input (``REPAIR_DRY``) delayed 49
register outputs and read, before routing::

   scan_shift_slow    hold    0.141 ns
   scan_shift_fast    hold    0.009 ns at u_core.u_pixel_in.beat_entry[12]$_DFFE_PP_/D
   func_slow          setup   0.015 ns at jtag_tdo
   func_slow          hold    0.104 ns
   func_fast          hold    0.050 ns

Clock slew at the SRAMs
=======================

cts_04 read 173 ps of slew at the typical corner on ``u_box_grid``'s clock
pin with placement parasitics. route_09's routed database with its own
extraction (``6_final.spef``), read at the typical corner in a session of
its own, gives 147 ps on ``u_run_start0``'s ``A_BIST_CLK`` and 143 ps on the
block table's clock pins as the worst of the SRAMs, against sign-off's
150 ps. route_10 was not read this way.

The round run again with that script took 49 minutes at 12 threads: the
same 402 inserted cells (152 slow-edge buffers, 3 slew and 19 capacitance
buffers, 3 macro-input buffers, 49 launch delay cells and the resizer's
own), largest move 34.1 um from the spot asked for, 23 antenna violations
after the incremental detailed route and 38 diodes, then clean. Its own
reading after routing, on its extraction scaled by corner (which equalled
sign-off's within 1 ps on route_08, repair_01)::

   scan_shift_slow    hold    0.144 ns
   scan_shift_fast    hold   -0.082 ns at u_core.u_pixel_in.beat_entry[2]$_DFFE_PP_/D
   func_slow          setup  -0.085 ns at u_core.u_labeler.u_scan.remaining[24]$_DFFE_PN1P_/D
   func_slow          hold    0.106 ns
   func_fast          hold    0.027 ns
   2 pins over their slew or capacitance limit (box store A_DIN[11] 0.62 ns
   against 0.60; line table A_DOUT[22] 0.07 pF against 0.06)

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - After routing, before repair
     - After one round
   * - ``func`` setup, slow
     - -1.144
     - -0.085
   * - ``func`` hold, slow / fast
     - -0.817 / -0.339
     - +0.106 / +0.027
   * - scan hold, slow / fast
     - +0.070 / -0.062
     - +0.144 / -0.082
   * - Pins over slew or capacitance (pads aside)
     - not read
     - 2

These misses would start a second round, which ``REPAIR_ROUNDS=1`` left
out, so that the GDS and sign-off could start sooner.

Sign-off of the repaired database (stopped before its end)
==========================================================

The GDS (``make gds``, the fill of that commit) was done at 06:35; the
second phase of ``make signoff`` (the sign-off command with ``--record`` at
7 jobs, the metal-only ECO, the hand-off views and the project's own
checks) then ran from 06:35 until it was stopped at about 08:00 with the
DRC decks, the ECO level's GDS and sign-off and a few closing checks not
reported. No verdict and no record line exist. What reported, from
``build/signoff/full`` and the phase's log:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, placement, structure, bench, antenna, grid, crossings,
       coverage, equiv, parasitics, corners, exceptions, constrained, clocks,
       sdc, routing, power, gatesim, macros, ir, mutants
     - PASS (bench 17 of 17, the 12 runs 71 s together under the load, a
       note; ir 2.49% worst on VDD; mutants 2 of 2 items, survivors as
       before)
   * - lvs
     - PASS, 30 of 30 items: the repaired database's layout matches its
       netlist
   * - electrical
     - FAIL, 22 of 28: box store ``A_DIN[11]`` slew 0.622 ns (at most
       0.595) and line table ``A_DOUT[22]`` 67.4 fF (at most 64), in each
       mode at the slow corner
   * - slack
     - FAIL, 54 of 57: ``func`` slow setup -0.0854 ns
       (``read_delay[2]`` to ``remaining[24]``, 5 endpoints), scan-mode fast
       hold -0.0823 ns (pixel FIFO ``g_entry[6].value[2]`` to
       ``beat_entry[2]``, 4 endpoints): equal to the repair's own reading
   * - rtl
     - FAIL, 4 of 6: 4,616 of 15,007 registers' next states and 741 of
       2,310 macro inputs not matched to the RTL (683 RTL registers and 214
       netlist registers without a partner)
   * - lock
     - N/A: the clone stood outside the project's own folder, so the lock
       had nothing to compare against
   * - drc, goals, levels, faults, record
     - not reported

The project's own checks beside it: ``layout-final-check`` clean (52.6% of
the L, 1,900 spares), ``bsdl-layout`` matches (49 boundary cells, 54 signal
pads), the three netlist simulations pass (scan: 4 chains over 3,756
clocks; reset; TAP: 22 checks with IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST
and MBIST), ``make handoff`` and ``handoff-check`` pass (clk insertion 3.216
/ 2.100 / 1.483 ns in the slow / typical / fast Liberty views), and ``make
fill-estimate`` fails with that fill: worst setup -0.085 ns becomes -0.620
ns with the fill counted, largest loss 0.695 ns, 157 fF.

The rtl failure
===============

``rtl/points.txt`` names the registers. The unpaired and differing ones sit
in the arrays that the frontend leaves as memories: the run extractor's
``queue``, the merger's ``prefetch``, ``union1_*``, ``column_edge``,
``column_bottom``, ``scan_cell`` and ``bw_pipe_index``, the labeler's
``queue`` and ``lookup_index`` (a Yosys ``select -list t:$mem_v2`` on the
flow's ``1_1_yosys_canonicalize.rtlil`` lists exactly these, and a ROM in
the TAP). The flow's coarse synthesis narrows a memory to the bits that are
read and only then maps it to flip-flops, so the netlist's
``queue[0][0]`` to ``queue[0][64]`` are 65 surviving bits of a 97-bit word,
numbered again, while the RTL's ``queue[0][27]`` is bit 27 of the item.
Pairing by name then compares the wrong bits, and everything that they
feed loses its partner in turn. The SRAM wrappers' registers and the
clock-gated entries (the pixel FIFO's, for one) pair as they did in
signoff_05. Commit b8fcaae maps every memory to registers in the flow's
canonicalisation step (``flow/synth_memories.tcl``), at full width and
before any narrowing: the run extractor's queue bits then keep their RTL
numbers (27 to 96, with the constant ones gone), and synthesis gives
143,174 cells against 142,963. An rtl check on that synthesis alone was
started; route_11 lays it out.

Round 2 and what replaced it
============================

A second round from round 1's database with the repair script of 08ec5f9
(setup margin 0.2 ns, launch delay cells for hold paths under 100 ps) and
the fill of the fill_02 branch was started at 08:18 and stopped by hand at
08:26, before any edit was routed, since the synthesis change needs a new
layout. ``make signoff`` of commit 1faad18 (route_11) started at 08:26.

Not checked
===========

The DRC decks, the metal-only ECO level and the closing sign-off checks
did not report. The launch delay cells did not hold ``beat_entry`` after routing
(-0.082 ns at the fast corner against +0.009 ns before routing). Commit
f077f58 takes hold paths under 50 ps for them (a trial round without
routing put in 79, 49 before, and read scan-mode hold +0.050 ns at the fast
corner) and 08ec5f9 those under 100 ps; neither has been routed on this
database.
