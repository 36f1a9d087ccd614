Bench at 16 lanes
=================

The 96-channel part elaborates the same RTL with ``DBF_LANES=16`` and runs
the same bench. We ran the bench, coverage and mutants at 16 lanes on the
working tree on top of commit 62867b3, and the same at 4 lanes, to see
whether the bench still measures and checks what it did at 4 lanes. The
bench passed at 16 lanes as it stood, with the throughput that the
specification asks for. One directed case, the class word fetch meeting a
map write in the ``filter`` run, no longer reached its collision, so we
derived its timing from the lane count. Every survivor at 16 lanes was read
again and traced.

Throughput
----------

Commands: ``taskset -c 12,13 signoff run signoff/burbot_dbf_x16.toml --only
design,bench --out build/x16/bench_try`` and ``signoff run
signoff/burbot_dbf.toml --only design,bench --out build/bench_try4``, both on
62867b3 with the bench as released. The ``workload`` run prints:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 16 lanes
   * - ``FIGURE lanes``
     - 4
     - 16
   * - ``FIGURE pair_cycles`` (steady state)
     - 48.00
     - 12.00
   * - ``FIGURE frame_pair_cycles`` (whole frame)
     - 49.55
     - 13.82
   * - ``workload`` run, core cycles
     - 44,692
     - 12,534
   * - nine runs, simulation time (``rtl_simulation_s``)
     - 8.5 s
     - 6.8 s
   * - bench check, with the build
     - 442 s
     - 366 s

All nine runs passed at both lane counts, well inside the bench's 40 s.
At 16 lanes a frame averages 13.82 cycles per pair against the 15.0 that 96
channels of 4K30 allow, on the bench's 60 x 5 frames. The design check at
16 lanes failed on its own, as noted at the end.

Class word fetch meeting a map write
------------------------------------

The enhancement layer fetches class word 2 in the cycle after its 32nd
take. The case holds the samples for a pause after eight pairs of a 240 x 7
frame, so that this fetch falls in a cycle in which the rasterizer writes
bank 3, which holds word 3. That is what catches a bank select mutant of the
enhancement map (``dbf_roi.sv:249``, ``read_here`` of bank 3 inverted),
which reads bank 3 at the fetch of word 2 and loses that read to the write.
The pause of 96 cycles was traced at 4 lanes. With a temporary monitor on
``u_roi`` (outside the repository), the same pause at 16 lanes put the fetch
at map cycle 503, between the writes of words 14 (bank 2) and 15 (bank 3),
so the collision was no longer reached.

The trace gave the timing in map cycles (from ``frame_start`` in
``u_roi``):

* Bank 3 is written every 128 cycles (words 3, 7 and on at cycles 130,
  258 and on).
* The fetch follows a take, and takes keep to the three-cycle slot ring.
  Pauses of 95 to 97 and 105 to 109 showed that the fetch moves in steps
  that skip one cycle in three, so it can meet a bank 3 write only every
  384 cycles, at map cycles 386, 770, 1154 and 1538 of this frame.
* Without the pause the fetch comes at ``62 + 115 * PAIR_CYCLES / 4``,
  where ``PAIR_CYCLES = 192 / LANES_DEFAULT``. The eight pairs take
  ``52 + 7 * PAIR_CYCLES`` cycles to arrive, ten takes are made before the
  samples stop, the eleventh comes ``9 + 3 * PAIR_CYCLES / 4`` after they
  resume, and 21 more pairs follow at the pair rate.

The bench now computes the pause as the shortest of at least 64 cycles
that puts the fetch on one of those writes:
``64 + ((2 - 64 - ROI_FETCH_CYCLE) % 384 + 384) % 384``. That gives 96 at
4 lanes, as before, and 363 at 16 lanes, where the fetch meets the write of
word 23. The 64-cycle floor leaves time for the takes to stop, which took
up to 62 cycles at 4 lanes. No check was removed or changed, and every other
run is as it was. As a check of the derivation and not of a product, we
also built the bench at 8 lanes: it computed a pause of 402 and the trace
put the fetch on the write of word 35, as predicted.

Trace lines of the ``filter`` run (``+test=filter +seed=4``), cut to the
fields that matter. ``ce`` and ``we`` are the enhancement map's four bank
enables, bank 3 on the left. ``m90`` is the bank 3 read that the mutant
would add, ``fetch & (read_word[1:0] != 3)``.

::

    4 lanes, pause 96, map start at core cycle 24982
    18063796 ns cycle 25370 (+388)   sample hold on
    18132148 ns cycle 25466 (+484)   sample hold off
    18881884 ns cycle 26519 (+1537)  enh take 32, load word 1
    18882596 ns cycle 26520 (+1538)  write word 47 bank 3 | fetch word 2 bank 2 | ce 1100 we 1000 | m90 1

    16 lanes, pause 363, map start at core cycle 9286
     6708820 ns cycle 9422 (+136)    sample hold on
     6967276 ns cycle 9785 (+499)    sample hold off
     7159516 ns cycle 10055 (+769)   enh take 32, load word 1
     7160228 ns cycle 10056 (+770)   write word 23 bank 3 | fetch word 2 bank 2 | ce 1100 we 1000 | m90 1
     7432924 ns cycle 10439 (+1153)  enh take 64, load word 2
     7433636 ns cycle 10440 (+1154)  write word 35 bank 3 | word 3 due, fetch 0 | ce 1000 we 1000
     7434348 ns cycle 10441 (+1155)  fetch word 3 bank 3 | ce 1000 we 0000
     7707044 ns cycle 10824 (+1538)  write word 47 bank 3 | fetch word 4 bank 0 | ce 1001 we 1000 | m90 1

    8 lanes (derivation check only), pause 402
    10731620 ns cycle 15072 (+1154) write word 35 bank 3 | fetch word 2 bank 2 | ce 1100 we 1000 | m90 1

In the RTL as written the fetch of word 2 goes to bank 2 and the write to
bank 3 in the same cycle. With the mutant, bank 3 also sees the read in that
cycle, so the read and the write meet in one bank. At 16 lanes 32 pairs take
384 cycles, so the fetch of word 3 then also falls on a bank 3 write (word
35, cycle 10440). This is a fetch and a write in the same cycle and bank in
the RTL itself, and the guard ``~(write & (write_word[1:0] ==
read_word[1:0]))`` holds the fetch for one cycle. At 4 lanes the fetch of
word 3 comes after the map is complete, so only 16 lanes reaches the guard.

Pauses of 363 and 364 both meet the write at 16 lanes, as 96 and 97 do at 4
lanes, and 362 and 365 miss. The frame before (4 x 32, no regions) leaves
class 0 in word 3, and this frame has class 3 there, so a lost read shows in
the output. In the mutant run the check caught mutant 90 with
``test=filter,seed=4``:

::

    BENCH ERROR at 22602796 ns (core cycle 31745): frame 13 beat layer 1 kind 0 mb (96,1) differs from the model

The ``filter`` run at 16 lanes grew from 31,539 to 31,806 core cycles.

Coverage and mutants
--------------------

Commands: ``taskset -c 12,13 signoff run signoff/burbot_dbf_x16.toml --only
lock,design,bench,coverage,mutants --out build/x16/bench_signoff -v`` and the
same on ``signoff/burbot_dbf.toml`` with ``--out build/bench_signoff4``,
both with the bench change and the default draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 16 lanes
   * - bench
     - 13 of 13 items passed
     - 13 of 13 items passed
   * - coverage, lines
     - 100%, 1,203 of 1,203
     - 100%, 1,212 of 1,212
   * - coverage, branches
     - 100%, 473 of 473
     - 99.17%, 477 of 481
   * - mutants, all modules
     - 26 of 30 caught, 1 proved equivalent
     - 26 of 30 caught, 1 proved equivalent
   * - mutants, control logic
     - 19 of 20 caught, 1 proved equivalent
     - 18 of 20 caught, 1 proved equivalent
   * - mutant check time
     - 2,146 s
     - 2,470 s

::

    16 lanes
    PASS  coverage     4 of 4 items passed, 970 s
            pass lines: 100 % (at least 90), 1212 of 1212 covered
            pass branches: 99.168 % (at least 90), 477 of 481 covered
    PASS  mutants      2 of 2 items passed, 2470 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

    4 lanes
    PASS  coverage     4 of 4 items passed, 1366 s
            pass lines: 100 % (at least 90), 1203 of 1203 covered
            pass branches: 100 % (at least 90), 473 of 473 covered
    PASS  mutants      2 of 2 items passed, 2146 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Each check time includes the builds, which shared the two cores with the
other checks of the same run. At 4 lanes the figures are those of 1.1, with
the same five survivors, the ``filter`` run is as long as before (107,475
core cycles) and mutant 90 is caught by it. The draw at 16 lanes is not
the same list, because the wider engines and buffer give the RTL more
places, so mutant numbers differ between the two.

The four branches not reached at 16 lanes are the ``else`` arms of the pass
selects at ``dbf_wbuf.sv`` lines 333, 467, 923 and 1098. At 16 lanes an
edge has one pass, so ``vpass_last`` and ``hpass_last`` are always true and
``vpass_slot`` and ``hpass_slot`` are always 0, and no input reaches those
arms. The configuration of the 96-channel part has no exclusion for them
yet. The figure passes without one.

Survivors at 16 lanes
---------------------

The 16-lane draw has six survivors. Five are the survivors of 1.1 (4, 18,
19, 20 and 96 in the record Surviving mutants, here 4, 17, 22, 23 and 96),
and one is new. None has a test within the bench, because none changes what
the ports can show. We checked each argument at 16 lanes with a second
temporary monitor over all nine runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Answer at 16 lanes
   * - 4 (all)
     - ``dbf_wbuf.sv:883``, ``slot[0]`` stuck at 0 in ``slot == 2'd2``
       (``hchroma``)
     - equivalent, slot 3 never occurs (0 cycles in nine runs)
   * - 17 (all)
     - ``dbf_bs.sv:229``, ``fetched_all`` stuck at 0
     - equivalent, the extra fetch after the last take delays no write
   * - 22 (all)
     - ``dbf_wbuf.sv:765``, bit 2 of ``above_mbx`` stuck at 0 where the
       prefetch queue moves its second entry to the head
     - equivalent, ``above_count`` is never 2
   * - 23 (all)
     - ``dbf_wbuf.sv:838``, ``above_read[0]`` stuck at 0 in
       ``~above_read[stream]`` (``above_full``)
     - equivalent, no edge 0 waits on a read in flight
   * - 96 (control)
     - ``dbf_roi.sv:59``, ``rst`` stuck at 0 in ``shift | rst``
       (enhancement ``region_en``)
     - equivalent, as at 4 lanes
   * - 110 (control)
     - ``dbf_roi.sv:133``, enhancement ``hit_valid`` stuck at 1
     - equivalent, every write follows 32 shifts of the walk

The reasons:

* 4: the slot counter counts 0, 1, 2 at any lane count, so bit 1 alone
  says slot 2.
* 17: after the last take of a frame the strength unit makes one more
  above-record fetch, a read of base-layer side word 0, and no take follows
  before the next frame start clears ``above_valid``. The read has priority
  over a staged side write of the same layer, but the wrapper holds the
  staged address and data, so a delayed write would still land as it was.
  No side write is staged after the last take. In 148 frame ends over the
  nine runs, no base-layer write was waiting in the cycle of the extra read,
  and no side write was staged afterwards.
* 22: the entry of macroblock ``m+1`` is pushed at the first pass of its
  vertical edge 1, which waits for the horizontal engine's first pass of
  ``m``. That pass is edge 0 and needs ``m``'s above strip, so ``m``'s entry
  has already left. This holds at any lane count, and the trace found
  ``above_count`` at 2 in no cycle.
* 23: ``above_full`` rises at the read instead of at the return three
  cycles later, when ``above_pending`` blocks a second read anyway. The read
  for ``m`` waits for edge 0 of ``m-1`` to use the previous strip. At 16
  lanes edges 1 to 3 of ``m-1`` take one round of three slots each, so edge
  0 of ``m`` comes at least 12 cycles after that use, and a read made in the
  next cycle is back after 4. The trace found no cycle in which an edge 0 of
  any stream was ready but for a read in flight (4,031 base luma reads).
* 96: the region list has no reset. A slot is read only while its
  ``region_used`` bit is set, which resets and is set only by the shift
  that loads the slot.
* 110: ``hit_valid`` enables the class word shift and qualifies the write
  at slot 31. The walk runs without a gap from its first slot to its last,
  so every write comes after 31 shifts of the same walk, and the extra
  shifts outside the walk leave the word before it is written. Outside the
  walk ``hit_slot`` is 31 only in the cycle after its last slot, where
  ``hit_valid`` is 1 anyway, or in the first cycle of a core reset that
  catches a walk at slot 31. The extra write then goes to word 0, which the
  next walk writes again before any fetch.
  The trace found no cycle with ``hit_slot`` at 31 and ``hit_valid`` low
  outside reset, and every write after at least 31 cycles of the walk.

The sign-off's proofs left these undecided. The arguments and the trace over
the nine runs are what we have, and no proof of our own was run.

What failed or was not run
--------------------------

* ``lock`` fails at both lane counts, because ``tb/burbot_dbf_tb.sv``
  differs from the locked copy of the bench. This is the bench change above.
* ``design`` fails at 16 lanes: ``fail macros: 2 macros of the RTL are
  missing from "macros": dbf_vedge, dbf_hedge``, in the 96-channel part's
  design description. In the first run it also failed on the missing
  ``flow/x16/top/config.mk``, which was present for the later run. The
  bench, coverage and mutant checks ran regardless.
* Gate-level simulation, and everything after it, was not run at 16 lanes,
  because the 96-channel part has no netlists yet.
* The monitors ran only in temporary copies of the bench and were never
  committed. The 8-lane build served the derivation alone, and only its
  ``filter`` run was made.
