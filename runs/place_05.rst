=================================================
place_05: placement after the merger timing pass
=================================================

Run
===

Commit c6c0d40 (merger control one-hot, labeler pass three) with the flow of
commit 165e213 (scan stitching, spares at 2.5%), ``make route THREADS=6``,
stopped during the clock tree stage once run route_01 had shown that the
placement density overflowed global routing. Timing was read on
``3_5_place_dp.odb`` at the slow corner with placement parasitics and ideal
clocks, with the project SDC in the flow's mode.

Diagnosis
=========

The merger's state decode no longer leads. The worst paths by group::

   GROUP clk     -5.150 u_core.u_labeler.u_scan.remaining[1] -> u_core.u_labeler.u_scan.pending_free[0]
   GROUP tck     -0.023 u_tap.tdo -> jtag_tdo
   GROUP out_clk -2.463 u_core.u_out.out_data[2] -> out_data[2]
    -4.193 u_core.u_pixel_in.read_bin[*]  -> u_core.u_pixel_in.beat_entry[*]
    -4.187 u_core.u_merger.state[*]       -> u_core.u_merger.dest_slot[*]
    -3.353 u_core.u_labeler.head_slot[*]  -> u_core.u_labeler.skip
    -3.213 u_core.u_run_extract.flush_enable -> u_core.u_spi_regs.int_status[*]
    -2.531 u_core.u_run_fifo.read_ptr[*]  -> u_core.u_labeler.intake_xmax[*]

Paths that the merger and labeler showed at -0.56 ns and -1.83 ns when each
was placed alone read 2 to 3.5 ns worse in the chip, where their nets run
between macro rows. The pixel FIFO's 64-entry read multiplexer and the
extractor's flush enable, which no timing pass has touched, now appear.
The output bus and ``out_clk`` paths are judged with ideal clocks here.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - place_04
     - place_05
   * - Standard cells after detailed placement
     - 94,293
     - 99,704 (13,179 buffers)
   * - Standard cell area
     - 1.554 mm²
     - 1.639 mm²
   * - Utilization of the L
     - 52.3%
     - 54.0%
   * - Scan flops in chains
     - none
     - 13,694 in 4 chains, 8 lockup latches
   * - Worst setup slack, ``clk`` group
     - -10.58 ns
     - -5.15 ns
   * - Total negative setup slack
     - -8,077 ns
     - -2,304 ns
   * - Worst hold slack, fast corner
     - -0.686 ns
     - -0.689 ns
   * - Spare cells
     - 1,765
     - 2,135 (427 groups, 2.6% of 83,467 instances at global placement)

Not checked
===========

The run did not reach global routing. The floorplan check passed every item on
its detailed-placement database.
