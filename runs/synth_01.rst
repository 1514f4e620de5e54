===================================================
synth_01: first synthesis and the comparator count
===================================================

Run
===

The committed RTL was synthesized twice: flat with Yosys (``read_slang``,
``synth``, ``abc -D 8333`` to the slow Liberty) at ``MERGE_COMPARATORS`` = 8,
and hierarchically in the flow (``ABC_AREA`` = 1, typical Liberty) with the
merger at 4 comparators. The merger alone was also synthesized at 4, 8 and 12
comparators. The flat run gave::

   68018 cells, 13423 of them sg13g2_dfrbpq_1 (sequential area 0.658 mm2)

Cells by unit
=============

From the flow's hierarchical synthesis (ABC's buffers left out, the run FIFO
still 97 bits wide; the table is ``build/flow/unit_cells.txt`` of that run):

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (placed cells)
     - Measured (cells, with submodules)
     - Flops
   * - Merger, 4 comparators
     - 10,000 (8 comparators)
     - 22,310
     - 3,700
   * - Labeler and run buffers
     - 6,000
     - 21,000
     - 3,700
   * - Run FIFO (32 entries)
     - in the labeler's share
     - 14,607
     - 3,120
   * - Pixel interface and extractor
     - 2,500
     - 10,450
     - 1,760
   * - Classifier and link FIFO
     - 3,500
     - 8,049
     - 1,325
   * - Descriptor output
     - 1,000
     - 5,680
     - 1,058
   * - SPI registers
     - 2,000
     - 1,601
     - 309
   * - TAP, boundary register and BIST
     - 3,000
     - 1,125
     - 216

The merger alone (``synth -flatten``, abc to the slow Liberty, macros excluded)
took 15,822, 19,842 and 23,845 cells at 4, 8 and 12 comparators, about 1,000
cells a comparator on a base of about 11,800.

Decision
========

Every setting overshoots the planned 32,000 placed cells, so
``MERGE_COMPARATORS`` is 4, the setting nearest to it (``rtl/seg_core.sv``).
The overshoot comes mostly from FIFOs built from flops, whose every bit is a
reset flop with an enable multiplexer in this kit, and from the labeler's
1,536 label-state flops. The run FIFO entry was then narrowed to the 49 bits
the extractor sets (commit 1e60c70), about 1,500 flops fewer.

Not checked
===========

The counts are synthesis counts, not placed counts; placement adds ties,
repair buffers and spares (see place_03 and place_04).
