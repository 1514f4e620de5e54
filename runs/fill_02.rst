=============================================
fill_02: metal fill kept off the signal wires
=============================================

Run
===

fill_01 found that the metal fill of the finished GDS, which sign-off's
extraction does not see, cost the 100 worst setup paths of signoff_05 up to
0.776 ns, half of it from fill 0.42 um beside the wires and half from fill
directly above and below them. Commit bf7bc25 changes
``scripts/finish_gds.py``:

* Signal wires are the top cell's shapes on Metal1 to Metal5 up to 0.3 um
  wide (routes are 0.2 um; the Metal1 rails are 0.44 um and the Metal5 power
  pads 0.62 um) and the shapes of the router's vias.
* Fill keeps 1.5 um from signal wires on its own layer (0.42 um from other
  metal, as before) and 0.5 um from the footprint of the signal wires on the
  layers directly above and below. In the kit's OpenRCX rules the capacitance
  that a neighbour adds to a 0.2 um wire falls from 0.045 fF/um at 0.42 um to
  about a seventh of that at 1.5 um; 0.5 um is about the 0.55 um of
  dielectric between two metals. The rules have no coupling to a diagonal
  neighbour, so the estimate does not see the 0.5 um margin itself.
* The flow's own fill (the DEF's fill cell, 5 x 2 um tiles 1 um from wires)
  loses its shapes that break either distance.
* The script then measures each layer's 800 um density windows as the kit's
  deck places them. A window under 26% gets more tiles, 0.42 um from its own
  layer's signal wires, which may lie over or under those of the layers
  above and below. The cheapest tiles are kept, as many as bring the window
  to 26%: a tile costs its area over or under such wires and a fifth of its
  area within 1.5 um of its own layer's signal wires (from the same rules: a
  wire over fill gains about 0.18 fF per um² of overlap, fill beside a wire
  about 0.037 fF per um² of the band between 0.42 and 1.5 um).

The rules of the first attempt left the core's windows far too empty:
Metal2 and Metal3 fill came mostly from under and over the dense Metal3 and
Metal2 routing, and the lowest windows fell to 18% (Metal2), 18.5% (Metal3)
and 16% (Metal4) even with fill 0.42 um from the own wires. So the windows'
fallback has to put fill over or under signal wires; it does so only in the
windows that need it and only as much as they need. The first version of
the fallback picked the tiles that cross the fewest wires above or below
(new4 below); reading its boxes near the worst paths showed that 92% of the
Metal2 and Metal3 fill there was window fill, with 311 and 362 shapes within
0.5 um of the paths' own wires, so the second version (the commit) prices a
tile's nearness to its own layer's wires as well.

Both GDS were made from route_09's ``6_final.gds`` (read-only, commit
f1e2025 of the flow) with the seal ring of this commit's die size into
``build/fill02``: the old script (commit 8fd095e) and the new one. The
kit's density deck ran on each (``run_drc.py --density_only``, as ``make
gds-density``; the new GDS's run at one thread instead of two), and the fill
estimate with route_09's ``6_final.odb`` at one thread: its paths step once,
the collection and slack steps for each GDS. route_09 has had no post-route
repair, so its worst setup slack is -3.264 ns and its worst paths differ
from signoff_05's (the labeler's ``remaining`` registers and ``mbist.fail[9]``
lead the loss); what counts is the loss per endpoint.

Result
======

.. list-table:: Density deck (global density per layer; windows 800 um, 25 to 75%)
   :header-rows: 1

   * - Layer
     - Old fill
     - New fill
   * - Metal1
     - 52.31%
     - 47.94%
   * - Metal2
     - 42.34%
     - 38.86%
   * - Metal3
     - 52.25%
     - 47.33%
   * - Metal4
     - 55.37%
     - 47.91%
   * - Metal5
     - 57.28%
     - 50.45%
   * - Windows out of range
     - none
     - none

.. list-table:: Fill estimate on route_09's 100 worst setup endpoints (slow corner, ``func``)
   :header-rows: 1

   * - Fill counted
     - GDS
     - Shapes
     - Worst with fill (ns)
     - Largest loss (ns)
     - Mean loss (ns)
     - Largest added capacitance (fF)
     - Mean added capacitance (fF)
   * - Same layer and the layers above and below
     - old
     - 38,153
     - -3.600
     - 0.934
     - 0.379
     - 141.7
     - 103.6
   * -
     - new4 (first fallback)
     - 14,156
     - -3.295
     - 0.178
     - 0.069
     - 39.7
     - 13.5
   * -
     - new (commit bf7bc25)
     - 11,143
     - -3.301
     - 0.166
     - 0.066
     - 34.8
     - 12.2
   * - Same layer only
     - old
     - 13,895
     - -3.455
     - 0.540
     - 0.218
     - 89.4
     - 59.6
   * -
     - new (commit bf7bc25)
     - 3,664
     - -3.283
     - 0.086
     - 0.034
     - 18.6
     - 6.6

The worst slack with the fill counted stays at ``u_out.head[20]`` (it loses
0.336 ns with the old fill, 0.037 ns with the new). The largest loss falls on
``mbist.fail[9]`` with the old fill (0.934 ns for 82 fF) and on the labeler's
``remaining`` registers with the new (0.166 ns, 35 fF).

Both decks passed (Activ 37.87%, as the base fill did not change). Metal2
keeps 3.9 points above its minimum of 35%, against 7.3 before; Metal5 is
9.5 points under its maximum of 60%, against 2.7.

Near the worst paths' wires the fill overlapping their footprint on the
layer above or below fell from 5,154 um² to 562 um² (Metal2 148, Metal3
140, Metal4 222, Metal5 52), and the fill shapes within 0.5 um of the
paths' wires on their own layer from 4,565 to 617. All of the rest is
window fill: before it, 17 of the 49 windows on Metal2, 16 on Metal3 and
Metal4 and 4 on Metal5 were under 26% (none on Metal1), and the window fill
kept 64,534, 44,345, 43,849 and 10,790 tiles there, of whose area 9, 11, 15
and 8% lies over or under signal wires. Of the flow's fill 2,578, 14,384,
17,837, 53,429 and 52,619 shapes (Metal1 to Metal5) came out.

The first attempt, whose low windows got only fill 0.42 um from their own
wires and none over or under the neighbours' wires, and so stayed at 16 to
24% on Metal2 to Metal5, read a largest loss of 0.237 ns (on
``mbist.fail[9]``) and a mean of 0.036 ns (9.5 fF on average): about half
the mean loss left is the price of the windows' 25% in the core.

The finish step took 32.6 minutes against 9.8 for the old script (2.0 and
1.7 GB at most), beside the 12-thread flow run. Metal1 to Metal5 took 7.7,
11.0, 6.7, 4.2 and 1.8 minutes (old: 3.3, 2.9, 1.5, 1.1 and 0.7). Of
Metal1's, 3.9 minutes go to measuring its windows, whose lower bound is
loose there so that 33 parts of the die are read in full; of Metal2's,
about 7.5 minutes go to the window fill.

Not checked
===========

The estimate ran on route_09, not on a repaired or signed-off layout, so it
says nothing about the setup margin of the next sign-off; the loss there
has to be read again with ``make fill-estimate``. The kit's filler rules
(MFil table), the main deck and LVS were not run on the new GDS of route_09;
route_10's run below found two faults. The
0.5 um margin to the neighbours' wires and the lateral fringe it avoids are
not in the kit's extraction rules, so no figure here measures them. The
window fill's tile price is a proxy from the extraction rules' tables, not
a field solution.

Sign-off DRC and the estimate on route_10
=========================================

The fill of this record was run on route_10's database after one repair
round (``6_final.gds`` of the repair variant, 28 minutes) and read by
sign-off's DRC alone (check run drc_fill10, ``--only drc -j 4``, 90
minutes) and by the fill estimate. The density deck passes (Metal1 to
Metal5 at 48.2, 39.0, 47.4, 48.0 and 50.6%), the main and well decks find
nothing but the bond-pad markers inside the pads, and two items fail:

.. code-block:: text

   fail gds/wires: 5 shapes of the database are missing from the GDS: Metal1 fill,
        which belongs on layer 8/22, Metal2 fill, ... Metal5 fill
   fail rule/M3Fil.a2: 1 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um'
        at (402.00, 1786.98) in orontes_seg

The first is the note above: sign-off requires every database shape in the
GDS, and the finishing step takes some of the flow's fill out. The
post-route repair and the metal-only ECO no longer place the platform's fill
(c151bc0), so the database holds none and all metal fill is the finishing
step's. The second is a window tile placed against a 1 um tile just outside
its window: the window fill read the fill already placed only inside the
windows' bounding box, and a touching shape is not inside it. It now reads
the box grown by the tile gap (b38538c). A script that merges each layer's
fill and counts the shapes found 232,177 Metal3 tiles in 232,174 shapes on
the old output and every layer's tiles apart on the new one, whose window
densities are unchanged (lowest 26.0%).

``make fill-estimate``'s steps on the same database with this fill: worst
setup -0.085 ns becomes -0.226 ns with the fill counted, a largest loss of
0.160 ns and 34.4 fF at most (0.695 ns and 157 fF with the fill of
signoff_05 on the same paths).

The same fill on route_10 with the database's fill taken out first, as the
repair now leaves it (the flow's fill cell of ``6_final.gds`` emptied of
its 529,475 shapes, then ``scripts/finish_gds.py`` of b38538c, 31 minutes):
every layer's tiles lie apart, the windows keep 26%, and the kit's density
deck (``run_drc.py --density_only``) passes Metal1 to Metal5 at 49.1, 40.9,
49.4, 50.0 and 55.3% but fails the top metals, TopMetal1 at 24.8% and
TopMetal2 at 22.9% against 25% (42.6% and 40.9% with the flow's fill). The
finishing step fills only Metal1 to Metal5, so the repair and the
metal-only ECO place the platform's fill again on the two top metals alone
(1faf557).
