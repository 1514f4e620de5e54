==============================================
route_01: trial run to global routing
==============================================

Run
===

A trial of the new flow steps on the RTL as it stood during the merger and
labeler timing passes (working tree, not committed), in its own work folder
with four threads. The clock tree was built with the kit's fanout limit of 8,
and the timing repair after the tree and on global-route parasitics was left
out to reach routing quickly::

   make -C $FLOW_HOME ... route POST_CTS_TCL= SKIP_INCREMENTAL_REPAIR=1

What it showed
==============

Scan stitching by location gave four chains of 3,350 to 3,353 flops with two
lockup latches each (pixel clock to core clock, core clock to the divided
output clock). The scan-shift and reset netlist simulations passed on the
databases after global placement, after placement and after the tree.

The ``tck`` tree put the ``tdo`` register 1.8 ns behind the pad, and the path
to ``jtag_tdo`` missed its 40% window by 3.28 ns at the slow corner with
placement parasitics::

   0.982   26.228 v u_pad_jtag_tck/p2c (sg13g2_IOPadIn)
   ...     (eight sg13g2_buf_16 tree levels)
   1.248   29.309 ^ u_tap.tdo$_DFFE_NN0P_/Q (sg13g2_dfrbpq_1)
   3.716   33.025 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut16mA)
          -3.275   slack (VIOLATED)

The ``tdo`` and ``tdo_enable`` registers and their clock inverters now take
``tck`` from the pad's core net and sit beside the ``tdo`` pad
(``flow/post_cts.tcl``). With the registers so placed the next run's
placement read -0.02 ns on that path before repair.

Global routing did not converge. Pin access took 1,029 s, and after 5 of the
30 extra iterations the congestion report held its cap of 20,000 markers. Away
from the macros, where both vertical layers are blocked, the overflow was
vertical demand over the whole logic cloud (Metal2 kept 33% of its tracks
after the 0.65 adjustment, Metal4 80%). The cells had been placed at a target
density of 0.65 and gathered in the south-west half of the L while its north
and east stayed almost empty. The run was stopped at the sixth extra
iteration.

Fix
===

The next run places at a target density of 0.50 with routability-driven
global placement, lowers the Metal2 adjustment to 0.5, lets a route that still
overflows go on to the detailed router (``-allow_congestion``, ten extra
iterations) and caps detailed routing at 30 iterations.

Not checked
===========

No detailed routing, fill or GDS was made in this run, and no timing was read
after repair.
