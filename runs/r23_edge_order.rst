r23 edge order of H.264
=======================

The specification now takes the edge order of H.264, clause 8.7:
macroblocks in increasing address, and within each the luma vertical edges
left to right, then the horizontal edges top to bottom, chroma likewise.
Until this run the reference model, like the RTL, filtered in picture order
(every vertical edge of a layer's picture, then every horizontal edge). This
record covers the model, its self-test and the bench on the RTL as it stood
at 8ee897f, which still filters in picture order.

Cause and change
----------------

In picture order the left edge of macroblock ``n+1`` reads columns 12 to 15
of macroblock ``n`` before ``n``'s horizontal edges have filtered them. In
H.264's order those horizontal edges come first, so the two orders give
different samples around every corner where both edges filter. The filter
is in the decoding loop, so a difference drifts until the next IDR picture.

* The model's ``filter`` now walks the macroblocks of each layer in raster
  order and filters, for each, the luma vertical edges, the luma horizontal
  edges, the chroma vertical edges and the chroma horizontal edges.
  Strength, thresholds, boundary rules, the line filter and the beats are
  unchanged, and so is the model's entry used by the bench.
* The self-test's edge-order case (a 4x1 frame at QP 40, macroblock 2 with
  coded blocks 4 to 7, macroblock 3 intra) now compares every base luma
  sample of the model with a macroblock-order loop written in the
  self-test. It failed on the old model as below.

::

    MODEL MISMATCH macroblock order at the corner, row 2 column 46: got 85, expected 84
    MODEL MISMATCH macroblock order at the corner, row 4 column 47: got 88, expected 89
    MODEL MISMATCH macroblock order at the corner, row 5 column 48: got 91, expected 90
    corner case: 14 luma samples differ from macroblock order
    model self-test: 1190 checks, 14 errors
    MODEL FAIL

The 14 samples are those at rows 2 to 9 and columns 45 to 50, as expected
from the corner of macroblocks 2 and 3.

Results
-------

Commands, at four build jobs on cores 0 to 3::

    make -f tools/sim.mk sim-model
    make -f tools/sim.mk sim-bench-build
    build/tb/bench/bench +test=filter +seed=4 +period_ns=0.712
    make -f tools/sim.mk sim-bench

The bench's "before" column was built the same way in a separate build
folder, with the model of 8ee897f in place of the new one.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - model self-test
     - 1,190 checks, 14 errors, MODEL FAIL (model of 8ee897f, self-test of
       b50c16a)
     - 1,190 checks, 0 errors, MODEL PASS (b50c16a)
   * - bench, nine runs, RTL of 8ee897f
     - 9 of 9 BENCH PASS (model of 8ee897f)
     - 0 of 9, every run BENCH FAIL (model of b50c16a)

The bench counts one error per frame whose output differs from the model,
at the first differing beat, and shows up to six bytes of that beat. All
140 errors with the new model are of that kind.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames checked
     - Errors
     - First error
   * - ``workload``, seed 1
     - 3
     - 3
     - frame 1, layer 1, kind 0, mb (1,4), byte 15: 181 for 180
   * - ``stress``, seed 2
     - 24
     - 23
     - frame 1, layer 0, kind 1, mb (0,0), byte 46: 71 for 72
   * - ``stress``, seed 3
     - 24
     - 24
     - frame 1, layer 0, kind 1, mb (0,0), byte 63: 95 for 94
   * - ``filter``, seed 4
     - 13
     - 12
     - frame 1, layer 0, kind 0, mb (3,1), byte 14: 210 for 209
   * - ``registers``, seed 5
     - 27
     - 26
     - frame 1, layer 0, kind 1, mb (3,0), byte 47: 15 for 16
   * - ``core_reset``, seed 6
     - 23
     - 22
     - frame 2, layer 1, kind 0, mb (0,1), byte 63: 229 for 228
   * - ``axi_reset``, seed 7
     - 15
     - 15
     - frame 1, layer 1, kind 0, mb (0,1), byte 14: 135 for 138
   * - ``both_resets``, seed 8
     - 9
     - 9
     - frame 2, layer 0, kind 0, mb (0,1), byte 13: 115 for 116
   * - ``alignment``, seed 9
     - 6
     - 6
     - frame 250, layer 0, kind 5, mb (1,0), byte 47: 191 for 192

The ``filter`` run on the RTL of 8ee897f with the new model::

    BENCH ERROR at 477396 ns (core cycle 670): frame 1 beat layer 0 kind 0 mb (3,1) differs from the model
      byte 14: got 210, expected 209 (generation 1)
      byte 15: got 210, expected 209 (generation 1)
      byte 63: got 220, expected 219 (generation 1)
    BENCH ERROR at 1092564 ns (core cycle 1534): frame 2 beat layer 0 kind 0 mb (0,1) differs from the model
      byte 14: got 32, expected 31 (generation 1)
      byte 15: got 33, expected 32 (generation 1)
    test filter: 13 frames filtered, 13 checked against the model, 107475 core cycles, 12 errors
    BENCH FAIL

Every first differing byte above lies in the last columns of a macroblock
(luma 13 to 15, chroma 7), which the next macroblock's left edge reads after
the horizontal edges have changed them. The failures are those of the RTL's
order and are expected until the RTL changes.

Not checked
-----------

* The self-test's macroblock-order loop calls the model's own edge filter,
  so it checks the order of edges and not the edge filter itself, which the
  line cases and the hand-computed edge cases cover. The model was not
  compared with another H.264 decoder.
* Only base luma is compared in the corner case. Chroma and the
  enhancement layer take the same loop.

RTL
---

The RTL change and its results follow.
