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

Not checked
===========

The trial's detailed routing and one post-route repair round (repair
script of ac701b7) were started after global route; their figures are
below if they ended before the commit of this record. No sign-off run has
read the aligned tree; the ``clocks`` check's view of the alignment chain
(18 buffers in series at the pad) is not known.
