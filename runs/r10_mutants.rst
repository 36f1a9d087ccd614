r10 Surviving mutants
=====================

Sign-off's mutation check passed with six survivors: 4 of the 30 mutants
drawn over all modules and 2 of the 20 in control logic. We read each of
them against the RTL and traced the bench's nine runs with a monitor bound
into the design (in the build folder, not in the repository). Five change
nothing that the ports can show. The sixth, a bank select of the
enhancement layer's ROI map, shows only in a frame of at least 1,536
macroblocks and in one cycle of 128, and the bench now has a test for it.
The figures come from the working tree on top of commit 56f3a61, whose
RTL, model and bench are those of a9af542, where the first run was made.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Outcome
   * - 4 (all)
     - ``dbf_wbuf.sv:883``, bit 0 of ``slot`` stuck at 0 in ``slot == 2'd2``
       (``hchroma``)
     - equivalent
   * - 18 (all)
     - ``dbf_bs.sv:229``, ``fetched_all`` stuck at 0
     - equivalent
   * - 19 (all)
     - ``dbf_wbuf.sv:765``, bit 2 of ``above_mbx`` stuck at 0 where the
       base luma prefetch queue moves its second entry to the head
     - equivalent
   * - 20 (all)
     - ``dbf_wbuf.sv:838``, ``above_read[0]`` stuck at 0 in
       ``~above_read[stream]`` (``above_full``)
     - equivalent
   * - 90 (control)
     - ``dbf_roi.sv:249``, ``read_word[1:0] == 2'(b)`` inverted for
       enhancement bank 3 (``read_here``)
     - caught by the new test
   * - 96 (control)
     - ``dbf_roi.sv:59``, ``rst`` stuck at 0 in ``shift | rst``
       (enhancement ``region_en``)
     - equivalent

Why five are equivalent:

* 4: the slot counter resets to 0 and counts 0, 1, 2, 0, so bit 1 alone
  already says slot 2. Slot 3 never occurs.
* 18: after the last take of a frame the strength unit makes one more
  above-record fetch, a read of base-layer side word 0, and loads the
  result into ``above``. No take follows before the next frame start, which
  clears ``above_valid``. The next frame's top row uses its own values, and
  row 1 fetches again. The base layer's last side write was issued at least
  two cycles before the extra read, so no write is delayed.
* 19: the prefetch queue never holds two entries. The entry of macroblock
  ``m+1`` is pushed after the first pass of its vertical edge 1, which writes
  column group 0 and so waits for the horizontal engine's first pass of
  ``m``. That pass is edge 0 and needs ``m``'s above strip, so ``m``'s entry
  has already left. With one entry at most, the head is always loaded
  straight from the vertical record, and the moved copy is never read. The
  trace found ``above_count`` at 2 in no cycle of any run.
* 20: ``above_full`` rises at the read instead of three cycles later, when
  the strip returns. In that window ``above_pending`` already blocks a
  second read. The read for ``m`` waits for edge 0 of ``m-1`` to use the
  previous strip, and edges 1 to 3 of ``m-1`` (12 passes, one per round of
  three slots at 4 lanes) come before edge 0 of ``m``. The trace found no
  cycle in which edge 0 waited on a read in flight.
* 96: the region list has no reset. Each of its slots is read only when the
  matching ``region_used`` bit is set, which resets and is set only by the
  shift that loads the slot, so what the list holds after a reset is never
  read.

The sign-off's proofs left these five undecided, since each rests on an
invariant of the schedule. The arguments above and the trace over the nine
runs are what we have; no proof of our own was run.

Test for mutant 90
------------------

With the mutant, bank 3 of the enhancement map is read at every fetch of a
word in banks 0 to 2, at the same address, and not at its own fetch, so word
``4k+3`` is taken from the bank's last read. That is normally the fetch of
word ``4k+2``, which returns word ``4k+3`` once it is written. The
rasterizer writes a word every 32 cycles and the fetch needs 32 takes of the
layer per word, so word 3 is written about 1,350 cycles before word 2 is
fetched. Only when a map write to bank 3 (word 47 or later) meets the fetch
of word 2 is that read lost, and the bank then returns what the fetch of
word 1 read, before word 3 was written.

The ``filter`` run now ends with two frames. A 4x32 frame without regions
leaves class 0 in word 3 of both maps. A 240x7 frame with one enhancement
region of class 3 over macroblocks 96 to 127 follows, started at a core
cycle that is a multiple of 6 and with the sample input held for 96 cycles
after eight pairs. The trace put the fetch of word 2 at 1,536 cycles after
the rasterizer started, in the cycle of the write of word 47 (pauses of 96
and 97 hit, 95 misses). The sign-off's mutant netlist, built with the new
bench in the build folder and run with ``+signoff_mutant=90``, fails the
run as below, and so2's ``mutants.csv`` lists the mutant as caught by
``test=filter,seed=4``:

::

    BENCH ERROR at 76412908 ns (core cycle 107321): frame 13 beat layer 1 kind 0 mb (96,1) differs from the model

Results
-------

Commands: ``taskset -c 8-10 signoff run signoff/burbot_dbf.toml --only
mutants --out /var/cache/burbot_build/h_mut/so1 -v`` before, and ``--only
bench,coverage,mutants --out /var/cache/burbot_build/h_mut/so2`` after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (so1)
     - After (so2)
   * - mutants, all modules
     - 26 of 30 caught, 1 proved equivalent
     - 26 of 30 caught, 1 proved equivalent
   * - mutants, control logic
     - 18 of 20 caught, 1 proved equivalent
     - 19 of 20 caught, 1 proved equivalent
   * - bench
     - not run
     - 13 of 13 items passed
   * - coverage, lines and branches
     - not run
     - 1,202 of 1,202 and 473 of 473
   * - ``filter`` run
     - 18,697 core cycles, 0.41 s
     - 107,475 core cycles, 2.95 s

::

    so1  PASS  mutants      2 of 2 items passed, 910 s
                 pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                 pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    so2  PASS  coverage     4 of 4 items passed, 852 s
                 pass lines: 100 % (at least 90), 1202 of 1202 covered
                 pass branches: 100 % (at least 90), 473 of 473 covered
         PASS  bench        13 of 13 items passed, 852 s
         PASS  mutants      2 of 2 items passed, 1691 s
                 pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                 pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
         figures: ... rtl_simulation_s=8.842 lines_percent=100 branches_percent=100

What is left:

* Mutants 4, 18, 19, 20 and 96 stay as survivors in every run of the check,
  because no test can catch them.
* The pause of 96 cycles was found on the RTL's schedule. A change of the
  schedule moves the fetch away from the write, and the test then still
  checks the frame but no longer meets the collision.
* The frame adds about 2.5 s to the bench, whose nine runs now take 8.8 s
  against the 40 s allowed. The mutation check took 1,691 s against 910 s,
  mostly because every survivor now runs the longer ``filter`` run.
