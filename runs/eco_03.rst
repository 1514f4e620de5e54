=====================================
eco_03: three more ECO rounds on eco_02
=====================================

Run
===

``flow/eco.tcl`` of commit 4cbe346 on eco_02's output (the layout of
signoff_04), eight threads, one OpenROAD session a round, in two starts:

::

   ECO_THREADS=8 ECO_START=6 ECO_IN=.../eco/6_1_fill.odb ... openroad flow/eco.tcl   # rounds 6-7
   ECO_THREADS=8 ECO_START=8 ECO_IN=<round 7 output> ... openroad flow/eco.tcl       # round 8
   make -o .../eco/6_1_fill.odb .../eco/6_final.odb THREADS=12   # final report and GDS of the eco variant
   make -o .../eco/6_1_fill.odb gds                              # seal ring, fill, finished GDS

Rounds 6 and 7 ran with a state of the script that lacked the slow-edge
buffering and the eighth default round, and was otherwise that of commit
4cbe346; round 8 ran with the committed script. The
output became the eco variant's ``6_1_fill.odb``; eco_02's files were kept
aside. Each round took about 40 minutes, most of it detailed routing and
extraction.

Cause
=====

signoff_04 read -0.256 ns of setup at the slow corner in func mode. Its worst
paths run from the pixel FIFO's ``read_select`` registers to ``beat_entry``
through two delay cells (0.92 and 1.34 ns) that eco_02's fast scan_shift round
had put on the storage-to-``beat_entry`` cone. In the scan modes ``pix_clk``
and ``clk`` are timed in phase, so that cone needs hold there, but the read
pick shares every net of it after the first gate, and a hold round sees only
its own corner and mode.

The labeler's ``u_scan.next_mask`` paths (-0.145 ns) carry four 1x gates in a
row, each driving 50 to 80 fF of wire with an edge of 0.9 to 1.2 ns. The
resizer judged its changes on placement estimates, which read those wires
short: round 6 ended at +0.026 ns in its own reading and at -0.088 ns after
routing and extraction.

Fixes
=====

* A slow func round removes the hold delay cells on the worst path of each
  endpoint under 0 ns, and writes the nets of the same-clock paths under
  2.5 ns to those endpoints, and of each endpoint's worst path under 1 ns, to
  a list that later hold rounds hold as dont_touch. The hold repair then
  works at the launching side (here the storage registers' outputs).
* A slow func round gives every gate on a path within the 0.1 ns margin whose
  output edge is slower than 0.6 ns a 4x buffer beside it, on the extracted
  parasitics, before the resizer runs.
* The six SRAM read outputs over capacitance were buffered by the bus-pin fix
  of commit 0e8febb, its first round.

Rounds
======

Slacks are OpenROAD's on the previous round's extraction, with the
capacitance scaled by corner (slow 1.12, fast 0.88).

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Before
     - Before routing
     - After routing and extraction
   * - 6, slow, func
     - removed 6 delay cells (hold24617, hold24619 to hold24621, hold24624,
       hold24625); 6 SRAM read outputs buffered (4x); design rules: 1
       buffer, 1 cell resized; setup: 2 buffers, 6 cells resized, pins
       swapped on 18; 4,738 nets listed for later hold rounds; 1 diode
     - -0.256 / +0.119 ns
     - +0.026 / +0.119 ns (after the removal alone -0.145 ns)
     - -0.088 / +0.119 ns
   * - 7, fast, scan_shift
     - hold: 100 delay cells at 4 endpoints, all on the storage registers'
       outputs, with the 4,738 listed nets kept out
     - hold -0.135 ns
     - hold +0.050 ns
     - hold +0.050 ns
   * - 8, slow, func
     - 25 slow edges buffered (4x) on paths within 0.1 ns; nothing else to
       repair; 2 diodes
     - -0.088 / +0.119 ns
     - +0.026 / +0.119 ns
     - +0.026 / +0.119 ns (``jtag_tdo``)

OpenROAD's antenna check read no net in each round's output.

Check run
=========

``signoff run --only parasitics,slack,electrical,clocks,antenna --out
build/signoff/p05 -j 8`` on the eco variant's final database, with the
pending list of signoff_04: parasitics, clocks and antenna pass; slack and
electrical failed only for their pending rows, with nothing failing under
them (setup slack 0.0256 ns, hold slack 0.0497 ns over every mode and
corner; no pin over its slew or capacitance limit apart from the 22 pad
pins that face the board). The rows were removed.

Sign-off
========

See ``runs/signoff_05.rst``.
