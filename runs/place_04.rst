===========================================
place_04: die sized to the measured area
===========================================

Run
===

The RTL and flow of commit 20578cf (labeler timing pass two, run FIFO narrowed,
tie cells shared, die 3,060 um, placement density 0.65), from a clean
checkout::

   make place-gp THREADS=6
   make place THREADS=5
   make -k placed-check early floorplan-check THREADS=4

Timing was then read at the slow corner with placement parasitics and ideal
clocks, with the project SDC in the flow's mode, by a short OpenSTA script
kept in the build folder, outside the repository.

Diagnosis
=========

At the planned 2,640 um die the L was 80.6% full (place_03). The
specification's sizing rule, applied to the measured area, gives a 3,060 um die
and a 2,350 um core, and the L now holds cells and macros at 50.5% after global
placement and 52.3% after repair. Sharing one tie-high cell among eight
``RESET_B`` pins removed 7,877 tie cells.

The macro rows were kept at their place_03 positions from the core's lower-left
corner, so the macros and the logic sit in the south-west of the larger L and
the north end of the west arm and the east end of the south arm hold only
spares. The rows should follow the arms' new length in the next run.

The core clock misses by 10.6 ns. The worst paths by group::

   GROUP clk     -10.581 u_core.u_merger.state[0] -> u_core.u_merger.u_box_grid.addr_q[2]
   GROUP tck      -0.328 u_tap.tdo -> jtag_tdo
   GROUP out_clk  -1.709 u_core.u_out.out_data[14] -> out_data[14]
    -7.562 u_core.u_labeler.read_delay[*] -> u_core.u_labeler.u_scan.next_mask[*]
    -6.727 u_core.u_labeler.write_bank -> u_core.u_labeler.arrival[*]
    -5.741 u_core.u_run_fifo.read_ptr[*] -> u_core.u_labeler.entry[*][*]

The merger's state register decodes into wide selects of the grid address and
the candidate registers in one cycle, and the labeler's bank and read-delay
flops fan out to the 512-label state before the group registers. Both need
their control decoded a cycle earlier. The output and TDO paths are judged
before the clock tree, with ideal clocks, so their figures will move. The
``clk`` to ``u_boundary.chain`` path (-24.4 ns) is the clock port sampled as
data by its observe-only cell through the unbuffered clock net, which the tree
replaces.

The placed-database check failed on this run in two ways that were real
faults, and both were fixed for the next run: 13,155 scan-enable pins had no
timing check (the flow gave the test pins no input delay), and the 1,765 spare
cells had no supply connection (``global_connect`` now follows their
placement). The early sign-off run failed on two test-pin exceptions that match
no path in any mode and on the divided clock's missing period entry, also fixed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - place_03 (2,640 um die)
     - place_04 (3,060 um die)
   * - Standard cells after global placement
     - 85,918
     - 79,373
   * - Standard cells after detailed placement
     - 97,489
     - 94,293
   * - Standard cell area after repair
     - 1.547 mm²
     - 1.554 mm²
   * - Utilization of the L
     - 80.6%
     - 52.3%
   * - Worst setup slack, ``clk`` group
     - -13.08 ns
     - -10.58 ns
   * - Total negative setup slack
     - -29,581 ns
     - -8,077 ns
   * - Worst hold slack, fast corner
     - -0.685 ns
     - -0.686 ns
   * - Spare cells
     - 1,755
     - 1,765 (353 groups, 2.2% of 79,730 instances)

Not checked
===========

Global routing, the clock tree and timing repair after it were not run. The
floorplan check passed every item on the global-placement database.
