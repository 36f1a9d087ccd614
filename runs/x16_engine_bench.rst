Engine bench at the engines' own ports
======================================

Each hardened engine of the 96-channel part (``dbf_vedge``, ``dbf_hedge``
at ``DBF_LANES=16``) was signed off with the top's bench, which reaches the
engine as ``dut.u_vedge`` or ``dut.u_hedge``. Its mutant check failed on
control logic (11 of 19 caught against 70%), and one all-module mutant, the
clip constant of lane 2's ``q0_delta``, survived as well (record "Hardened
engines of the 96-channel part"). The top reads an engine's results only in
the cycles that its own pipeline marks, and its frames rarely put samples
where the clip to 0 or 255 acts, so it could not see these changes.

We added ``tests/engine_tb.sv``, a bench that drives one engine at its
ports and checks it against a line filter model written from the
specification's Line filter section. It is listed as an ``[[extra_bench]]``
in ``signoff/dbf_vedge.toml`` and ``signoff/dbf_hedge.toml``, with the
define ``DBF_HEDGE`` selecting the horizontal engine and its row layout.

The bench
---------

* Inputs change at the falling edge, with ``test_mode``, ``scan_en`` and
  ``scan_in`` at 0. Every cycle carries a random edge record and random
  samples, valid or not, so only valid reads can pass the check.
* The results of a read taken at edge k are compared, byte by byte, between
  edges k + 1 and k + 2, where the top takes them. A read is not checked
  when reset is asserted at edge k or k + 1, because reset clears the
  pipeline and the specification gives no result for such a read.
* Lines are any samples, smooth lines that the filter acts on, and lines
  near a bound of the sample range. bS 0 to 4, luma and chroma, tc0 0 to
  25, beta 0 to 18, and lane-to-segment mapping follow the Internal
  interfaces section.
* Clip cases: 24 edges in which every lane gets a line whose p0 or q0,
  moved by a delta inside +-tc, lies over 255 or below 0, and 20 that look
  for the same at p0 +- tc, which lines near the bounds reach only rarely.
  The bench prints how many lines of each case every lane saw and fails
  below 4 per lane.
* Resets: 4 cycles at power-up, then resets of 1, 4 and 2 to 6 cycles in
  mid-traffic, reads offered while reset is asserted, a reset in the cycle
  after a read, and a read in the first cycle after each reset ends.
* A watchdog ends the run at 20,000 cycles with ``BENCH FAIL``. Each run
  checks about 1,100 reads and takes 0.3 s in the simulator (build about
  70 s).

``+corrupt_read=N`` inverts one bit of read N's expected P result. It is
not in the configuration and is there to show that the check fails.

Results held between reads
--------------------------

Neither the specification nor the interface note says what ``result_p``
and ``result_q`` show in a cycle that follows no valid read. The nearest
sentences are "An edge's filtered samples reach the next edge of the same
stream three cycles later through three register stages: read select,
filter and write select." (Units and pipeline) and "Each engine's inputs go
straight into its read registers and its results leave its result
registers" (Engine boundary). The bench therefore does not test that the
results hold, and the mutants that change only those cycles survive.

Runs
----

Commands, one after the other on commit 774852c (vedge) and 38c9ee2
(hedge, whose new commits touched only the specification, the top's flow
and tools/), with the bench and both configuration entries in the working
tree::

    taskset -c 12-14 signoff run signoff/dbf_vedge.toml --only design,bench,coverage,mutants --out build/x16/engine_mutants_vedge
    taskset -c 12-14 signoff run signoff/dbf_hedge.toml --only design,bench,coverage,mutants --out build/x16/engine_mutants_hedge

From the vedge report::

    PASS  bench        12 of 12 items passed, 810 s
    PASS  coverage     3 of 3 items passed, 1201 s
    FAIL  mutants      1 of 2 items passed, 1276 s
            fail control: 57.895 % (at least 70), 11 of 19 caught (0 others proved equivalent)
            note: all: 96.7% by the design's own bench alone, which is what binds at a release

The hedge report gives the same lines (bench 1168 s, coverage 1170 s,
mutants 1230 s, the same eight survivors). Mutant 25 is now caught by
``engine_tb.seed=1`` in both engines. The mutant's text names the constant
255, but the failing lines are at the lower bound (``read 7 lane 2 Q
position 0: 128, expected 0`` in both), which we did not trace further.

.. list-table::
   :header-rows: 1

   * - Draw
     - vedge before
     - vedge after
     - hedge before
     - hedge after
   * - all modules (bar 26 of 30)
     - 29 of 30
     - 30 of 30
     - 29 of 30
     - 30 of 30
   * - control (bar 70%)
     - 11 of 19 (57.9%)
     - 11 of 19 (57.9%)
     - 11 of 19 (57.9%)
     - 11 of 19 (57.9%)

Seen to fail
------------

* ``+seed=1 +corrupt_read=500`` on the vedge build gave ``read 500 lane 0 P
  position 0: 235, expected 234`` and ``BENCH FAIL: 1 errors``, and
  ``+corrupt_read=700`` on the hedge build gave ``BENCH FAIL`` in the same
  way.
* A hand-made copy of ``dbf_filter.sv`` whose ``q0_delta`` clips to 127
  instead of 255 failed on the vedge with 98 errors, the first being
  ``read 2 lane 13 Q position 0: 127, expected 255``.
* Sign-off's mutant 25 failed ``engine_tb.seed=1`` with 6 errors in lane 2
  (vedge).

Survivors
---------

The same eight control mutants survive in both engines, at the same lines.
Each one lets the result registers load in more cycles than the RTL does,
or (96) in fewer. We read each against the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench sees it
   * - 91, 97, 100, 108
     - the result gate's enable is 1 in every cycle (``read_valid`` in the
       enable, the ``read_valid`` register, ``rst`` in the enable, or the
       enable itself stuck at 1)
     - The load at the edge after a valid read is the RTL's. The other
       loads change the results only in cycles that follow no valid read.
   * - 101
     - ``edge_valid`` stuck at 1 where ``read_valid`` is loaded
     - ``read_valid`` is then 1 in every cycle out of reset, the same as 91
       at the ports.
   * - 105
     - ``rst`` inverted in the enable
     - The gate opens in every cycle out of reset, and in reset only after a
       read. The results differ after edges without a valid read, and after
       reset until the next read.
   * - 94
     - ``read_valid`` resets to 1
     - One extra load at the first edge after reset ends. The read before
       that edge was taken in reset, so no checked result moves.
   * - 96
     - ``rst`` stuck at 0 in the enable
     - The results no longer load in reset. Every load after a valid read is
       unchanged, and the result registers have no reset of their own, so
       only the results shown after a reset and before the next read differ.

All eight act only in cycles that the specification leaves open. A
sentence in the Internal interfaces section giving the results between
reads (for example, that they keep the last read's values until the edge
after the next valid read) would let the bench test it, which should catch
all but 96 and bring the control figure to 18 of 19. Without such a rule,
the control bar stays unmet and ``mutants`` stays a listed miss for both
engines.

Not run
-------

* Gate-level simulation of the new bench on the netlists, and the rest of
  the engines' sign-off. Only design, bench, coverage and mutants ran.
* The bench at 4 lanes. It derives the line of each lane from
  ``edge_pass`` and ``LANES``, but it was only built at 16 lanes.
* Any test of the results between reads (see above).

Results between reads
---------------------

The specification now states the engines' results between reads (section
96-channel part, Engine boundary): they change only at an edge at which
the read stage holds a valid read, or while reset is asserted, and keep
their values at every other edge. The bench checks it at every such edge
(``results changed at an edge without a valid read or reset``; 347 and 374
edges in the two runs). A copy of ``dbf_vedge`` with the result gate's
enable tied high fails it with 348 errors, and the engine as written
passes both runs.

``taskset -c 11-14 signoff run signoff/dbf_vedge.toml --only
design,bench,coverage,mutants --out build/x16/engine_mutants_vedge2`` and
the same for the hedge on cores 0 to 3, at commit 3811c64's RTL:

.. list-table::
   :header-rows: 1

   * - Draw
     - vedge
     - hedge
   * - all modules (bar 85%)
     - 30 of 30
     - 30 of 30
   * - control (bar 70%)
     - 18 of 19 (94.7%)
     - 18 of 19 (94.7%)

The one survivor in each engine is 96 (``rst`` stuck at 0 in the result
gate's enable): the results then do not load in reset, and the
specification says only that they may change then, so no test of it is
made. Sign-off notes that the figures by the design's own bench alone stay
at 96.7% and 57.9%, and that those bind at a release, where an extra bench
does not count.
