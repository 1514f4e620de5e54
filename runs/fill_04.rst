===================================================
fill_04: fill kept off the worst setup paths' wires
===================================================

Cause
=====

On route_12's repaired database (the repair of 40ae941) the fill estimate
read a worst setup slack of -0.1746 ns, -0.1888 ns with the fill of the
finished GDS counted, and a largest loss on one path of 0.2455 ns, more
than the repair's setup margin of 0.2 ns. The largest losses fell on the
labeler's ``queue[*][0]`` registers, about 23 fF added on each path, which
went from +0.23 to +0.29 ns to about 0 ns. One of their nets,
``_086991_``, has 77.6 fF of wire and gained 8.3 fF. The fill of fill_02
keeps 1.5 um from signal wires on its own layer and 0.5 um from those above
and below, but the window fill that tops up 800 um windows under 26% comes
to 0.42 um of its own layer's wires and may lie over or under the
neighbouring layers' wires. It does not know which wires carry the worst
paths, so some of its tiles land beside and across them.

Fix
===

Commits b70732e and c4b6b62 give the fill a keep-out around the worst
setup paths' wires.

* ``scripts/fill_cap.py --step critical`` extracts and times the repaired
  database as the estimate's paths step does (``func``, slow corner,
  OpenRCX with capacitance times 1.12) and writes ``critical.txt``, the
  routed wire shapes of every net on the worst path of each endpoint under
  0.5 ns and of the 100 worst endpoints. It shares the path query and the
  wire listing with the paths step. The bound is twice the largest loss
  read on route_12, so an endpoint left off keeps positive slack after
  twice that loss.
* ``scripts/finish_gds.py -rd critical=FILE`` keeps the base fill, the
  metal fill, the window fill and the flow's own fill 2.52 um from those
  wires on their own layer and 1.05 um from them on the layers directly
  above and below (the Activ and GatPoly fill from critical Metal1). 2.52 um
  is the largest spacing in the kit's extraction rules, beyond which they
  count no neighbour; 1.05 um is about twice the dielectric between two
  metals. The window fill finds its tiles outside the keep-out and reports
  a window under 25% as before. The script stops when less than 95% of a
  layer's listed wires lie on drawn metal.
* ``make gds`` writes the list from the repair's ``6_final.odb`` into
  ``build/fill_critical`` and passes it in. The list has a content stamp,
  so the GDS is redone when it changes, and the list is redone when
  ``fill_cap.py`` or the constraints change.

Run
===

Inputs were route_12's repaired ``6_final.odb``, ``6_final.gds`` and
``6_final.sdc`` and its seal ring, copied into the build folder. ``make
gds`` ran with ``THREADS=3 FINISH_JOBS=3`` and with the repair's results and
the seal ring marked as old (``-o``), so that only the list and the
finishing step ran. ``make fill-estimate`` then ran at one thread,
unchanged, beside sign-off's DRC (check run drc_fill, ``--only drc -j 3``).

.. code-block:: text

   FILL critical paths 245 under 0.5 ns or among the 100 worst, nets 1419 wire_shapes 13550 slack -0.174626 to 0.499917
   finish_gds: critical wires metal1 0, metal2 3694, metal3 2738, metal4 731, metal5 243 from build/fill_critical/critical.txt (14 s)
   finish_gds: metal2 window fill, 62556 tiles kept in 15 windows, 9% of their area (at most 40% of a tile's) over or under signal wires (636 s)
   finish_gds: metal4 windows: 15 under 26% before the window fill, lowest now 26.0% (or more) at (1200,1600;2000,2400); drawn metal read in 67 parts (683 s)
   finish_gds: wrote build/gds/orontes_seg.gds (695 s)
   FILL worst_slack -0.1746 with_fill -0.1752 largest_loss_ns 0.0158 largest_added_cap_ff 4.54

The list took about 2 minutes at 3 threads. The finishing step took 695 s
with three layer processes at once (the largest 1.94 GB). Every window of
Metal1 to Metal5 reached 26% by the script's own reading, and no window
was reported under 25%. The window fill kept 62,556, 43,661, 43,958 and
10,671 tiles on Metal2 to Metal5 (15, 15, 15 and 1 windows). The estimate's
100 worst endpoints and their 744 nets are the same as in route_12's
estimate.

Result
======

.. list-table:: Fill estimate on route_12's repaired database, 100 worst setup endpoints (slow corner, ``func``)
   :header-rows: 1

   * - Figure
     - Fill of route_12's GDS
     - Fill with the keep-out
   * - Worst setup slack (ns)
     - -0.1746
     - -0.1746
   * - Worst with the fill counted (ns)
     - -0.1888
     - -0.1752
   * - Largest loss (ns)
     - 0.2455 (``queue[1][0]``)
     - 0.0158 (``intake_xmax[10]``)
   * - Mean loss (ns)
     - 0.0718
     - 0.0063
   * - Largest added capacitance (fF)
     - 48.05
     - 4.54
   * - Mean added capacitance (fF)
     - 12.48
     - 1.12
   * - Endpoints under 0.2 ns with the fill
     - 31
     - 5
   * - Fill shapes near the paths' wires
     - 20,771
     - 13,984

A scratch KLayout script (not kept) measured the fill inside the keep-out
of the 245 listed paths' wires. The new GDS has none on any layer. Route_12's
GDS had 9,242, 8,293, 7,983 and 7,232 um² of fill within 2.52 um of the
listed wires on their own layer (Metal2 to Metal5), and 556, 634, 1,037 and
255 um² directly over or under listed wires of the neighbouring layers.

The ``queue[*][0]`` paths now gain 1.6 fF each and keep +0.218 to
+0.275 ns with the fill counted, against -0.002 to +0.055 ns before, and
``_086991_`` gains 0.26 fF instead of 8.3 fF. The estimate still fails, on
``beat_entry[15]``, whose slack is negative in the database itself; the
fill costs it 0.0006 ns.

Wider reading
=============

The estimate's steps were run again by hand on the 1,000 worst endpoints
(``--paths 1000``, 998 endpoints up to +1.025 ns, at one thread), once
with each GDS, to see the paths that the list leaves out. Two endpoints of
the pixel FIFO are listed twice there, in two clock groups, and the
estimate compares each listing with the endpoint's worst slack. So the
table takes each endpoint's worst listing.

.. list-table:: Fill estimate on the 1,000 worst setup endpoints of route_12's repaired database
   :header-rows: 1

   * - Endpoints
     - GDS
     - Worst with fill (ns)
     - Largest loss (ns)
     - Mean loss (ns)
     - Largest added capacitance (fF)
     - Mean added capacitance (fF)
     - Crossing 0.2 ns
   * - 245 under 0.5 ns (listed)
     - route_12
     - -0.1884
     - 0.2469
     - 0.0711
     - 48.9
     - 12.9
     - 33
   * -
     - keep-out
     - -0.1749
     - 0.0613
     - 0.0113
     - 6.3
     - 1.6
     - 3
   * - 753 from 0.5 to 1.025 ns (not listed)
     - route_12
     - +0.3038
     - 0.3115
     - 0.0815
     - 58.2
     - 14.1
     - 0
   * -
     - keep-out
     - +0.3012
     - 0.2867
     - 0.0395
     - 59.1
     - 5.8
     - 0

"Crossing 0.2 ns" counts endpoints at 0.2 ns or more in the database that
fall under 0.2 ns with the fill counted. The endpoints that the list leaves
out lose half as much on average, and none comes within 0.3 ns of failing.
Their largest losses stay, on the labeler's ``label`` and
``group_line_end`` registers (up to 0.287 ns and 59 fF), whose wires are
not on the list. Among the listed endpoints the largest loss is 0.061 ns
on the labeler's ``skip`` against 0.016 ns in the 100-path estimate,
though the nets of its listed path gain only 2.2 fF. The fill counted here
lies near 3,434 nets instead of 744, and the worst path to ``skip`` in the
reading with the fill is probably another path than the listed one, whose
nets are not on the list.

Checks of the change
====================

The list's content stamp was tried after c4b6b62 changed
``fill_cap.py``: ``make gds`` wrote the list again, found its content the
same, and left the GDS as it was.

The list check was seen to fail: with every shape of ``critical.txt``
moved 10 um to the east, the finishing step stopped after 8 s with "only
20% of the critical Metal2 wires ... lie on drawn Metal2: the list is not
of this layout", and a line with four fields stopped it with "unparsed
line". Neither wrote a GDS.

Sign-off DRC
============

Sign-off's DRC ran on the new GDS and route_12's database (check run
drc_fill, ``--only drc -j 3``, 93 minutes beside the estimates) and
passed: every database shape and cell is in the GDS, and the main, wells
and density decks (591 rules) leave no marker. The 867 bond-pad markers
inside the kit's pads are not counted, and the kit's extra rules were not
run, as in every sign-off of this chip.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5567 s

.. list-table:: Density deck, global density per layer (windows 800 um, 25 to 75%)
   :header-rows: 1

   * - Layer
     - Route_12's GDS (its sign-off run)
     - Keep-out
   * - Metal1
     - 48.98%
     - 48.97%
   * - Metal2
     - 40.85%
     - 40.83%
   * - Metal3
     - 49.38%
     - 49.38%
   * - Metal4
     - 50.03%
     - 49.99%
   * - Metal5
     - 55.18%
     - 55.07%

Not checked
===========

The keep-out's effect on timing was judged only by the estimate, which
counts fill within 2 um of the paths' wires and has no coupling to a
diagonal neighbour in its extraction rules, so no figure here measures the
1.05 um margin on the layers above and below. Only the worst path of each
endpoint is listed, so a second path to a listed register can take fill
(``skip`` above). Endpoints over 0.5 ns are not on the list, and ``make
fill-estimate`` reads only the 100 worst; the wider reading was run by
hand. LVS, the kit's extra rules and the rest of sign-off were not run on
the new GDS. The metal-only ECO's GDS (``make eco``) is still finished
without a list. The finishing step ran at three jobs, not the Makefile's
five, whose output is the same (fill_03).
