===============================================
cts_01: clock tree and repair on the final RTL
===============================================

Run
===

Commit f56a3c7 (pixel FIFO and extractor timing pass, output unit's idle flag
registered) with the flow of route_02, from an empty work folder up to the
clock tree and the repair after it::

   make -C $FLOW_HOME ... cts NUM_CORES=10

Timing was read on ``4_1_cts.odb`` at the slow corner, functional mode,
propagated clocks and placement parasitics, with one corner loaded.

Result
======

The paths that led route_02 after its repair are gone: the pop toggle of the
output unit no longer reaches the core's quiet counter or the status
register, and the pixel FIFO's read pick is at -0.13 ns. The labeler's
line-end group flags into the scanner's next mask now lead::

   GROUP clk     -0.865 u_core.u_labeler.group_line_end[1] -> u_core.u_labeler.u_scan.next_mask[1]
   GROUP tck     -1.794 u_tap.tdo_enable -> jtag_tdo
   GROUP out_clk  2.777 u_core.u_out.out_data[0] -> out_data[0]
   tns -4.57
     -0.263 u_core.u_labeler.u_scan.pending_page[*] -> u_core.u_labeler.u_scan.next_mask[*]
     -0.132 u_core.u_pixel_in.read_select[*] -> u_core.u_pixel_in.beat_entry[*]
     -0.110 u_core.u_labeler.forward_from[*] -> u_core.u_labeler.lookup_index[*][*]

.. list-table::
   :header-rows: 1

   * - Figure
     - route_02 (3078cb2)
     - cts_01 (f56a3c7)
   * - Worst setup slack, ``clk``, after repair
     - -0.719 ns
     - -0.865 ns
   * - Total negative setup slack (with ``jtag_tdo``)
     - -5.48 ns
     - -4.57 ns
   * - Standard cells after the tree and repair
     - not counted
     - 106,102 (1.848 mm², 17,267 buffers)
   * - Scan
     - 13,830 flops, 8 lockup latches
     - 13,901 flops, 8 lockup latches
   * - Spares at global placement
     - 2.6%
     - 2.5% of 84,583 instances

The worst ``clk`` path moved by placement rather than by the RTL change: the
labeler's group flags were at -0.06 ns in route_02. The bar of -0.42 ns is
still missed by 0.45 ns on one path group.

The scan-shift and reset netlist simulations (``make netlist-sims`` on this
run's ``4_1_cts.odb``) passed: all four chains shifted bit for bit over 3,733
clocks, and no control output was unknown after reset.

Not checked
===========

Hold was read at the slow corner only (-0.089 ns). Global routing was not run
on this database.
