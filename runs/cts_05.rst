=======================================================
cts_05: the pixel clock aligned with the core clock
=======================================================

Why
===

In the scan modes the tester drives ``pix_clk`` and ``clk`` in phase
(``constraints/clocks.sdc``), but the two trees are built and balanced
apart, and the pixel tree is the shallower. On route_12's routed database
the pixel FIFO's entry registers were clocked at 0.861 ns and the read
side's ``beat_entry`` at 1.634 ns at the fast corner (2.27 and 3.14 ns at
the slow), so each path from an entry to ``beat_entry`` needs about 0.9 ns
of data delay at the fast corner to hold. The hold repairs put that delay
into the FIFO's read pick, an and-or tree that the core clock's own setup
paths from ``read_select`` also cross, and the post-route repair then
traded the two against each other in every round (route_12, route_13).

Change
======

``flow/balance_gates.tcl`` (7cc68e8): after each clock's gated branches are
balanced, a chain of ``sg13g2_buf_2`` goes between the pixel clock pad's
core pin and all its loads, the count chosen as for a gate group (the
larger of the slow error and 2.5 times the fast one, least), toward the
core clock's ungated mean. The whole pixel tree moves, gates and all. In
``func`` the two clocks are asynchronous and every crossing is bounded with
the clock latency ignored, so only the pixel inputs, timed against
``pix_clk`` at its pad, see the later capture, as hold at the slow corner.

Trial
=====

From route_12's placed database (``3_place.odb``, the flow of c4a9713),
the flow's clock-tree and global-route steps with the change, at 8 threads,
in a clone of its own. The reading below is every mode at both corners
(``flow/corners.tcl``) with placement parasitics on each global-route
database, route_12's and the trial's, in one OpenROAD session each.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_12
     - trial
   * - Pixel ungated mean, slow / fast (ns, placement estimate)
     - 2.658 / 1.262
     - 4.561 / 1.977
   * - Core ungated mean, slow / fast
     - 4.181 / 2.041
     - 4.181 / 2.041
   * - Alignment buffers
     - 0
     - 18
   * - Hold buffers after the tree / at global route
     - 497 / 31
     - 267 / 116
   * - Delay cells in the database after global route
     - 526
     - 383
   * - ``beat_entry`` scan hold, fast
     - +0.057
     - +0.239
   * - ``beat_entry`` ``func`` setup, slow
     - +2.326
     - +4.193
   * - Scan hold, worst, slow / fast
     - -0.117 / -0.097 (``u_out.pop_done``)
     - -0.276 / -0.138 (``u_read_ptr_sync.stage[12]``)
   * - ``func`` setup (registers) / hold, slow
     - +1.342 / -0.386
     - +1.342 / -0.386
   * - Global route
     - 8.51 m
     - 8.51 m

The alignment leaves the pixel side 0.064 ns early at the fast corner and
0.38 ns late at the slow one (the buffers step 0.038 and about 0.1 ns).
The read pointer's synchronizer into the pixel side is the new worst scan
hold, since the pixel clock now comes later at the slow corner; the flow's
repair did not fix it (its single timing mode reads the crossings
differently), and it is left to the post-route repair, where that input
has the 8.0 ns crossing bound of room. The ``func`` readings are unchanged.

Routed
======

The trial went on in its clone through detailed routing (its own global
route again, then 1 h 54 min of detailed routing with antenna rounds at 8
threads beside route_12's sign-off; no violation, no antenna left) and the
finishing step, and the post-route repair of ac701b7 started at 19:28. Its
input reading (the routed database with its own extraction, every mode at
both corners, as the repair times them), against route_12's on the same
placement:

.. list-table::
   :header-rows: 1

   * - Reading (ns)
     - route_12 input
     - trial input
   * - ``func`` setup, slow (worst; registers)
     - -2.003 (``u_out.head[24]``); 214 endpoints under 0
     - -2.007 (``u_out.head[24]``); 194 endpoints under 0
   * - delay cells on the failing setup paths' worst paths
     - 37 (all taken out by af04904; 12 by 40ae941)
     - 0
   * - ``func`` hold, slow / fast
     - -1.482 / -0.565 (``out_last``)
     - -1.460 / -0.557 (``out_last``)
   * - scan hold, slow / fast
     - +0.077 / +0.021
     - -0.047 (``u_read_ptr_sync.stage[13]``) / +0.019

No failing setup path runs through a hold cell any more: the read pick
carries none that a setup path needs taken out, which is what made each
repair round trade setup against hold on route_12 and route_13. The
``func`` misses left are the divided and forwarded clocks' paths that the
flow leaves to the post-route repair (as on route_12), and the new scan
hold miss at the read pointer's synchronizer (-0.047 ns slow).

Not checked
===========

The trial's repair round had not ended at the commit of this record, so
whether one round closes the aligned layout is not known. No sign-off run
has read the aligned tree; the ``clocks`` check's view of the alignment
chain (18 buffers in series at the pad) is not known.
