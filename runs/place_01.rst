====================================
place_01: first floorplan of the RTL
====================================

Run
===

Synthesis and floorplan of the committed RTL (``FLOW_VARIANT=base``), with
the planned 2,640 um die and the macro rows of ``flow/config.mk``::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
        FLOW_VARIANT=base NUM_CORES=4 floorplan

Lines from the logs::

   synth_stat:      153619 cells (79462 of them ABC buffers)
   2_1_floorplan:   [INFO RSZ-0042] Inserted 9801 tie sg13g2_tiehi instances.
   2_1_floorplan:   [INFO FLW-0911] scan flops: 12930 swapped, 161 left plain
   2_4_floorplan:   Design area 2560543 um^2 69% utilization.

Diagnosis
=========

The standard cells come to about 1.45 mm² after the scan swap, against the
0.6 mm² of the plan, so cells and macros fill 77.6% of the L before the clock
tree and repair. The largest units at the first synthesis (without ABC's
buffers) are the merger (18,700 cells), the labeler (16,600), the run FIFO
(14,600, 3,120 flops for 32 entries of the full item) and the pixel interface
(7,300, a 64-entry FIFO in flops). Every flop without a reset also takes its
own ``sg13g2_tiehi`` (9,801 cells).

The first power grid left the macro straps unconnected: ``pdngen`` cut the
core TopMetal1 straps around each macro, because the macro grids use that
layer, and the TopMetal2 straps over the pins met nothing. The macro grids were
then given TopMetal1 straps of their own, which did not join them either
(place_03 has the fix that holds).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Standard cells (no ABC buffers, with ties)
     - 32,000
     - 84,260
   * - Flops
     - 
     - 13,091
   * - Cell and macro area
     - 1.71 mm²
     - 2.56 mm²
   * - Utilization of the L
     - 52%
     - 77.6%
   * - Free Metal5 tracks over a macro
     - 50% at least
     - 94 to 97%

Not checked
===========

The floorplan check passes every item except utilization (and placement,
which comes later). The die was not resized: at 52% the L would need about
4.9 mm², a core of about 2,350 um and a die of about 3,060 um.
