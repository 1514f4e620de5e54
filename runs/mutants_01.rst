==================================================
mutants_01: the survivors of the mutant draw
==================================================

Cause
=====

The mutants check of route_12's sign-off run (commit 40ae941, whose RTL and
bench equal those of 6bd83f8) caught 27 of 30 mutants drawn over all modules
and 17 of 20 in control logic, with one more set aside. Six survived:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - No.
     - Draw
     - Change, in the check's words
   * - 1
     - all
     - ``rtl/seg_merger.sv:2006``: ``page_flags[5]`` stuck at 1 on pin A
       of the ``$mux`` of ``else if (boxes_out && side_due)``
   * - 2
     - all
     - ``rtl/seg_run_extract.sv:37``: bit 12 of
       ``start_vector[16:1] & ~start_low`` stuck at 1 in ``v[i] & !below``,
       in the logic of ``start_second``
   * - 14
     - all
     - ``rtl/seg_sram_2p.sv:47``: ``u_comp_lo.bist_write_q`` stuck at 1
   * - 93
     - control
     - ``rtl/seg_labeler.sv:379``: the group write condition stuck at 0 in
       the logic of ``state_b``
   * - 95
     - control
     - ``rtl/seg_sram_1p.sv:123``: ``~we_q`` stuck at 1 in
       ``u_box_store.read_pending``
   * - 107
     - control
     - ``rtl/seg_labeler.sv:1165``: ``carry_out_carried[71]`` stuck at 0 in
       ``carry_out_carried[s][l][k] & carry_out_carried[s][l][k - (1 << l)]``

Run
===

Each change was made by hand in a copy of ``rtl/`` in the build folder, in
the form the check gives (survivor 2 only in the term named, not on
``start_second`` itself, and survivors 14 and 95 only in the instance
named). The bench check ran on each copy through a copied ``design.json``
and configuration, ``signoff run ... --only design,bench -j 1``, with
nothing in the repository changed. All six passed the bench check with the
bench of 6bd83f8, as in route_12's draw.

A second copy of the design, left functionally as it is, had checks added
on the conditions under which each survivor would differ from the design.
It was built with ``--assert`` and run once for each of the 12 runs with
``+verilator+error+limit+100000``. Its results are given under each
survivor below.

Findings
========

Survivor 1 cannot change the pins. ``page_flags`` is read only in the
trailer state. The trailer state is entered only from the block states of
a page end, which start with the step from dispatch to ``S_LINE_MARK``, and
that step has the same condition as the PAGE load (``search_start`` needs
``search_valid``, which ``boxes_out`` excludes). From ``S_LINE_MARK`` to the
trailer the engine never passes through dispatch, because ``walk_close``
is set before every close walk and a walk returns to dispatch only with it
clear. The mutant acts only in dispatch cycles without a load, so the
trailer always carries the flags of its own PAGE item. In the check copy,
no dispatch cycle fell between a PAGE load and its trailer in any run.

Survivor 2 cannot change the pins. With bit 12 forced only in the AND
term, the second start's one-hot word gains bit 12 exactly when no start
below bit 12 is left. The start is then encoded by ORing the indices of the
set bits, and 12 (1100) lies within 12, 13, 14 and 15, so the encoded
start is unchanged whenever a second start exists. The start mask that
follows clears bit 12 only where the first run's start is bit 12 and is
cleared anyway. An enumeration of all 2^16 start masks, with the open run
set and clear, found the encoded start different only with no second start
and no open run, and the next start mask never different. With no run open,
a second run end in the word needs a second start in it, and in the check
copy no second run was sent without one. The second item is written to a
free queue slot in every cycle, but a slot is read only after a push. The
page of second runs starting at pixels 12 to 14 in the labels run fails on a
copy with ``start_second[12]`` held at 1, which is a different change.

Survivor 14 cannot change the pins with the kit's macro model. It adds a
port A write of ``u_comp_lo`` in every cycle in which the BIST owns the
macro. In a read of the March test, the data is the expected value of the
read, so the word is written with the value it holds, and the port B read
in the same cycle returns the old word. In the cycles around the
``BIST_EN`` edges the write repeats the last March operation, or, in the
first cycle of a run, writes the last operation of the run before, which
element 0 overwrites. After a complete run every word is 0 either way. After
a run cut short, one word can differ, and the labeler writes a record whole
before it reads it (taken from the labeler's design, not checked here). The
fail injection inverts the expected value in the compare, not the
memory, so it is not affected either. The extra access next to the
``BIST_EN`` edges breaks a rule of the kit that its model does not check.

Survivor 93 cannot change the pins in any run of the bench. Without the
update of ``state_b`` on a label write, a root seen above that becomes a
child keeps its seen-above bit (state 111 for 101). The close, page and
free candidates and the overflow flag ignore that bit when ``state_a`` is
set, and the line update turns both states into a waiting label. A new
label is started only from free or waiting, where the bit is clear. It
would show only if a write that is not a child write landed on a child made
on the same line, and in the check copy no such write and no new label
with the bit set occurred in any run. That the labeler never writes a
child of the current line other than as a child is argued from the root
lookup, not proved.

Survivor 95 cannot change the pins with the kit's macro model. The read
register of ``u_box_store`` then loads on writes as well. The wrapper never
sets ``A_REN`` with ``A_WEN``, so a write leaves ``A_DOUT`` at the last read
and the register takes the same value again. Before the first read after
reset both values are undefined, and the merger uses the register only
three cycles after a read. In the check copy the macro output equalled the
read register at every write after a first read, in every 1-port wrapper.

Survivor 107 changes the black count of a component only when a fold of a
record read from the label memories (not one forwarded in the pipeline)
carries into bit 18 and on into bit 24, with bits 18 to 23 all ones. That
needs a component of at least 2^24 black pixels. The
``limits`` run with ``+long`` now sends a solid page of 5,120 by 3,277
pixels after ``dense_count``. The count reaches 16,773,120 after 3,276
lines and passes 2^24 on the last one, and the page must give one HALFTONE
descriptor. The 1,048,640 beats take about 21 ms of simulated time, so the
page is left out of the bench's own runs and sign-off's draw keeps this
survivor.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - No.
     - Added
     - On the changed copy
     - On the design
   * - 1
     - nothing, cannot reach the pins
     - 12 of 12 runs pass
     - 12 of 12
   * - 2
     - nothing, cannot reach the pins
     - 12 of 12 pass
     - 12 of 12
   * - 14
     - nothing, not visible with the macro model
     - 12 of 12 pass
     - 12 of 12
   * - 93
     - nothing, not reached by any run
     - 12 of 12 pass
     - 12 of 12
   * - 95
     - nothing, not visible with the macro model
     - 12 of 12 pass
     - 12 of 12
   * - 107
     - page past 2^24 in ``limits +long``
     - ``limits +long`` fails: RULE for HALFTONE
     - ``limits +long`` passes

The failing run on the copy with survivor 107 ended::

   BENCH FAIL limits: count past 2^24 page 0: unexpected RULE x 0..5119 y 0..3276 flags 0 (at 32069178.1 ns)
   BENCH FAIL limits: count past 2^24 page 0: missing HALFTONE x 0..5119 y 0..3276 flags 0 (at 32069178.1 ns)
   BENCH FAIL limits: 3 failed checks

The long runs used the binaries of the bench checks on the design and on
that copy, each run from the project root with ``+test=limits +long``.
``make bench-long THREADS=1`` on this change, which builds with
``--assert``, passed all 12 runs and then ``limits +long`` in 151 s.
``make check`` passes on this change (lock, design and bench, 17 of 17 bench
items). The added page changes nothing in the 12 runs but a note in
``limits``, so the bench time differs only by the load of the shared
machine. Times at one job, from the bench check and its run logs:

.. list-table::
   :header-rows: 1

   * - Runs
     - 6bd83f8
     - This change
   * - The 12 runs together
     - 55 s
     - 59 s
   * - ``limits`` alone
     - 18.8 s
     - 26.6 s, then 19.4 and 20.3 s run again alone
   * - ``limits +long`` alone
     - not measured
     - 148 s (32.1 ms simulated)

What is open
============

Survivor 107 stays a survivor of sign-off's draw, because the bench's time
budget cannot hold the page that catches it. Survivors 14 and 95 rest on
the kit's behavioural macro model, and survivor 93 on the labeler never
writing a child of the current line other than as a child. None of the
arguments was checked by a formal tool. The checks in the check copy cover
only the bench's own runs, and were not themselves seen to fail on a bad
input, except that a first form of the trailer check in the merger fired
on trailers held for more than one cycle by a full output queue and was
corrected. They were scratch checks in the build folder and are not kept.
Sign-off's own mutated netlist was not run with the new page, and
``signoff run --only mutants`` was not run.
