=====================================
eco_01: timing ECO on route_06
=====================================

Run
===

``flow/eco.tcl`` on route_06's filled, routed database
(``6_1_fill.odb``), into the flow variant ``eco``, eight threads, one
OpenROAD session per round. Round 3 ran with the script of commit 902b0a9;
rounds 1 and 2 ran with earlier states of it, before the fixes that this run
called for (see "What changed" and "Stops" below; round 2, a hold-only
round, estimated from global routes where the committed script estimates
from placement)::

   make eco THREADS=8                                  # round 1, then stopped
   ECO_START=2 ECO_IN=.../eco/6_1_fill_1_slow_func.odb ... openroad flow/eco.tcl
   ECO_START=3 ECO_IN=.../eco/6_1_fill_2_slow_scan_shift.odb ... openroad flow/eco.tcl
   make gds THREADS=8                                  # final report and GDS of the eco variant

The first round reads the flow's own extraction (``6_final.spef``), each
later round the previous round's. Slacks below are OpenROAD's at the slow
corner on those extractions, not sign-off's; signoff_03 judged the result.

Rounds
======

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Setup / hold before
     - Before routing
     - After routing and extraction
   * - 1, slow, func
     - removed the flow's 66 hold buffers behind 6 outputs of registers on the
       divided clock; moved the clock pins of 4 ``read_select`` registers
       from a level-9 trunk net (450 to 700 um away) to leaf nets 41 to 52 um
       away; design rules: 4 cells resized, 46 buffers in 56 nets; 10 long
       nets buffered at their drivers; setup: 5 buffers, 13 cells resized;
       hold: 99 buffers at 17 endpoints
     - -1.341 / -0.736 ns (-0.396 ns setup with the buffers removed)
     - +0.034 / +0.051 ns
     - -0.360 / +0.025 ns (one endpoint: the labeler's ``u_scan.pending_page``
       to ``next_mask``)
   * - 2, slow, scan_shift
     - hold: 47 buffers at 16 endpoints (the pixel write pointer into its
       synchronizer)
     - hold -1.298 ns
     - hold +0.063 ns
     - hold -0.017 ns (scan_shift)
   * - 3, slow, func
     - design rules: 5 buffers in 12 nets (SRAM read outputs over their
       capacitance limit); setup: 2 cells resized; hold: 2 buffers
     - -0.360 / +0.025 ns
     - +0.034 / +0.062 ns
     - +0.034 / +0.062 ns

The eco variant's final report then read 107,379 instances with the spare
cells, and the flow's own static IR estimate 0.71% on VDD (not sign-off's
figure).

What changed in the script, and why
===================================

* The resizer estimated the nets that it changed with wire-load models,
  which have no wire: the trial run of the last state strung 1x fanout
  buffers over long nets and read -1.155 ns after rerouting. It now
  estimates from global routes (first round) or placement (later rounds)
  under the extraction, which is read again over the estimates.
* The merged nets of the removed hold buffers keep a global route to their
  first stretch only; the resizer stopped on them (RSZ-0074), so it keeps
  off them and the router takes them.
* Clock pins far from their trunk buffer move to the nearest leaf net of the
  same tree with room under the fanout limit of 8. Moving them inside the
  incremental session stopped the resizer (EST-0104); the moves now come
  before it.
* Outputs over the slew or capacitance limit on the extraction get a buffer
  at the pin (the resizer's estimates did not show them). ``insert_buffer``
  without names crashed (signal 11) on a net with one load; names are given.
  In round 1 the buffers were placed at the driving cell's origin, in the
  committed script at the pin.
* The second slow func round stopped on stale global routes (RSZ-0074) when
  it estimated from them; later rounds estimate from placement.
* A scan_shift round repairs hold in that mode, which the func rounds do not
  see.

Stops
=====

* The first ``make eco`` of this state crashed in ``insert_buffer``
  (above) and was run again.
* The script was edited while round 1 ran, to add the capacitance buffers
  for later rounds; round 1 wrote its database and extraction and then
  stopped on a half-read line, since its sessions read the script again.
  Rounds 2 and 3 were started from its output with ``ECO_START``. The
  script now says it must not be edited while it runs.
* Round 3's first start stopped with RSZ-0074 and was run again with
  placement estimates.

Found afterwards
================

* The script removed the filler cells with ``remove_fillers``, which also
  takes the decap cells: the eco variant has no decap (``make
  layout-final-check``: decap share 0.0%, against 8.7% on route_06 and the
  specification's 8%).
* The script had no antenna repair: sign-off's antenna check found 15 nets
  over the rule on Metal3 in the eco variant (ratio up to 443 against 200),
  among them the new long nets to the box grid's write registers.

The database that signoff_03 judged is that one. The script now removes only
the ``FILL_CELLS`` masters and keeps the decaps, locks unchanged cells while
new and resized cells are legalized, and repairs antennas after detailed
routing as the flow does. A trial of round 1 of that version, stopped before
routing (``ECO_DRY``), kept the 14,726 decaps, moved 188 cells (at most
18.2 um) and reached the same slacks (+0.034 ns setup, +0.051 ns hold). A
whole run of it at four threads routed its first round,
found 15 antenna nets, put in 23 diodes and then read none on OpenROAD's
antenna check; setup -0.268 ns and hold +0.042 ns at the slow corner on its
own extraction after routing. Its later rounds were running when this was
written, and it is not signed off.
