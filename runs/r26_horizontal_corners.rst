r26 corner segments on the horizontal engine, 48 cycles per pair at 4 lanes
============================================================================

In H.264's edge order (record r23) the 24-channel part took 60 cycles per
macroblock pair against 48. Each corner segment took a round of its
stream's slot on the vertical engine, so a luma slot had 20 issues per pair
against 16, and the horizontal engine spent the same number of passes on
segment 3 with bS 0. The bench's ``filter`` run at 4 lanes then did not
drain its 240 x 7 frame within the locked bench's 100,000 cycles, which also
failed gate-level simulation and kept coverage and mutants from judging the
part. This record covers the RTL that moves the segments to the
horizontal engine at 4 lanes, and the 24-channel part laid out and signed
off on it.

Cause and change
----------------

Corner segment ``k`` of macroblock ``n`` needs only the last vertical
edge's pass over its rows and segment ``k - 1``, and a pass of ``n+1``'s
left edge needs only the segments that write its rows. At 4 lanes a
horizontal pass covers four columns, so segment 3 of a horizontal edge is
exactly one pass, and a corner segment has the same shape: four columns,
with the P and Q rows on the engine's taps. Commit 4c2deda therefore runs
the segments on the horizontal engine in those passes:

* The strength unit sends a macroblock's corner records on the horizontal
  streams, ahead of its horizontal edges. The chroma stream takes the
  layers in turns of a macroblock's edges and the next macroblock's
  segments, so that the base segments of ``n`` fall between the edges of
  ``n-1`` of the two layers.
* The working buffer fetches a segment's operands from the vertical ``P``
  strip and the above register, with bypasses from the vertical engine's
  write stage and from the previous segment's result, and writes the
  results back there. Per-stream counts hold a segment until the last
  vertical edge has passed over its rows, and a pass of the next left edge
  until the segments that write its rows have issued.
* A horizontal edge takes three passes. Its segment 3 columns, final before
  the edge starts, are read from the shared buffer in the last pass and
  pass beside the engine to the output and the above-row store. Up to two
  macroblocks can wait for the horizontal engine, and the column writes
  check the older one's unit count.
* A chroma strip is held in the engine's order on the horizontal side, so
  that segment 3 fills one pass. The output port reorders the chroma beats.

At 16 lanes nothing changes. Every new term is written so that it
disappears at elaboration there, and the 96-channel top netlist is byte
for byte that of ccf0724 (``a1a298ba...``, checked after each commit of
this record by synthesizing the top from both trees). Its layout, views
and sign-off of record r25 therefore stand.

Commit 3806acb followed the first layout (below). Synthesis keeps every
register, so the vertical engine's corner operand register and its
16-way select from the ``P`` strips, which the 4-lane part no longer reads,
stayed in the netlist, and so did the thresholds of the horizontal corner
entries. Both are now built only where they are read.

Bench
-----

Simulator, ``+test=workload +seed=1`` and ``+test=filter +seed=4`` at 4
lanes, before on e7d00c4 and after on 3806acb:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``FIGURE pair_cycles``
     - 60.00
     - 48.00
   * - ``FIGURE frame_pair_cycles``
     - 60.96
     - 48.31
   * - ``filter`` run
     - BENCH FAIL, traffic did not drain at core cycle 129,918
     - BENCH PASS, 13 frames, 104,088 core cycles

All nine runs pass at 4 and 16 lanes in the simulator, and in the
Verilator build that sign-off uses. Sign-off's bench, coverage and mutants
checks pass on 3806acb (lines and branches: 2 of 847 points left out, as
listed in the configuration).

The five surviving mutants are the five of record r10 under new numbers
(20, 18, 22, 23 and 99 for 4, 18, 19, 20 and 96). We read the arguments of
that record again against the new schedule. Two rest on the order of the
horizontal engine's work and still hold in it: the above-row prefetch
queue holds one entry, since the next macroblock's first column write
waits for the horizontal engine's first pass of the previous one, which
needs that macroblock's above strip, and ``above_full`` rising at the read
is masked, since edge 0 now also follows the macroblock's first corner
segment, which waits for the strip's return. No proof was run.

The new assertions were each seen to fail on a bad input, in a copy of the
tree with the ``stress`` run (seed 2):

* the P strip write collision between a vertical edge and a corner
  result fired with the left edge not waiting for the segments, and with
  the segments not waiting for the last vertical edge;
* the corner count restarting on a segment's issue fired with both;
* a third waiting macroblock fired with releases and column-write checks
  both cut off.

Cutting the column-write check alone failed the run on the model compare
(12 frames), and cutting releases alone stopped it on the watchdog.

Layout
------

Flow at 8 threads on cores 0 to 7, ``make final`` (synthesis, flow, ECO
stage), then the flow gate and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4c2deda, first layout
     - 3806acb, flow of 80ff0ed
   * - synthesized cells, area
     - 106,778, 43,844 um2
     - 105,196, 43,634 um2
   * - synthesis estimate, WNS
     - -155.7 ps
     - -74.6 ps
   * - global route, overflow left
     - 111,066 tracks, none short
     - 3,612 tracks, none short (stopped on GRT-0116 without
       ``-allow_congestion``)
   * - global route after repair, WNS / TNS
     - not recorded
     - -97.6 ps / -1.02 ns
   * - routed, router violations
     - 0
     - 0
   * - routed, setup / hold before the ECO stage
     - -79.6 / -41.3 ps, 637 endpoints
     - -3.2 / +1.6 ps, 30 endpoints (flow gate)
   * - ECO stage
     - three rounds, -34.5 ps left (stopped)
     - two rounds, +0.07 / +5.95 ps
   * - starting utilization
     - not checked
     - 66.4%

On the first layout the ``P`` strips sat 100 um east of the vertical
engine, next to the dead select, and global routing overflowed about ten
times more than on r23's layout. After the ECO stage the worst paths were
in the strength unit (-34.5 ps, the layer of the descriptor take to the
offset sums, with 75 ps of clock skew against it), the output ports (-30
ps) and the working buffer's Q fetch to the horizontal engine (-24 ps).
With the dead registers gone (3806acb) the strips sit between the engines
and global routing ends with 3,612 tracks of overflow. The router's own
cut check then stopped it (GRT-0116, 3,182 nets crossing the west half),
though no gcell edge was short of free tracks. Commit 80ff0ed lets global
routing accept such overflow, and the stages up to the clock tree were
kept from the run before, since only that setting changed and it reaches
no earlier stage. At global route the worst paths were the above-row
store's read data into the above register (-100 ps) and its write data
(-92 ps), both long wires between the SRAMs and the horizontal engine's
side, which detailed routing and the ECO stage's buffering cleared.

Utilization
-----------

The floorplan check reads 66.4% against 60 +- 5. The outline is fixed by
the specification's die area, so only the cell area moves it, and that is
set by synthesis. Three attempts, each synthesized from 4c2deda:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Area (um2)
     - Outcome
   * - effort high
     - 43,844
     - the synthesis tool rated it 1.2% worse and kept the balanced build
   * - area goal
     - 43,844
     - the balanced build kept again
   * - registers that may merge (no ``set_keep_registers``)
     - 43,394
     - about 66.0% at the start; not kept, because sign-off's RTL check
       pairs every register one to one and the 96-channel netlists would
       change

Removing the dead registers in 3806acb took 210 um2. The row in
``signoff/pending`` gives 66.4%.

The same three attempts on the 96-channel top (synthesis only, 3806acb,
whose top netlist is that of r25's layout) gave 42,793 um2 at effort high
(rated 10.7% better in period times area, and larger), the balanced build
again under the area goal, and 42,416 um2 with registers that may merge,
against 42,738 um2. At the top's 68.4% that is about 67.9% at best.

Checks beside sign-off
----------------------

On the layout of 80ff0ed and the RTL of 3806acb, run one by one beside the
sign-off run:

* flow gate: 8 passed, setup -3.2 ps on the routed design listed
  (``flow-gate/setup``), hold +1.6 ps, 0 router violations;
* floorplan check: 10 passed, utilization 66.4% listed;
* ``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL, 5 passed
  (lock, placement, constrained, sdc and exceptions as the early run
  takes them);
* equivalence of the routed netlist with the RTL: EQUIVALENT;
* SRAM check derate: every check widened by at least 1.10 in every mode;
* ``slvt-share`` 14.69% and ``grid-share`` 25.43% of M6 and 26.94% of M7.

``scan-shift``, ``xcheck`` and ``handoff-check`` were not run on this
layout.

Sign-off
--------

``signoff run signoff/burbot_dbf.toml --record`` on the layout above,
beside the checks of the previous section:

::

    FAIL  slack        35 of 36 items passed, 2814 s
            fail setup/func/SS: -9.5e-05 ns (at least 0), smp_in_data[413] to u_in_port.smp_capture[413]$_DFF_P_/D; 1 of 80993 endpoints miss, by 9.5e-05 ns in all
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL burbot_dbf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, rebuilt, size, placement, design,
structure, grid, crossings, equiv, bench, coverage, macros, LVS, RTL,
gatesim (18 of 18), electrical, parasitics, corners, DRC, mutants, power
(130.93 mW at TT), IR (1.68% on VDD and VSS), routing, exceptions,
constrained, clocks and sdc. Hold is +5.67 ps at FF. Timing, power and
drop are estimates, since the SRAM has a typical view only.
``runs/signoff.csv`` holds the run's figures.

The one failing endpoint is a sample input against its 463 ps budget, 0.1
ps late. The ECO stage read +0.07 ps on the flow's own extraction and
stopped, because its rounds continue only while an endpoint fails, not
while the worst slack is below its 5 ps margin. The miss was listed in
``signoff/pending`` after the run (``burbot_dbf:slack:setup/func/SS``). A
further round to the margin was not run, because it changes the layout
of record and a second whole sign-off did not fit.

Not checked
-----------

* ``handoff-check`` was not run on this layout, and the clock report row
  keeps record r23's figures.
* No whole ``.ci/run`` was rehearsed.
* The 96-channel levels were not laid out or signed off again, since the
  top's netlist is unchanged.
