============================================
place_02: first placement of the real design
============================================

Run
===

Synthesis to detailed placement on the planned floorplan, with the RTL as it
stood at 21:00 (``FLOW_VARIANT=base``, ``PLACE_DENSITY`` 0.78)::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
        FLOW_VARIANT=base NUM_CORES=4 GPL_TIMING_DRIVEN=0 place

Slack was read afterwards in a session of its own with both corners loaded
and placement parasitics (``build/flow/logs_runs/place_02_slack_*.log``).

Diagnosis
=========

Two earlier attempts stopped in global placement. The first lost its
placement to the spare-cell hook, which read ``MACRO_PLACE_HALO``, a variable
the flow erases after the floorplan stage. The hook now takes its places from
the rows alone. The second, and a repeat with routability off, aborted in
timing-driven mode::

   stl_vector.h:1130: ... operator[] ... Assertion '__n < this->size()' failed.
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)
   Command terminated by signal 6

The abort comes in the second timing pass, the same in both runs, so
``GPL_TIMING_DRIVEN`` is 0 and timing is left to the repair after placement.
``GPL_ROUTABILITY_DRIVEN`` is 0 as well.

After global placement the slack is meaningless (-542 ns), because the reset
and scan enable nets are not yet buffered. After repair and detailed
placement the worst setup path of the core clock is 21.2 ns long::

   Startpoint: u_core.u_labeler.u_in_queue.read_ptr$_DFFE_PN0P_
   Endpoint:   u_core.u_labeler.queue[2][9]$_DFFE_PP_
   -13.483   slack (VIOLATED)

It passes through about 50 cells, so it is a depth problem in the labeler's
intake rather than one of placement. The worst slack overall (-22.9 ns) is
the ``set_max_delay`` bound into ``u_boundary.chain[0]``. The outputs of the
``out_clk`` group show required times of 16,670 ns, which points at a unit
mismatch in the output constraints.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Worst setup slack, slow corner (ns)
     - -541.96
     - -22.91 (clk group -13.48)
   * - Total negative setup slack (ns)
     - -4,137,453
     - -30,939
   * - Worst hold slack, fast corner (ns)
     - -0.693
     - -0.686
   * - Cell and macro area
     - 2.618 mm²
     - 2.709 mm²
   * - Utilization of the L
     - 79.4%
     - 82.1%
   * - Standard cells
     - 88,189
     - 100,156
   * - Spare groups (5 cells each)
     - 366 on a 72 um grid
     - worst flop to spare 123.7 um
   * - Run time
     - 3.3 min
     - 3.5 min (repair) and 3.7 min

Synthesis took 2.8 minutes and the floorplan 2.1 minutes, on 4 threads.

Checks
======

``check_floorplan.py`` on ``3_place.odb`` passes every item except
utilization (82.1% against 40 to 60%). ``check_power_grid`` found every
macro's supply pins unconnected, which led to place_03. Global routing was not
run.
