===========================================================================
route_15: make signoff of the current RTL with the design repair's margins
===========================================================================

Run
===

``make signoff`` in a fresh clone of commit 0c4e730, started at 19:22:50 on
an empty build folder. Its RTL carries every change since route_14: the
merger's search decision after an eviction (3edeb94), the intake's discard
through the BIST hand-back and ``READY`` with a waiting request (407af13),
and the merge engine's row counts, direct loop entry and victim order
(merge_04). Its constraints bound the SPI pins at 5.5 and 11.0 ns
(33789b1), its flow repairs the design to 70% of the slew and 80% of the
capacitance limits after placement and after global route (1dea560), and
the metal-only ECO's finishing step gets the ECO's own critical list, with
the fill estimate and the keep-out check on the ECO's GDS (f5147c5).
Beside the flow ran a mutants and coverage check at 2 jobs (until 20:17),
``make bench`` at one job, and from 20:45 the CI command in a clean clone.

A first start of commit 1dea560, without merge_04, ran from 18:21 and was
stopped at the end of global route when merge_04 was merged, so that the
run carries every change. Its figures are in the table beside route_15's.

Flow
====

At 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - First start (1dea560)
   * - Synthesis
     - 3.2 min
     - 147,162 cells with ties and macros
     - 143,135 cells
   * - Floorplan
     - 3.2 min
     -
     -
   * - Placement
     - 16.1 min
     - the design repair put in 11,495 buffers on 2,391 nets and resized
       138 cells; 1,985 spares (2.6% of 75,196 instances)
     - 11,081 buffers on 2,371 nets (+3.7% area), 121 cells resized
   * - Clock tree
     - 14.7 min
     - 259 hold buffers (route_14: 267)
     - 274 hold buffers
   * - Global route
     - 20.9 min
     - 8.66 m, no overflow; the flow reads -0.05 ns (tns -0.18 ns); 44
       hold buffers (route_14: 116)
     - 8.47 m, no overflow; -0.05 ns (tns -0.16 ns)
   * - Detailed route (with the antenna rounds)
     - 78.2 min
     - 0 violations after the 4th pass of the first route (47 min); 50 and
       1 diodes in the antenna rounds, 0 violations after each
     - stopped before
   * - Fill cells, density fill, final report
     - 10.1 min
     - the flow's final report reads -0.08 ns worst (tns -0.12 ns), +0.03 ns
       on ``clk`` registers (one timing mode for both corners)
     -
   * - To the post-route repair
     - 2 h 28 min
     - route_14: 2 h 31 min, with a detailed route of 85.5 min
     -

The detailed route converged in 4 passes where route_14 needed more and took
85.5 minutes with its antenna rounds. The run shared the machine with the
checks named above.

The long bench (``limits +long``, ``page_sync +long``) ran beside the flow.

Post-route repair
=================

Round 1 (repair script as in route_14, 12 threads) started at 21:51. Its
readings of the routed database, each mode at each corner in a timing mode
of its own, and after its edits (placement parasitics of the new cells,
before their routing):

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - Input
     - After the edits
     - route_14's input
   * - ``func`` setup, slow, registers
     - -1.514 (``u_out.head[17]``)
     - +0.211 (``u_merger.side_data[37]``)
     - -2.007 (``u_out.head[24]``)
   * - ``func`` setup, slow, ``jtag_tdo``
     - +0.015
     - +0.015
     - +0.030
   * - ``func`` hold, slow / fast
     - -0.927 / -0.362 (``u_out.out_last``)
     - +0.191 / +0.100
     - -1.460 / -0.557
   * - scan setup, slow, registers
     - +0.404 (``u_merger.clear_addr[4]``, recovery)
     - +0.245
     -
   * - scan hold, slow / fast
     - +0.094 / +0.023 (``u_out.pop_done``)
     - +0.191 / +0.100
     - -0.047 / +0.019

102 endpoints were under 0 ns of setup slack with no delay cell on their
worst paths. The round buffered 104 slow edges on paths within 0.2 ns, 2
outputs within 10% of the slew limit and 11 within 10% of the capacitance
limit (route_14: 5 and 41, without the design repair's margins), and
delayed 605 register outputs on hold misses, 842 cells in all, the largest
move 45.6 um. No SRAM pin was within 10% of a limit. The merge engine's new
logic of merge_04 (row counts, direct entry, victim order) is not among the
worst paths in any mode: the worst register paths after the edits end at
the merger's side queue and column counts with +0.211 and +0.245 ns.

Round 1 after routing
=====================

The first start of round 1 was stopped in its incremental detailed route.
The round was started again at 22:31 in the same clone, moved to commit
c306d75 (documents only since 0c4e730), from the same flow database, as
``make -j 2 gds bench-long THREADS=12`` followed by the second phase's
``make`` line, which are the two steps of ``make signoff`` without its
removal of the build folder. Its readings before and after the edits equal
the first start's to the picosecond. It took 47 minutes.

.. list-table::
   :header-rows: 1

   * - Reading after routing and extraction (ns)
     - Round 1
   * - ``func`` setup, slow, registers
     - +0.189 (``u_merger.work_now``)
   * - setup, slow, ``jtag_tdo``
     - +0.015
   * - ``func`` hold, slow / fast
     - +0.201 / +0.098 (``u_labeler.entry[341]``)
   * - scan setup, slow, registers
     - +0.219 (``u_merger.column_lines[40]``, recovery)
   * - scan hold, slow / fast
     - +0.201 / +0.098

No pin was over its slew or capacitance limit after the round's routing, so
no second round ran. The design repair's margins of 1dea560 removed the
second round that route_12, route_13 and route_14 needed.

With ``-j 2``, the rule that writes the repair variant's final report and
GDS was started twice at once in one folder, because its two targets were
needed by two prerequisites and the rule was not a grouped one. Both were
stopped after five minutes and the rule was made a grouped target (bc4dbd0),
in the flow and ECO variants as well, before the step was run again.

Finished GDS, sign-off and own checks
=====================================

The report and GDS step and the finishing step (seal ring, fill kept off
10,763 critical wires) ended at 23:45, 20 minutes after the restart. The
second phase then ran as ``make signoff`` runs it, at 4 jobs.

The chip's sign-off command (10 jobs, 23:45 to 01:19) gave::

   SIGNOFF PASS orontes_seg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lies outside the project folder, so lock had no locked limits to
compare there. ``signoff run --only lock`` in the project folder passes
(2 of 2). Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.0153 ns (``jtag_tdo``, func, slow), hold +0.0976 ns (fast); 57 of 57
   * - electrical, clocks
     - 28 of 28, 33 of 33
   * - drc, lvs, antenna
     - 0 violations on 3 decks, 30 of 30, pass
   * - power, ir
     - 115.4 mW, 0.66% (7.9 mV) worst rail
   * - bench, gatesim, rtl
     - 17 of 17 (41.8 s of simulation), 24 of 24, 6 of 6
   * - coverage, mutants
     - 97.97% / 96.84%, 90% / 90%
   * - routing, placement
     - 6.65 m, 0 router violations; die 9.82 mm\ :sup:`2`

The hand-off views and their read-back check passed (23:54, 23:58). Of
the project's own checks, the BSDL check against the netlist and the
pads, the scan, reset and TAP netlist simulations, the fill estimate and
the fill keep-out passed. The fill estimate read +0.0153 ns without fill
and +0.0151 ns with it, the largest loss on one of the 100 worst paths
0.018 ns (route_12 without the keep-out: 0.246 ns), and the keep-out check
found 0 fill shapes inside the keep-out of the 10,763 critical wires.

The final-layout check failed on one item::

   FAIL largest flop to nearest spare distance 333.8 um, flop u_tap.tdo$_DFFE_NN0P_ to spare386_flop (14961 flops), 2 flops beyond 150 um

The two ``tdo`` registers are moved beside the ``tdo`` pad by the hook
after the tree, but the spares are placed after global placement and
covered those registers at their placed sites. route_14 read 99.9 um,
because its grid happened to have a group within reach of the pad. The
spare script now covers the two registers at the site that the hook gives
them (cc9c6c6). Run on route_15's global placement with its spares taken
out, it places 397 groups and one of them 3.1 um from that site. That
change has not been through a layout run.

Metal-only ECO
==============

The ECO's step in the second phase stopped without a finished GDS::

   make[1]: *** No rule to make target '/6_final.odb', needed by 'build/fill_critical_eco/critical.txt'.

The rule for the ECO's critical list stood ahead of the definition of the
ECO's result folder, so its prerequisite expanded to an empty folder name
(f5147c5). The ECO's database itself was written, and its base-layer XOR
against the chip's GDS read 16 base layers with 0 differences. The rule
was moved after the definition (f55a276) and the ECO's step, its fill
checks and its sign-off were started again by hand at 03:28 at 8 threads
and 12 jobs.

The ECO's finishing step took its own critical list (10,769 wires, from
the ECO's database) and ended at 03:45. Its fill checks ended at 03:57 and
passed: the keep-out check found 0 fill shapes inside the keep-out of those
wires in the ECO's GDS, and the fill estimate read +0.0153 ns without fill
and +0.0151 ns with it, the largest loss 0.018 ns.

Not checked
===========

At the commit that records this run, the ECO level's sign-off (started at
03:57) had not reported. The
run was not one ``make signoff`` from an empty build folder: its first
phase was stopped in the repair and the rest was run by hand in the same
clone with two Makefile fixes, so its time is not the command's.
