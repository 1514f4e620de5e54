==========================================
bench_01: the bench's runs within 40 s
==========================================

Cause
=====

Sign-off's bench check builds ``tb/orontes_seg_tb.sv`` with Verilator and
runs it once for each of the 12 plusargs entries of ``design.json``. Its
budget for all runs together is 40 s. At commit 2edc434 the check took 59 s
at one job on the shared machine::

   PASS  bench        17 of 17 items passed, 198 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

The design costs about 130,000 instructions a ``clk`` cycle in this build
(counted with Callgrind), or 4 to 4.5 s a simulated millisecond at one job,
whatever the pipeline does. A third of it is one function of the model that
holds the labeler's loop over its 512 labels, which runs in every cycle. A
run's time therefore follows its simulated time, which was 13.07 ms for the
12 runs. Three things added to it:

* ``limits`` sent case ``tall_page`` with 15 idle pixel clocks before each
  of its 16,390 one-beat lines, which is 5.24 ms of its 5.33 ms.
* The bench counted the black pixels of each drawn component by testing
  every pixel of its box against every shape of the page. ``reset_jtag``
  (67 us simulated) took 1.5 s, most of it in that count, and
  ``reset_core`` 3.9 s.
* ``labels`` wrote all nine thresholds before each case and five before each
  drawn page, 132 SPI frames or 0.39 ms, most of them with the value the
  register already held. Its four glyph pages sent lines of 320 beats for a
  glyph that ends at x = 679.

Changes
=======

* ``tall_page`` now idles 2 pixel clocks before a blank line and 7 before a
  line that holds a run or follows one (``model/make_cases.py``,
  regenerated, with the same expected descriptors). In a copy of the bench
  in the build folder that watched the FIFO fill levels inside the design,
  the pixel FIFO held at most 4 of its 64 entries and the run FIFO 8 of 32,
  as at 15 idle clocks. With 2 idle clocks on every line the pixel FIFO
  reached 43 entries on the tall stroke at y = 8,150, and with 1 the page
  overran after about 2,000 lines. The page now takes 1.0 ms.
* A group's black count walks its box against the group's own shapes only,
  and a group of one rectangle takes its area. The page memory is sized to
  the longest page (2^21 beats, enough for the 1,048,640 beats of the page
  past 2^24 pixels) and the expected-word memory to 2^14 words, so each run
  starts and loads cases with less memory to clear.
* A threshold write is left out when the register already holds the value
  from an earlier write since ``rst_n`` last fell. The registers hold the
  same values at every page as before.
* The four glyph pages of ``labels`` send lines of 96 beats. The comb's
  160 runs a line then have 230 labeler cycles, and the FIFO levels were
  the same at 320, 128 and 96 beats (pixel FIFO 29, run FIFO 14). The
  comment that said the comb fills the run FIFO was wrong and now names the
  pixel FIFO.
* ``page_sync`` sends the short page of two text blocks and a rule right
  after ``PAGE_SYNC``, and case ``text_small`` only with ``+long``.
  ``reset_core`` still sends ``text_small`` right after ``PAGE_SYNC`` in the
  12 runs (after a reset in mid-page, where ``page_sync`` has the power-on
  reset). ``make bench-long`` runs ``page_sync +long`` after ``limits
  +long``.
* ``reset_core``'s partial page has 80 lines instead of 200. The reset still
  falls after 40 lines, and the rest of the page must still give no words
  and set ``PARTIAL_PAGE``.

No comparison was removed or loosened. One page moved to ``+long``
(``text_small`` in ``page_sync``), whose behaviour ``reset_core`` keeps in
the 12 runs. Nothing in ``rtl/`` changed.

``make bench`` built with ``--assert`` and Verilator's defaults, where the
check randomises uninitialised values (``--x-assign unique --x-initial
unique``), defines ``FUNCTIONAL``, compiles at ``-O1`` and runs with
``+verilator+seed+1``. It now does the same and prints each run's seconds
and their sum. The kit's memory models are the same files in both.

Results
=======

Seconds at one job, from the bench check's run logs (``signoff run ...
--only design,bench -j 1`` on 2edc434 and on 8376306) and from two rounds
in which the two binaries of the check ran each run one after the other
from the project root, the earlier one with the earlier ``tall_page``. The machine was shared with
other runs throughout, with a load of 3 to 15 on its 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - Check before (s)
     - Check after (s)
     - Rounds before (s)
     - Rounds after (s)
   * - workload
     - 658
     - 658
     - 2.3
     - 2.4
     - 3.4, 2.3
     - 2.7, 2.2
   * - reset_core
     - 498
     - 455
     - 2.6
     - 1.6
     - 3.9, 3.9
     - 2.3, 1.8
   * - reset_jtag
     - 67
     - 67
     - 0.9
     - 0.3
     - 1.3, 0.9
     - 0.4, 0.2
   * - reset_min
     - 414
     - 414
     - 1.9
     - 1.6
     - 2.1, 2.1
     - 1.3, 1.9
   * - spi
     - 653
     - 653
     - 2.1
     - 2.3
     - 2.1, 2.2
     - 3.1, 2.1
   * - jtag
     - 94
     - 94
     - 0.4
     - 0.3
     - 0.5, 0.3
     - 0.5, 0.3
   * - mbist
     - 514
     - 514
     - 1.9
     - 1.7
     - 2.5, 1.9
     - 2.3, 1.6
   * - overrun
     - 796
     - 796
     - 3.0
     - 4.0
     - 2.8, 4.2
     - 2.7, 4.1
   * - limits
     - 5,329
     - 1,082
     - 24.3
     - 4.4
     - 23.0, 24.1
     - 5.5, 5.4
   * - page_sync
     - 430
     - 57
     - 2.0
     - 0.2
     - 2.2, 2.1
     - 0.3, 0.3
   * - merge_search
     - 1,371
     - 1,276
     - 6.6
     - 6.0
     - 6.9, 6.8
     - 6.3, 6.1
   * - labels
     - 2,247
     - 1,575
     - 11.3
     - 6.1
     - 9.6, 10.2
     - 5.2, 6.1
   * - All 12
     - 13,071
     - 7,641
     - 59.1
     - 30.9
     - 60.3, 61.0
     - 32.5, 32.1

The check's totals are its own figure ``rtl_simulation_s``. ``make check``
on commit 8376306 gave 25.2 s. The same runs vary by up to 60% with the
load. In one run of ``make check`` on commit aedc9f5, before the last
``tall_page`` change and with 4% more simulated time, the check noted 41 s,
at 148 to 274 us of simulated time a second, where the check after the
change reached 195 to 336. At that rate the 12 runs would now take about
39 s.

``make bench THREADS=1`` built the bench as the check does and printed 34.4 s
for the 12 runs on aedc9f5 and 26.1 s on 8376306. ``make bench-long
THREADS=1`` on 8376306 passed ``limits +long`` (102.6 s, 27.8 ms simulated,
against 151 s and 32.1 ms in mutants_01) and ``page_sync +long`` (2.1 s).
With ``tests/cases/text_small`` moved away, ``make bench-long``
failed at ``page_sync`` (``BENCH FAIL page_sync: model case text_small is
missing``, make error 1), so the added run is seen to fail. ``make check
THREADS=1`` passes on 8376306 (model self-test, BSDL check, lint, and lock,
design and bench). The coverage check on 8376306 (``signoff run ... --only
coverage -j 1``, 237 s) passes::

   lines     97.952 % (at least 90), 2679 of 2735 covered
   branches  96.811 % (at least 90), 1093 of 1129 covered

No coverage run was made on 2edc434, so the change in coverage is not
known.

Not run
=======

The gatesim check was not run on the shorter pages. The mutants check
was run afterwards on the same bench (commit 0a6dc3a, check run mut_new,
``signoff run --only mutants -j 3``, beside a chip run): it passes with 90%
of the draw over all modules and 85% in control logic caught, the same six
survivors as route_12's draw (mutants_01), in 1,026 s::

   PASS  mutants      2 of 2 items passed, 1026 s

The netlist simulations, the merger's unit bench and
the other unit benches were not run, and none of their files changed.

``make bench`` prints each run's last ``BENCH`` line and its time but does
not fail when a run fails. The bench check of ``make check`` is the one that
fails.

The ``jtag_tck`` process wakes 1 ns before each edge to sample
``jtag_tdo``. Sampling in the edge's own time step, before the edge, saved
4% of the instructions of ``reset_jtag`` in a trial build, but the TAP
netlist simulation shares that process, so it was left as it is.
