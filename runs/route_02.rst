=====================================================
route_02: spread placement, clock tree and repair
=====================================================

Run
===

The RTL of commit 3078cb2 (merger and labeler timing passes) with the flow
settings of commit 1818578: placement at a target density of 0.50,
routability-driven global placement, Metal2 adjustment 0.5, ten extra global
routing iterations with ``-allow_congestion``::

   make route THREADS=8

Timing was read at the slow corner, functional mode, with placement
parasitics, on ``3_5_place_dp.odb`` (ideal clocks, before timing repair) and
on ``4_1_cts.odb`` (propagated clocks, after the tree and the repair in
``flow/post_cts.tcl``).

Placement
=========

The cells now cover the whole L (the layout picture in the README), with
100,779 standard cells (1.654 mm²) and 13,830 scan flops in four chains of
3,456 to 3,459 with eight lockup latches. Before timing repair the wider
spread costs wire: the worst ``clk`` path read -7.54 ns against -5.15 ns in
place_05, led by the extractor's ``open`` register into the word decode and
the labeler's ``skip`` into its queue.

Clock tree and repair
=====================

The trees were built at the kit's fanout limit of 8, and the ``tdo``
registers moved to their own branch beside the ``tdo`` pad. The repair after
the tree resized 681 cells and added 223 buffers in 256 s. Read afterwards::

   GROUP clk      -0.719 u_core.u_out.pop_request -> u_core.quiet_cycles[1]
   GROUP tck      -1.810 u_tap.tdo_enable -> jtag_tdo
   GROUP out_clk   2.617 u_core.u_out.out_last -> out_last
   tns -5.48
     -0.560 u_core.u_out.pop_request -> u_core.u_spi_regs.shift_out[*]
     -0.283 u_core.u_classifier.item_1[*] -> u_core.u_classifier.noise_2
     -0.109 u_core.u_merger.box_held -> u_core.u_merger.search_columns[*]

The ``tdo`` path is now limited by the pads: 1.0 ns through the ``jtag_tck``
input pad on the falling edge and 3.4 ns through the tri-state pad into 2 pF,
4.4 ns of the 4.75 ns that the 40% window leaves after the falling edge. The
flow's own report, with both corners loaded, read -2.66 ns on ``out_last`` and
-3.29 ns of hold on the output registers, both on the divided clock, whose
latency such a session mixes between corners; read with one corner loaded the
output paths pass.

Global routing
==============

Pin access took 528 s. Global routing did not converge in ten extra
iterations; the congestion report after five iterations held its cap of
20,000 markers with an overflow of 102,564 among them. Three kinds of overflow
show in it:

* vertical demand over the logic between the macro rows and in the south arm,
  where only Metal2 and Metal4 run upright;
* usage charged to tiles of no capacity over the macros, in both directions.
  The router's resource table takes only 17.9% off Metal5, so it does see
  Metal5 over the macros; these markers are more likely wires that the layer
  assignment left on the blocked Metal2 to Metal4 there. This was not traced
  further;
* usage charged to the held corner, whose obstruction covers every layer.

Two further global routes were run on this run's clock-tree database in a
scratch session (``pin_access``, then ``global_route -congestion_iterations 3
-allow_congestion``), with the 53 clock nets' non-default rules removed first.
With them in place the router had kept disabling the rule on three clock nets
at a time and starting its extra iterations again, which is why the flow's
global route ran on for over an hour. Final congestion reports:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, adjustment 0.5 on Metal2 and Metal3
     - Overflow
     - Usage, adjustment 0.2
     - Overflow
   * - Metal2 (vertical)
     - 75.8%
     - 126,289
     - 59.9%
     - 86,749
   * - Metal3 (horizontal)
     - 57.6%
     - 22,318
     - 51.7%
     - 17,075
   * - Metal4 (vertical)
     - 77.2%
     - 235,130
     - 62.5%
     - 136,695
   * - Metal5 (horizontal)
     - 40.7%
     - 14,631
     - 30.2%
     - 7,071
   * - Total
     - 60.3%
     - 398,368
     - 50.0%
     - 247,590

Wirelength was 22.1 and 22.4 m. The vertical layers carry the overflow while
Metal5 stays under half used, so the shortage is local and vertical: in the
west arm the two columns of macros and ``u_equiv`` leave only narrow gaps for
upright wires between the logic above and below each macro row, and in the
south arm the second macro row (``u_block_table``, ``u_box_store``) spans
most of the arm's width. Lower adjustments alone do not remove it. The next
floorplan must give upright wires a path past every macro row (rows broken by
channels, or macros turned so that their long side runs upright), and the
flow must drop the clock nets' non-default rules before global routing.

Not checked
===========

No detailed routing, fill or GDS came from this run, so no full sign-off run
was made. Timing was read with placement parasitics only.
