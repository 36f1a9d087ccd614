Burbot-DBF design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later by
reading the plan. Each row gives the failing case, its severity, what the
design does about it, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` plusarg (see ``design.json``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Edge order. The plan filtered every vertical edge of a picture before
       any horizontal edge, so macroblock n+1's left edge read n's columns
       12 to 15 before n's horizontal edges. With bS 2 on n's row-4 edge and
       an intra n+1 the corner samples differ from H.264's order (14 in
       the model self-test's corner case).
     - serious
     - Filter in H.264's order (specification, Edge order). Segment 3 of
       each horizontal edge is filtered as a corner segment on the strip
       that waits as n's vertical ``P``, between n's last vertical edge and
       n+1's left edge, and the horizontal edges take bS 0 there. At 4
       lanes the horizontal engine filters the segments in the passes that
       segment 3 no longer takes, and a pair takes 48 cycles, the goal. At
       16 lanes the vertical engine filters them in issues of their own, a
       pair takes 24 cycles against the goal of 12, and that miss is
       listed (specification, Throughput).
     - ``filter`` (macroblock-corner frame against the model in H.264's
       order), the model self-test (corner case against a macroblock-order
       loop), ``workload`` (pair cycles)
   * - R2
     - Window overflow at the hand-over between the vertical and horizontal
       windows slips the steady state to 15 cycles per pair.
     - serious
     - Windows sized from the slot table in the specification: the horizontal
       engine works on macroblock n while the vertical engine works on n+1.
     - ``workload`` prints ``FIGURE pair_cycles``
   * - R3
     - Cell and area budget: the flops and the missing enable flop put the
       design far above 80,000 cells and outgrow the outline.
     - serious
     - Windows are shift registers past fixed taps, groups of flops load
       through clock gates instead of hold muxes, and ``LANES`` is set from
       the first synthesis. The outline is derived from the synthesized cell
       area.
     - first synthesis by unit in ``runs/``, hold buffer counts in every run
   * - R4
     - Handshakes after reset: ready and valid outputs stay active for up to
       three edges after a reset asserts, so a beat can be accepted and lost.
     - serious
     - Every ready and valid output is gated by its domain's synchronized
       reset, which now asserts on the clock (see S3), so gating and the
       reset of the logic start on the same edge.
     - ``core_reset``, ``axi_reset``, ``both_resets`` (no handshake in
       reset, access in the first cycle after)
   * - R5
     - A clock gate blocks its own reset: the output skid behind a gate
       enabled by ``flt_out_ready`` never resets while ready is low.
     - serious
     - Every clock gate over reset flops has the reset in its enable, and no
       port register is clock gated.
     - ``core_reset`` (output held back through a core reset)
   * - R6
     - ``flt_out_ready`` budget: a clock gate checks its enable about 150 ps
       ahead of its flops, and gated and free branches break the port skew
       window.
     - serious
     - ``flt_out_ready`` is a data select, fanned out to one mux per bit of
       the output registers.
     - placed timing of the ``flt_out_ready`` paths, sign-off clocks check
   * - R7
     - Shadow copies on ``axi_clk`` miss a one-cycle frame-start strobe about
       half of the time.
     - serious
     - Shadow registers sit on ``core_clk``; core events are held for two
       core cycles.
     - ``registers`` (frame starts at both ``axi_clk`` phases)
   * - R8
     - Torn register updates: a frame start between two offset writes gives a
       mixed set.
     - minor
     - Commit bit, copy of the whole set at the next frame start, and SLVERR
       for set writes while commit is pending (see S4).
     - ``registers``, ``stress``
   * - R9
     - A core reset alone in mid-frame misaligns the sequencer for every
       later frame.
     - minor
     - ``smp_in_sof`` and the frame header mark frame starts; both inputs
       discard up to their next frame start, and frame numbers realign them
       (see S1).
     - ``core_reset``, ``alignment``
   * - R10
     - ROI map writes: the SRAM has no write mask.
     - minor
     - The rasterizer builds each 32-class word in flops and writes it whole.
     - ``filter`` (overlapping regions, word boundaries)
   * - R11
     - Side information width: H.264 level 5.1 ranges need 131 bits.
     - minor
     - P prediction only, reference index 0 to 7, 14-bit and 12-bit motion:
       127 bits.
     - ``filter`` (extreme motion, reference indexes across a row boundary)
   * - R12
     - North pin gap: too narrow for 182 north pins.
     - minor
     - Pins that do not fit the gap go on M5 and M7 over the north band.
     - floorplan check (``scripts/check_floorplan.py``), placed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Parameters run ahead: the parameter input has taken frame F+1's
       header when a core reset hits while samples are still in F. Each
       input then restarts at a different frame, and every later frame pairs
       samples with the wrong parameters.
     - serious
     - ``smp_in_frame`` carries the frame number with ``smp_in_sof``; the
       input whose number is behind discards whole frames until they match.
     - ``core_reset`` (directed case), ``alignment``
   * - S2
     - A core reset alone returns the shadow offsets to reset values while
       the registers keep the programmed set and commit is 0, so later frames
       use the wrong offsets.
     - serious
     - The shadow set resets only while both resets are active; both must be
       low together at power-up.
     - ``core_reset`` (committed non-default set used after the reset),
       ``both_resets``
   * - S3
     - An asynchronously asserted reset gates ready and valid outputs in
       mid-cycle, inside the receiver's setup window.
     - serious
     - Synchronizers have no asynchronous clear: assertion and release both
       follow the clock, and the port gates use the same last stage. The
       minimum reset length covers this latency.
     - ``core_reset``, ``axi_reset``, ``both_resets``
   * - S4
     - Writes after a commit give a frame a mix of two sets, and a commit
       written as the core clears the bit can be lost.
     - minor
     - While commit is 1, writes to the set and to ``CTRL`` are answered
       SLVERR and change nothing; software polls commit before the next set.
     - ``registers``

Review of later changes
-----------------------

The changes made after the first synthesis (``LANES`` of 4, synchronizers
without asynchronous clear, the shadow set under both resets, frame
numbers, SLVERR during a pending commit, bottom-row rows sent directly, and
one tile buffer for the collector and the horizontal rows) were reviewed
the same way, from the requirements and the specification alone. No
serious fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The interface note gave exact reset edges without saying that ready
       and valid reset to 0, and a pin that changes within the first edge's
       setup window moves the window by one edge.
     - minor
     - The note now states both.
     - ``core_reset``, ``axi_reset``, ``both_resets``
   * - L2
     - An AXI reset while commit is 1 clears commit only on the third
       ``axi_clk`` edge, so a frame start before that still copies the set;
       a core reset can cut the frame-start event short and leave a frame
       uncounted.
     - minor
     - The note gives the copy window and the FRAMES outcome.
     - ``axi_reset`` (a reset in each cycle around a commit)
   * - L3
     - A read of ``CTRL`` or ``FRAMES`` in the cycle the core clears commit or
       counts a frame had no stated outcome.
     - minor
     - The note states that the order is free.
     - ``registers``
   * - L4
     - The slot table was traced before the collector and the horizontal
       rows were merged and, read literally, would stall the merged buffer;
       the timing in the text leaves 2 cycles of slack, and no trace exists
       at 4 lanes.
     - minor
     - Traced at 4 lanes from the ``workload`` run in the simulator, with
       the slot counter and unit strobes printed every cycle. The
       specification's section Slot table holds the trace of one pair at
       commit 3806acb, in which both engines issue in every cycle.
     - ``workload`` prints ``FIGURE pair_cycles`` 48.00 at 4 lanes, and the
       traced pair shows both engines busy in all 48 cycles

Review of the SRAM clock gates
------------------------------

The clock gates added in front of each SRAM and its request registers for
power were reviewed the same way, from the requirements, the specification
and the change, with a trial layout of the macro gate alone. Back-to-back
accesses, a write followed by a read of the same address, the staged write
data, the read-data register, reset, ``test_mode`` in shift and capture,
the enable's setup and hold at the gate, and zero-delay gate-level
simulation were worked through without a fault. A random comparison of the
new and the old wrapper over 200,000 cycles of each kind differed only in
the cycle in which ``test_mode`` rises, where the old wrapper's output is
unknown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The gate at its own size (ICGx2) adds about 40 ps at the fast corner
       into the macro's clock pin, more than the taps near the north band
       lead by. In the trial layout 8 of the 36 SRAM clock pins trailed
       their input registers by up to 25 ps instead of leading them by 45,
       and hold repair added 1,531 buffers.
     - minor
     - After the tree the flow resizes the gate to drive the macro pin,
       clocks it by one buffer beside its tap instead of two, and searches
       taps up to 150 um away. It prints the range of leads.
     - Flow log of the tree step (``SRAM clock leads``), and the SRAM lead
       in the clock report
   * - G2
     - An enable stuck at 1 changes no output, only power, so no bench run
       and no functional check sees a gate that never closes.
     - minor
     - None in the bench, because the gate is for power only. Each SRAM
       clocked in every cycle adds about 3.8 mW to the ``workload`` run's
       power, so the power limit of the specification catches such a fault
       only where the stuck gates add more than its margin.
     - Sign-off power on the ``workload`` run
   * - G3
     - The request gate's enable is the request itself, a combinational
       signal that reaches up to 8 gates across the macro field, while the
       gates' clocks arrive up to 130 ps ahead of the registers. Its timing
       was not known at review.
     - minor
     - Timed by sign-off's gating checks at the slow and fast corners.
     - Sign-off slack (gating setup and hold)

Review of the 96-channel part's plan
------------------------------------

The plan for the 96-channel part (the same RTL at 16 lanes, built as a top
with two hardened engines) was reviewed before it was built, from the
requirements, the whole plan, the locked limits and the released project.
The review looked for what makes the 16-lane part fail in operation, at
limits and mode changes, or against its budgets, and stopped at four
serious faults. The plan was changed for each. The last column gives the
test or run that covers the row and its outcome in the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, and outcome
   * - D1
     - One flat level does not fit: 16 lanes gave 141,566 cells at the
       first synthesis, about 134,000 after the window cuts, against the
       110,000 cells that sign-off handles in one level on the build
       machine.
     - serious
     - The engines are hardened blocks (``dbf_vedge``, ``dbf_hedge``),
       instantiated with no parameter override, and the top keeps the
       rest. Their boundary budgets stand in the specification, and a flat
       timing run across the hierarchy checks them.
     - First synthesis (run r15): top 82,261 cells, engines 31,114 and
       31,024, each under 110,000. ``signoff run`` ran at every level in
       both modes (run r16). ``make x16-flat-timing`` fails: -214.0 ps of
       setup at SS, the edge record reaching the engines about 395 ps
       after its 225 ps budget and the horizontal engine's results 37 ps
       late, so the split is not yet met in this layout.
   * - D2
     - Static drop: twice 1.1's power on 1.1's grid, on a die whose north
       edge lies about 47 um past the last bump row, and sign-off judges
       each level alone.
     - serious
     - A power estimate scaled from 1.1's breakdown, bump rows stated for
       the new outline (50 um grid at y = 13 to 213 um, no core edge more
       than 12 um beyond a row), IR on the first placed layout, and an own
       script that adds the levels' drops.
     - Placed estimate (``runs/x16_first_place.rst``): 2.3 to 2.6% at the
       top before the engines' own drop. Sign-off ``ir`` (run r16): engines
       0.34% and 0.26%, top 3.11% (VDD) and 3.06% (VSS), worst at the
       horizontal engine. ``make x16-summed-drop`` fails there: 3.36% and
       3.32%; at the vertical engine 0.84% and 0.95%.
   * - D3
     - The per-lane-group copies that 16 lanes may need, done plainly in
       the shared RTL, move the released part's netlist.
     - serious
     - Copies are sized by ``LANES / 4``, and the 24-channel part's
       synthesized netlist and routed DEF are held to its recorded
       layout's digests.
     - ``make compare-layout`` (in CI): netlist and routed DEF equal to
       ``runs/layout_24ch.sha256`` (1.1's digests until the change of edge
       order), seen to fail on another file. Placed timing of the
       read and write selects at 16 lanes was ruled by wires (-308.8 and
       -346.4 ps placed, -78.0 and -28.1 ps after the tree,
       ``runs/x16_first_place.rst``), so no copy was added.
   * - D4
     - The locked bench's ROI class fetch case is timed for 4 lanes; at 16
       lanes the fetch misses the map write, the collision guard goes
       untested and the bank-select mutant survives.
     - serious
     - The case takes its pause from ``LANES_DEFAULT`` (96 cycles at 4
       lanes, 363 at 16), and no check is dropped. The design's bench is
       held as released in 1.0, and the sign-off command refuses a pending
       row for the lock, so the derived case runs from a copy of the bench
       (``tests/burbot_dbf_roi_tb.sv``, written by ``scripts/roi_bench.py``,
       which differs only in that pause) as the 96-channel top's extra
       bench, on the filter run alone.
     - Trace in ``runs/x16_bench.rst``: the fetch meets a bank-3 write at
       4 and 16 lanes, and at 16 lanes the guard delays a fetch of word 3.
       Mutants at 16 lanes with the extra bench (run r17): 26 of 30 and 18
       of 20; the bank-select mutant (``rtl/dbf_roi.sv:249``,
       ``read_here``) is caught by the extra bench's filter run only, so
       the design's bench alone gives 17 of 20, and sign-off counts an
       extra bench outside a release only. ``lock`` passes.

Review of the 96-channel first pass
-----------------------------------

The first pass's records were read as a senior implementation review, and
the revised plan was read once more against the requirements and the
records. Eleven findings came out of it. The last column gives the run or
test named for each and its outcome so far (records r18 to r21).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, and outcome
   * - E1
     - The judged top was placed on earlier engine views and could not be
       rebuilt; the committed files gave 143,811 overflow and 147,103
       router violations.
     - serious
     - The engines' insertion delays are committed with their views, and
       every figure comes from a layout that ``make`` rebuilds, with its
       commit named.
     - Baseline from a clean clone of c218c03 (r18): -347.6 ps after
       global route on its own parasitics, 149,457 overflow. The r19
       layout rebuilt from 10b0dc9 gave a global-route database identical
       to its trial.
   * - E2
     - The per-lane-group copies were never added, and the RTL freeze was
       declared at -202 ps.
     - serious
     - Slot counter, decodes, stream and layer selects and record
       registers for each group of four lanes, sized ``LANES / 4``; each
       record copy drives its group's engine pins from a register.
     - Setup after global route -309.4 to -80.7 ps on the same floorplan
       (r19, P5 to P7). The 24-channel netlist matched 1.1's digests then
       (now ``compare-layout``). Bench checks on every group's record pass and were
       seen to fail on a faulted copy. The record could not be registered
       a cycle earlier without look-ahead records in the strength unit;
       not done. No new RTL freeze: the gate was not met at global route,
       and the top's starting utilization (67.0% against 60 +- 5) moves
       only with its cell area (r21).
   * - E3
     - Engine lanes ran round all four edges, so a third of the pins faced
       away from their windows, about 100 um off.
     - serious
     - Pin plan: Q samples, records and control west, results P east,
       loop pins north (lanes 0 to 7) and south (8 to 15), each lane's
       pins together; the outline stays 99.36 x 64.8 um.
     - ``make x16-top-pins`` after global route: no sample, record or loop
       pin faces away from its registers (some results Q of the
       horizontal engine, which also feed the skid, do). Overflow 149,457
       to 47,838 and setup -347.6 to -114.8 ps on the baseline floorplan
       (r19, P1). The engines route clean on it.
   * - E4
     - A new split of the budgets gives the top about 30 ps, and a gate
       after the tree passed a layout that failed after global route.
     - serious
     - The signed-off budgets stay; candidates are judged after global
       route on its own parasitics (``make x16-top-timing`` now takes
       them on 5_1_grt).
     - Engine pin classes after global route (r19): worst -80.7 ps
       (horizontal engine's P samples), -76.6 ps (its Q samples), -67.7
       ps (vertical engine's ``edge_valid``); -60.0 ps on f21ff96 (r21).
       The gate was not met there; the top was routed all the same after
       the ten candidates of r19 and the two of r21, and after the ECO
       stage sign-off passes at +0.3 ps (5a4b84b). Flat timing (r21): the
       whole design meets setup and hold, and three boundary budgets are
       missed (``edge_valid`` of each engine by 197 to 304 ps, one result
       of the horizontal engine by 7.2 ps); ``edge_valid`` feeds a read
       register alone, so a later budget at both levels is open.
   * - E5
     - The horizontal engine's results fed the loop, the skid and the
       above-row store at once.
     - serious
     - At 16 lanes the skid and the above-row store take a copy one cycle
       later; the skid counts the beat in flight and holds 10 entries.
     - Bench at 16 lanes, all nine runs. Scoreboard from the copy
       register to ``flt_out`` with back-pressure in the stress, filter and
       core reset runs passes, and fails when the room leaves out the beat
       in flight.
   * - E6
     - SRAM wrappers drifted into the middle band; held at their SRAMs,
       the above-row write stretched across the band.
     - serious
     - Wrappers fenced in their pin channels; one more register stage for
       the row write; each south-band pair holds one SRAM index of both
       layers, so each result byte goes to one channel.
     - SRAM nets across x = 181 um after the tree: 1,612 (r18) to 287
       (r19, P5), 439 on the committed layout. Bench check that each row's
       write lands before the next row's read: passes, 23 cycles at the
       closest at four macroblocks wide, fails when the write is held 30
       cycles.
   * - E7
     - Static drop: most of the top's drop under each engine is the
       engine's own current at its feed.
     - serious
     - Four more bumps of each net over the engines' centre line; the M6
       and M7 grid stays at 25.24% and 26.80%, so their headroom below
       30% (168 and 181 tracks) stays with the signals.
     - Placed estimate: 20.4 to 16.2 mV under the horizontal engine and
       25.4 to 23.3 mV under the vertical one. Routed (r21): with the core
       grid's M6 kept off the engines sign-off read 3.77%; with it back
       2.61% VDD and 2.53% VSS, and the summed drop passes (worst 2.99%,
       the horizontal engine's VDD). Power by level: engines 31.99 and
       31.91 mW, top 219.99 mW in all.
   * - E8
     - Engine clock leads set at the tree moved about 30 ps after routing
       and scale differently from the engines' trees.
     - serious
     - Leads on SLVT buffers, and the ECO stage resizes them on the
       extracted layout at SS and FF.
     - On the committed layout's global route the leads are 36.0 and
       35.2 ps too long at SS and 15.9 and 17.6 ps at FF; the resize
       leaves +16.1/+5.6 and +14.7/+6.8 ps. On the routed layout of
       5a4b84b (r21) it leaves +0.7/-0.8 ps (horizontal) and +3.1/+2.7 ps
       (vertical) at SS/FF. Clock report: the engines' registers start
       4 to 10 ps ahead of the mean; skew 56.1 ps at SS against the
       project's 30 ps (open, three attempts); sign-off's window at the
       port registers is met.
   * - E9
     - At a release only the design's bench counts, and it catches 11 of
       19 control mutants of each engine.
     - serious
     - A design bench of each engine level that drives its ports against
       the model.
     - See ``runs/r20_x16_engines.rst``.
   * - E10
     - ``smp_in_data[284]`` met a flop with no input buffer.
     - minor
     - The tree's hold repair put a buffer ahead of the input buffer and
       setup repair after global route removed both; the post-tree hook
       now keeps every port buffer, and a flow check looks at every port.
     - ``make x16-top-port-buffers``: fails on the first pass's 5_1_grt
       (the one port), passes on the rebuilt layouts (1,371 ports).
   * - E11
     - CI's route step passed a route with 147,103 violations, and the
       first pass's top drew no power for the vertical engine.
     - minor
     - Each engine's CI build fails on a router violation or a net without
       wires; the top joins once it routes clean. The power was traced.
     - ``route_check.tcl`` passes on both engines and fails on the first
       pass's top (20,303 violations); it passes on the routed top of
       r21 and is a CI step of the top now. The top's r16 run read the vertical
       engine's sign-off report of build A while naming build C's GDS, and
       sign-off counts a block's power only from a run on the same GDS.

Review of the engine budget change
----------------------------------

The later budgets of ``edge_valid`` and ``scan_in``, the budget-held
engine models of the top's layout and the early clock of the core reset
synchronizer (record r22) were read against the requirements, the
specification, the RTL and the constraints by a reviewer who had no part
in them, with the trial layout's global-route reports. The last column
gives the outcome on the layout of T5 (record r22: engines of 3a420b6, top
of f9ce995 and 0245006), which was taken back (bd6f4b2) because the top's
sign-off read setup 2.0 ps short at 47 sample-input ports. The findings
stand for the next pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, and outcome
   * - B1
     - The vertical engine's ``edge_valid`` comes from a cone of 40
       registers 138 um from its pin, and at global route it still
       misses 500 ps by 44.1 ps with the held models.
     - serious
     - None taken yet: the routed layout is the judge. A pin on the edge
       that faces the cone, or a fence for the issue logic beside the
       pin, would be the fix.
     - Routed, on sign-off's parasitics: 469.2 ps against 500 ps, met.
   * - B2
     - The vertical engine's ``scan_in`` ports lie about 178 um from its
       pins, and at global route they miss 550 ps by up to 18.5 ps.
     - minor
     - None taken yet, as for B1.
     - Routed, on sign-off's parasitics: no ``scan_in`` pin over budget.
   * - B3
     - Each engine's insertion delay is measured with the engine
       constraints' driving cell on ``clk``, about 20 ps at SS, while
       its models are written without it, so the held setup floors are
       about 4.5 ps looser than the budgets.
     - minor
     - None taken yet; the flat check reads the registers' own
       arrivals, so it is not affected.
     - Open.
   * - B4
     - The 30 fF load limit on the results sits at the budget: two
       results of the horizontal engine reach 291 ps at 29.0 to 30.9 fF.
     - minor
     - A limit from each pin's own table, about 25 fF for the worst.
     - Open: the flat check counts results of the horizontal engine
       over budget (record r22).
   * - B5
     - The model script failed only when no input matched any budget, so
       a misspelt pattern passed.
     - minor
     - Every pattern must match a pin.
     - ``flow/x16/top_budget_clip.py`` stops on
       ``scan_inn*``.
   * - B6
     - The reset synchronizer's early clock is not held to sign-off's
       window at the port registers.
     - minor
     - Sign-off's clocks check judges it.
     - Sign-off's clocks check on T5 had not ended when this was
       written. The project's clock report read the port registers 35.5
       ps from the mean against 35.6 ps.
   * - B7
     - The specification's boundary table and the engines' sign-off
       port entries still gave ``edge_valid`` the record's 225 ps.
     - minor
     - Both updated in 3a420b6, and taken back with it.
     - ``signoff run --only sdc`` on both engines with the new entries
       passed (record r22).
