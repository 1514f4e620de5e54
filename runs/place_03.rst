===========================================
place_03: macro supplies joined to the grid
===========================================

Run
===

The same flow as place_02 on the RTL as it stood at 21:14, with the macro grid
links and the row cut below the held corner (``FLOW_VARIANT=grid``)::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
        FLOW_VARIANT=grid NUM_CORES=4 place

Diagnosis
=========

In place_02 ``check_power_grid`` reported every macro supply pin unconnected,
with 856 Metal4 and 144 Metal5 shapes isolated::

   [WARNING PSM-0039] Unconnected instance u_core.u_labeler.u_run_buffer.u_run_start0.g_512x32.u_macro/VDDARRAY! ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

``pdngen`` cuts the core TopMetal1 straps at each macro, and TopMetal1
stripes added to the macro grids were trimmed to the span between their own
vias and fell on the wrong pitch. ``pdn_macro_links.tcl`` now runs after
``pdngen``. It bridges each cut TopMetal1 strap over the macro, puts a via
wherever a bridge crosses a macro strap of its own net, and removes the other
net's pin stacks and fill shapes from under the bridge (618 shapes, about
one stack in seven).

A second check then showed 25 cells in the row just below the held corner
without a top rail, because the corner's Metal1 obstruction starts exactly on
that rail. The row is now cut at the corner's west edge like the rows inside
it.

The floorplan check on ``3_3_place_gp.odb`` found 70 cells overlapping the
held corner, since global placement is not legal. The spare-cell hook now
ends with ``detailed_placement``, and the corner is empty at that stage too.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Worst setup slack, slow corner (ns)
     - -543.05
     - -21.44 (clk group -13.02)
   * - Total negative setup slack (ns)
     - -4,063,027
     - -28,860
   * - Worst hold slack, fast corner (ns)
     - -0.686
     - -0.685
   * - Standard cells
     - 85,918
     - 97,479
   * - Standard cell area
     - 1.459 mm²
     - 1.547 mm²
   * - Utilization of the L
     - 77.9%
     - 80.6%
   * - Spare cells
     - 1,755 (351 groups)
     - worst flop to spare 98 um
   * - Run time
     - 3.4 min
     - 3.6 min (repair) and 3.7 min

``check_power_grid`` now reports every shape on VDD and VSS connected. The
worst core-clock path is again the labeler's intake into ``queue``
(20.8 ns). Global routing was not run.

Checks
======

``check_floorplan.py`` on ``3_3_place_gp.odb`` and on ``3_place.odb`` passes
every item but utilization.
It was shown to fail on bad input in three ways:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``3_place.odb`` with ``u_comp_hi`` turned to ``MX`` by ``setOrient``
     - exit 1, ``FAIL macro u_comp_hi orientation MX, planned R0``
   * - the configuration with the held corner moved 300 um west
     - exit 1, 10,441 instances, 172 rows and 39,625 grid shapes in the corner
   * - a database path that does not exist
     - exit 2, ``FAIL input: cannot read database``
