=============================================
fill_03: metal fill in one process per layer
=============================================

Run
===

With fill_02's metal fill the finishing step took 28.4 minutes on route_10's
repaired layout, and Metal1 to Metal5 took 7.0, 9.5, 5.1, 3.7 and 2.0 of
them one after another. A layer's fill reads only the layout as the flow
drew it (signal wires, the flow's fill, macro extents and keep-outs) and
writes only its own layer's fill datatype, so the five layers do not depend
on each other.

Commit 1b1561d gives ``scripts/finish_gds.py`` the argument ``-rd jobs``
(default 1, the single process as before), and the Makefile passes
``FINISH_JOBS`` (5). With more than one job the script reads the input, adds
the seal ring and the base fill, and starts itself once per metal layer
with ``-rd layer=NAME``, at most that many at once. Each layer process
repeats the same steps up to the signal wires, runs the fill loop for its
own layer only, and writes that layer's fill cells and its datatype 22 of
the flow's fill cell to ``NAME.gds`` in ``orontes_seg.gds.layers`` beside
the output. The main process prints the layers' report lines in layer
order (their times count from its own start), copies the cells in the order
one process would make them, replaces each layer's share of the flow's
fill, and writes ``.part`` before renaming it. A layer process that exits
with an error, is killed or leaves no GDS stops the others and fails the
step with the last lines of its log, and the folder is kept.

Every run below read route_10's ``6_final.gds`` of the repair variant (the
layout of commit 9e908a9 after its post-route repair) and the seal ring
made for it, both read-only, and called KLayout as the Makefile does. The
serial reference is the GDS that the script of commit 1faad18 (the same
script as 5f8d647) wrote from them. The machine was shared
with a 12-thread layout run and other work throughout, so wall times
moved with its load.

Result
======

.. list-table:: Finishing step on route_10's repaired layout
   :header-rows: 1

   * - Run
     - Commit, jobs
     - Wall time
     - CPU time
     - Largest process
     - All processes at once
   * - serial reference
     - 1faad18, one process
     - 28.4 min (1,703 s)
     - not measured
     - not measured
     - not measured
   * - serial
     - 1b1561d, 1
     - 33.9 min (2,033 s)
     - 2,018 s
     - 1.84 GiB
     - 1.84 GiB
   * - parallel 1
     - 1b1561d, 5
     - 13.0 min (779 s)
     - 2,293 s
     - 1.85 GiB (Metal1)
     - 6.8 GiB
   * - parallel 2
     - c0be0fa, 5
     - 13.9 min (833 s)
     - 2,548 s
     - 1.85 GiB (Metal1)
     - 6.6 GiB

Peak memory is ``/usr/bin/time -v`` for the largest process, and for all
processes together the largest sum of resident sizes sampled every 3 s. In
parallel 1 the main process held 0.83 GiB while it waited, and the layer
processes 1.85, 1.51, 1.29, 1.18 and 1.16 GiB (Metal1 to Metal5). The
layer processes ended at 637, 763, 532, 444 and 330 s in parallel 1, and
the output was written at 773 s. The Metal2 process sets the wall time: its
reading and signal wires took 167 s against 64 s in the serial reference,
because five processes did the same work at once, and its own layer work
600 s against 570 s. A wall time near 10 minutes would need both to be
shorter, and it was not reached.

``scripts/gds_xor.py`` (commit f616ca3, one thread, 400 um tiles) compared
parallel 1's GDS with the serial reference on every layer and datatype of
either file:

.. code-block:: text

   8/22 24291 24291 255122 255122 0 0.000000
   10/22 53837 53837 323200 323200 0 0.000000
   30/22 54679 54679 232177 232177 0 0.000000
   50/22 56910 56910 271314 271314 0 0.000000
   67/22 130333 130333 356105 356105 0 0.000000
   58 layers, 0 xor polygons, 0.000000 um2, 0 layers with other shape counts, 0 cells in one file only (3545 s)

The columns are the shapes stored in each file, the shapes placed in the
top cell counting every instance, and the XOR's polygons and area; the
fill layers of Metal1 to Metal5 are shown. A record-by-record comparison of
the files (a scratch script, not kept) found the serial reference, the
serial run and both parallel runs identical in all 20,260,511 GDS records
apart from the dates of the library and cell headers.

The XOR was seen to fail on a bad input: parallel 1's GDS with the Metal3
fill cells (``orontes_seg_metal3_fill`` and ``orontes_seg_metal3_window_fill``
with their tiles) deleted. It exited with an error after 62 minutes:

.. code-block:: text

   30/22 54679 54665 232177 54665 177509 1178031.000000
   58 layers, 177509 xor polygons, 1178031.000000 um2, 1 layers with other shape counts, 16 cells in one file only (3706 s)
   gds_xor: the files differ, see .../xor_bad.txt

with the 16 missing cells listed by name.

A layer process was killed (``kill -9`` on the Metal5 process 75 s into a
parallel run). With 1b1561d the step went on waiting for the other four
processes, since KLayout catches the SIGTERM that they were sent, and
failed only once they were killed separately. Commit c0be0fa kills them
instead, and the same test then failed the step within seconds with exit
code 1, the Metal5 log's last lines, no process left and no output or
``.part`` file. Parallel 2 was run on c0be0fa to show that the change
leaves the output alone.

Not checked
===========

``make gds``, the ECO metal GDS and the kit's density deck, DRC and LVS
were not run on these files, whose content equals the serial one's. Job
counts from 2 to 4 were not run. A layer process that ends without an
error but writes no GDS fails the step in the code, but this was not
provoked. If the main process is killed on its own (not by an interrupt to
the whole process group, as from make), its layer processes run on to
their end. The script finds the running KLayout through
``/proc/self/exe``, so it needs Linux. Each layer process repeats the
reading and all five layers' signal wires, which cost 14% and 26% more CPU
time than one process in the two parallel runs. ``gds_xor.py`` takes about
an hour at one thread on this chip.
