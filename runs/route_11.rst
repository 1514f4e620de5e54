======================================================
route_11: the flow with the generated clocks left out
======================================================

Run
===

``make signoff`` in a fresh clone of commit 1faad18, started at 08:26. It
was the first layout with three changes: the hook after the tree keeps the
paths into and out of ``out_clk_div`` and to ``out_clk`` from the flow's
repair (49d7438), synthesis maps memories to registers early (b8fcaae),
and the metal fill of fill_02. It was stopped by hand in detailed routing
at 09:19, once rtl_01 showed that mapping every memory cost the TAP's state
register its partner in the rtl check and that the merger's constant
registers needed an RTL change. route_12 (commit fe79734) replaces it.

Result
======

The stages up to global route, at 12 threads, with other runs beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_10
     - route_11
   * - Cells at synthesis
     - 142,963
     - 143,174
   * - Hold buffers after the tree / at global route
     - 489 / 79
     - 526 / 56
   * - Global route overflow, wire length
     - 0, 8.45 m
     - 0, 8.43 m
   * - Flow setup after global route (worst / total)
     - -1.308 / -3.3 ns
     - -0.06 / -0.28 ns
   * - Floorplan to global route
     - 42.5 min
     - 42.7 min

Keeping the generated clocks out of the flow's two-corner repair took the
flow's worst setup after global route from -1.308 ns to -0.06 ns, since the
repair after the tree no longer spends its setup passes on paths that the
two-corner timing mode reads 1.7 to 4 ns short.

Not checked
===========

Nothing past global route: no detailed routing, repair, GDS or sign-off.
