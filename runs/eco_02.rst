=====================================
eco_02: timing ECO on route_06
=====================================

Run
===

``flow/eco.tcl`` on route_06's filled, routed database, one OpenROAD session
per round, in two starts:

* rounds 1 and 2 (slow func, slow scan_shift) with the script of commit
  6e99646, four threads, from route_06's ``6_1_fill.odb``;
* rounds 3 to 5 (slow func, fast scan_shift, fast func) with the script of
  commit 49b8d82, eight threads, from round 2's output
  (``ECO_START=3``). Round 3 of the first start was stopped before it wrote
  anything.

::

   ECO_THREADS=4 ECO_IN=.../base/6_1_fill.odb ... openroad flow/eco.tcl          # rounds 1-2 (6e99646)
   ECO_THREADS=8 ECO_START=3 ECO_IN=.../6_1_fill_2_slow_scan_shift.odb ... openroad flow/eco.tcl   # rounds 3-5 (49b8d82)
   make gds THREADS=12                                # final report, GDS and finished GDS of the eco variant

The output became the eco variant's ``6_1_fill.odb``; eco_01's variant was
kept aside. ``make eco`` from route_06 with the committed script would run
all five rounds with the scaled reading; rounds 1 and 2 here read the
extraction unscaled.

Rounds
======

Slacks are OpenROAD's on the flow's or the previous round's extraction:
unscaled in rounds 1 and 2, and with the capacitance at each corner's factor
(slow 1.12, fast 0.88, as sign-off's parasitics are scaled) from round 3.

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Setup / hold before
     - Before routing
     - After routing and extraction
   * - 1, slow, func
     - kept route_06's 14,726 decaps; removed the flow's 66 hold buffers
       behind 6 outputs of registers on the divided clock; moved 4 clock
       pins from a trunk net to leaf nets; design rules: 4 cells resized, 46
       buffers in 56 nets, 10 long nets buffered at their drivers; setup: 5
       buffers, 13 cells resized; hold: 99 buffers. Cells moved at most
       18.2 um. Antennas: 15 nets found after routing, 23 diodes, none left
       on OpenROAD's check
     - -1.341 / -0.736 ns
     - +0.034 / +0.051 ns
     - -0.268 / +0.042 ns
   * - 2, slow, scan_shift
     - hold: 43 buffers (the pixel write pointer into its synchronizer)
     - hold -1.298 ns
     - hold +0.063 ns
     - hold +0.070 ns
   * - 3, slow, func (scaled)
     - design rules: 3 cells resized, 17 buffers in 31 nets; 3 long nets
       buffered; setup: 15 buffers, 33 cells resized, pins swapped on 36;
       hold: 7 buffers. Antennas: 3 diodes
     - -0.937 / -0.002 ns (the same database read -0.268 ns unscaled)
     - -0.104 / +0.059 ns (2 endpoints: the labeler's ``u_scan.next_mask``,
       which the resizer could not repair further)
     - -0.145 / +0.059 ns
   * - 4, fast, scan_shift (scaled)
     - hold: 34 buffers at 15 endpoints (pixel intake ``beat_entry``).
       Antennas: 1 diode
     - hold -0.213 ns
     - hold +0.050 ns
     - hold +0.042 ns
   * - 5, fast, func (scaled)
     - hold: 16 buffers at 7 endpoints (output unit into ``out_data``)
     - hold +0.013 ns (under the 0.05 ns margin)
     - hold +0.052 ns
     - hold +0.052 ns

Every signal net with two or more pins had a wire in round 2's output
(an own count in OpenROAD); OpenROAD's antenna check read no net in each
round's output.

The guard against a wrongly scaled extraction was seen to fail: a round given
sign-off's slow extraction (C_UNIT 1.12 pF) as the flow's stopped with
FLW-0978.

Sign-off
========

See ``runs/signoff_04.rst``.
