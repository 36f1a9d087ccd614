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

Commit 5243104 filters in H.264's order. Segment 3 of each horizontal edge
(luma columns 12 to 15, chroma columns 6 and 7 of each plane) is filtered
by lanes 0 to 3 of the vertical engine on the strip that waits in the
vertical window, between macroblock ``n``'s last vertical edge and ``n+1``'s
left edge. We call these the corner segments. The horizontal engine filters
the rest of each edge with bS 0 on segment 3, after ``n+1``'s left edge,
as before. The strength unit sends four luma and two chroma corner records
per macroblock and layer on the vertical side, and the chroma slot sends
both layers' vertical edges before their corner segments.

A first version sent each chroma layer's corner segments right after its
own vertical edges. The macroblock edge's segment then waited a round for
its above strip, which the horizontal engine frees one round earlier, and
the 16-lane workload took 35.95 cycles per pair (4 lanes: 65.95). Sending
both layers' vertical edges first removed the wait.

The bench with the model of b50c16a, all nine runs, in the simulator and
again in Verilator as sign-off runs it:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Runs passed
     - ``pair_cycles``
     - ``frame_pair_cycles``
   * - 16
     - 9 of 9
     - 24.00 (was 12.00)
     - 24.23 (was 13.40)
   * - 4
     - 8 of 9
     - 60.00 (was 48.00)
     - 60.96 (was 49.55)

At 4 lanes the ``filter`` run checks 13 frames against the model without a
difference and then ends ``traffic did not drain``: its last frame is 240 x
7, 1,680 pairs, which need about 102,400 cycles at this rate, and the locked
bench waits 100,000. The extra bench of the 96-channel part passes its four
runs after its checks were taught the corner records (7237c6d).

Both throughput goals are missed and listed as open items, with the failing
4-lane ``filter`` run. The order is a property of the function, so the rate
was not bought back by giving it up. In H.264's order each macroblock of a
stream is a chain of eight dependent slots at 16 lanes, and at 4 lanes the
corner segments take 4 of every 20 rounds of the vertical engine.

Layouts
-------

Both parts were laid out again from the RTL of 5243104 and the constraints
of ba06a72 (the SRAM check derate of record r24), at 8 threads. The engines
of the 96-channel part do not change: their netlists and routed DEFs are
those of r20, and the vertical engine ended SIGNOFF PASS again (28 passed,
setup +29.8 ps, hold +3.6 ps, 31.99 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - 24-channel part
     - 96-channel top
   * - cells at synthesis
     - 103,101 (96,948 before)
     - 95,741 beside the engines (88,592 before)
   * - starting utilization (floorplan check)
     - 66.0% (target 60 +- 5)
     - 68.4% of the core less the engines (67.0% before)
   * - setup / hold, routed, flow gate
     - +22.4 / +4.2 ps
     - -136.3 / -18.5 ps (-34.2 / -1.6 ps before)
   * - ECO stage
     - every check met its margin, nothing changed
     - round 1: setup -187.6 ps (1,491 endpoints, TNS -51.9 ns), hold
       +0.85 ps; stopped in round 2
   * - router violations
     - 0
     - 0
   * - longest scan chain
     - 1,265
     - 1,501 (at most 1,500)
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT
     - EQUIVALENT

The 24-channel part closes in the flow with margin. The 96-channel top does
not. Its worst path runs from the window buffer's slot counter through the
corner segments' 16-way operand select into the fetch registers, and at
global-route estimates the read select to the horizontal engine (-193 ps),
the reset fanout to the clock gates (-185 ps), the above registers (-162
ps), the strength unit (-104 ps) and other paths (-107 ps) fail too. The
above register now takes the vertical engine's corner results as well as
the above-row store's data and feeds the horizontal engine, which pulls it
between the engines, and the top's utilization rose to 68.4%. A fix needs
the corner operand selects decoded a cycle earlier and the corner results
kept beside the vertical engine, then a new top layout.

The top's ECO stage repaired hold in its first round but left setup worse
(-187.6 ps), so it was stopped in its second round after 65 minutes, to
give the machine to the sign-off runs. The top was not signed off on this
layout, and its own clock report, flat timing and summed drop were not
run.

Sign-off
--------

* ``dbf_vedge``: SIGNOFF PASS, 28 passed (setup +29.8 ps, hold +3.6 ps,
  31.99 mW).
* ``dbf_hedge``: SIGNOFF PASS with ``--record``, 27 passed (setup +30.0
  ps, hold +3.6 ps, 31.91 mW).
* 24-channel part, ``--record``: lock, rebuilt, size, design, placement,
  structure, grid, crossings, equiv, lvs, rtl, macros, electrical,
  parasitics, slack, corners, drc, power, ir and routing passed. Bench,
  coverage and mutants read open on their rows. Gatesim failed on the
  filter run of both netlists, for the same drain limit, and was listed
  after the run. Exceptions, constrained, clocks and sdc passed, and goals
  read open on the throughput row. The run ended SIGNOFF FAIL, 24 passed,
  on gatesim alone, and was not run again with its rows. Setup +21.4 ps at
  SS and hold +6.8 ps at FF in func mode (SS 19.9, TT 14.3 ps hold), static
  drop 1.36% on VDD and 1.41% on VSS, power 123.55 mW, all estimates.
  ``runs/signoff.csv`` holds its figures. A first run of this sign-off was killed by the machine's
  memory limit while another sign-off, the top's ECO stage and an
  extraction ran beside it.
* The 96-channel top was not signed off on this layout.

::

    FAIL  gatesim      16 of 18 items passed, 2447 s
            fail synth/test=filter,seed=4: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR at 92489156 ns (core cycle 129900): traffic did not drain
    OPEN  bench        12 of 13 items passed, 760 s
    PASS  slack        36 of 36 items passed, 3032 s
    PASS  ir           2 of 2 items passed, 3720 s

CI's steps were run one by one on these layouts, each passing with its
rows in ``signoff/pending``: the 24-channel flow gate, early check,
floorplan check, equivalence and SRAM check derate, ``compare-layout``, the
extra bench check, the bench at 16 lanes (bench 13 of 13, coverage 4 of 4,
mutants 2 of 2), each level's early check, flow gate, floorplan check and
equivalence, and the top's route check. No whole ``.ci/run`` was made.
