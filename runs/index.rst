Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) at 712 ps with 21 ps setup uncertainty and 5% OCV; clocks
are ideal before the tree. Cell counts include the 36 SRAMs; area is the
synthesized cell area with the SRAMs (25,281 um2). A record of each run
follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - r01 first synthesis, LANES 16
     - first full RTL (not committed)
     - synthesis
     - 141,566
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 48,210
   * - r02 first placement, LANES 4
     - d4241da
     - placement
     - 104,622
     - -228
     - -42.1
     - n/a
     - n/a
     - n/a
     - 44,112
   * - r03 smaller windows and store staging
     - d4241da
     - placement
     - 91,195
     - -178
     - -37.5
     - n/a
     - n/a
     - n/a
     - 41,830
   * - r04 first route
     - 5d8f3ea
     - detailed route
     - 151,852 after repair
     - -75 (global route)
     - -13.7
     - +9.2
     - 0
     - 23,576
     - 49,888 placed
   * - r05 estimate without tree latency, timing RTL
     - 6c43d71
     - placement
     - 95,818
     - -68
     - -0.63
     - n/a
     - n/a
     - n/a
     - 42,360
   * - r06 grid without duplicate V6 rows
     - 5d8f3ea with the new grid
     - detailed route
     - 158,262 after repair
     - -44 (global route)
     - -8.2
     - +5.1
     - 0
     - 0
     - n/a
   * - r07 first whole sign-off
     - 157426b
     - GDS, sign-off
     - 158,485 after repair
     - -2.7 (sign-off)
     - n/a
     - -23.3 (sign-off)
     - 0
     - 0
     - 42,479
   * - r08 scan reorder, second sign-off
     - bd38a09
     - GDS, sign-off
     - 127,247 after repair
     - +12.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 42,479
   * - r09 reorder out, third sign-off
     - f7192b0
     - GDS, sign-off
     - 151,839 after repair
     - +8.6 (sign-off)
     - 0
     - -0.95 (sign-off, FF)
     - 0
     - 0
     - 42,479
   * - r10 surviving mutants, test for the ROI word fetch
     - 56f3a61, bench of the working tree
     - RTL sign-off groups (bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r11 closure: reorder fixed, test_mode tree, SRAM taps and grid, ECO stage
     - a0d19a7
     - GDS, ECO stage, sign-off
     - 128,156 after repair
     - +9.3 (ECO stage)
     - 0
     - +8.4 (ECO stage)
     - 0
     - 0
     - 42,479
   * - r12 release 1.0, clean make signoff with the release bars
     - 417d3e5
     - GDS, ECO stage, sign-off (SIGNOFF PASS)
     - 128,156 after repair
     - +8.0 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - 42,479
   * - r13 trial T1, SRAM clock gate, tree cells left to the tree builder
     - cbd7c31 with the macro gate of 29d3097
     - GDS, ECO stage (failed, 101 hold endpoints)
     - 97,143 synthesized
     - +1.0 (ECO stage)
     - 0
     - -5.8 (ECO stage, FF)
     - 0
     - 0
     - 42,523
   * - r13 trial T2, tree held to SLVT cells
     - the same
     - GDS, ECO stage, partial sign-off (clocks failed on slew)
     - 97,143 synthesized
     - +15.7 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 42,523
   * - r13 release 1.1 record, clean make signoff
     - 2929feb (RTL and flow of 5f2a98f)
     - GDS, ECO stage, sign-off (SIGNOFF PASS)
     - 96,912 synthesized, 120,452 placed
     - +13.9 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0
     - 42,514
   * - r14 release 1.1, clean make signoff with the release bars
     - ab5ed63 (RTL and flow of 5f2a98f)
     - GDS, ECO stage, sign-off (SIGNOFF PASS)
     - 96,912 synthesized, 120,452 placed
     - +13.9 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0
     - 42,514
   * - r15 96-channel part, first synthesis of each level
     - c177cc8 (``DBF_LANES=16``)
     - synthesis
     - top 82,261, engines 31,114 and 31,024
     - -160.7 (top), -48.3, -50.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 48,221 (all three)
   * - r16 96-channel part, engines (second version, build C)
     - c177cc8, layout of 3811c64
     - GDS, ECO stage, sign-off (FAIL: lock, control mutants)
     - 31,509 and 31,467 synthesized
     - +28.4 and +30.2 (sign-off)
     - 0
     - +5.8 and +6.4 (sign-off)
     - 0
     - 0
     - 3,820 and 3,806
   * - r16 96-channel part, top, first routed pass
     - c177cc8, layout of a12f0c0
     - GDS, ECO stage without rounds, sign-off (FAIL, 11 checks)
     - 82,223 synthesized, 109,143 placed
     - -216.5 (sign-off)
     - -44.8
     - -60.4 (sign-off, SS)
     - 68,794 (after the tree)
     - 3,342 (sign-off), 5 open nets
     - 40,585
   * - r17 96-channel part, every level again on the r16 layouts
     - c177cc8, layouts of 3811c64 and a12f0c0 (runs at c3e426f and 033be4d)
     - sign-off of each level with the locked bench (engines PASS, top OPEN)
     - 31,509 and 31,467; 82,223 synthesized
     - +28.4 and +30.2; -216.5 (sign-off)
     - 0 and 0; -44.8
     - +5.8 and +6.4; -60.4 (sign-off, SS)
     - n/a
     - 0 and 0; 3,342, 5 open nets
     - n/a
   * - r18 96-channel top, baseline from a clean checkout
     - c177cc8 (checkout c218c03)
     - global route (congestion allowed)
     - 82,223 synthesized
     - -347.6 (global route RC)
     - -96.8
     - -38.3 (FF)
     - 149,457 (final)
     - n/a
     - 40,585
   * - r19 96-channel top, pins, RTL copies and floorplan
     - b6abdc9 (checkout 10b0dc9)
     - global route (congestion allowed)
     - 88,575 synthesized
     - -80.7 (global route RC)
     - -13.1
     - -3.1 (SS)
     - 62,921 (final)
     - n/a
     - 41,775
   * - r20 96-channel engines on the new pins and RTL
     - ef5e6f7
     - sign-off of both engines (SIGNOFF PASS, 27 passed each)
     - 31,934 and 32,080
     - +29.8 and +30.0
     - 0 and 0
     - +3.6 and +3.6
     - n/a
     - 0 and 0
     - n/a
   * - r21 96-channel top routed (layout A), sign-off
     - b6abdc9 (checkout f21ff96)
     - sign-off (FAIL: ir 3.77%, two slew pins; other fails were stale pending rows)
     - 88,554 synthesized
     - +0.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 30,324 (final)
     - 0
     - 41,778
   * - r21 96-channel top routed (layout B), sign-off
     - b6abdc9 (checkout 5a4b84b)
     - sign-off (SIGNOFF PASS, 29 passed)
     - 88,554 synthesized
     - +0.3 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 38,421 (final)
     - 0
     - 41,778
   * - r22 trial T4: later edge_valid and scan_in budgets, top held to the budgets
     - b6abdc9 (checkout f9ce995)
     - sign-off of the top (FAIL: setup at 142 sample-input ports, slew at 17 clock-gate test pins; stopped), engines SIGNOFF PASS
     - 88,554 synthesized
     - -4.3 (sign-off)
     - -0.22
     - passed (sign-off)
     - 37,758
     - 0
     - 41,778
   * - r22 trial T5: T4 with the ECO stage reading the constraints each round
     - b6abdc9 (checkout 0245006)
     - sign-off of the top (slack fails: setup at 47 sample-input ports; the run had not ended when recorded), engines SIGNOFF PASS
     - 88,554 synthesized
     - -2.0 (sign-off)
     - -0.03
     - passed (sign-off)
     - 37,758
     - 0
     - 41,778
   * - r22 rebuilt r21 layout (delivered)
     - b6abdc9 (checkout 0d9f778)
     - sign-off of both engines and the 24-channel part with the release bars (SIGNOFF PASS); the top's run stopped after 10 checks had passed
     - 88,554 synthesized
     - +0.3 (r21 sign-off)
     - 0
     - +4.6 (r21 sign-off, FF)
     - 35,640
     - 0
     - 41,778
   * - r23 edge order of H.264 in the model, bench on the picture-order RTL
     - 8ee897f, model and self-test of b50c16a
     - model self-test (MODEL PASS), bench (BENCH FAIL in 9 of 9 runs, 140 frames differ)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r23 the 24-channel part in H.264's edge order
     - RTL 5243104, constraints ba06a72
     - flow, ECO stage unchanged; sign-off with ``--record``: SIGNOFF FAIL, 24 passed, on gatesim's filter run (then listed), bench, coverage, mutants and goals open
     - 103,101 synthesized
     - +21.4 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - n/a
     - 0
     - 43,384 (synthesis)
   * - r23 the 96-channel top in H.264's edge order
     - RTL 5243104, constraints ba06a72
     - flow to routing; ECO stage stopped in round 2; not signed off
     - 95,741 synthesized
     - -136.3 (routed, flow gate)
     - -60.8 (routed, flow)
     - -18.5 (routed, flow gate)
     - n/a
     - 0
     - 42,749 (synthesis)
   * - r24 SRAM check derate, timed on the 24-channel part rebuilt at 3 threads
     - 8ee897f (constraints of adba5e4 for the after figures)
     - ECO stage; sign-off slack and electrical before and after the change (pass)
     - 96,912 synthesized
     - +13.85 (sign-off, after)
     - 0
     - +5.46 (sign-off, FF, after)
     - 10,629 (global route)
     - 0
     - 42,514
   * - r25 the 96-channel top with the above register's corner columns apart
     - RTL ccf0724, flow 46e7863
     - ECO stage; sign-off with ``--record``: SIGNOFF FAIL, 25 passed (slack, clocks, electrical, levels)
     - 96,022 synthesized
     - -95.7 (sign-off, SS; -137.9 routed, flow gate)
     - -15.3 (sign-off)
     - +1.2 (sign-off; -21.9 routed, flow gate)
     - n/a
     - 0
     - 42,738 (synthesis)
   * - r26 corner segments on the horizontal engine, the 24-channel part
     - RTL 3806acb, flow 80ff0ed
     - ECO stage; sign-off with ``--record``: SIGNOFF FAIL, 28 passed (slack, one endpoint at -0.095 ps)
     - 105,196 synthesized
     - +0.07 (ECO stage; -3.2 routed, flow gate)
     - 0 (ECO stage)
     - +5.95 (ECO stage; +1.6 routed, flow gate)
     - 3,612 (global route)
     - 0
     - 43,634 (synthesis)
   * - r27 ECO stage to its margin, the 24-channel part
     - RTL 3806acb, flow c382041
     - ECO stage; sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - 105,196 synthesized
     - +4.16 (sign-off; +5.02 ECO stage, -3.2 routed, flow gate)
     - 0 (sign-off)
     - +5.07 (sign-off; +5.95 ECO stage)
     - 3,612 (global route)
     - 0
     - 43,634 (synthesis)
   * - r28 the 96-channel top of r25 rebuilt from an empty build, its misses listed
     - RTL ccf0724 (netlist of 3806acb), flow 60df35e
     - ECO stage; sign-off with ``--record``: SIGNOFF OPEN, 26 passed (slack, clocks, electrical and goals on listed rows)
     - 96,022 synthesized
     - -95.7 (sign-off, SS; -108.1 ECO stage, -137.9 routed, flow gate)
     - -15.3 (sign-off)
     - +1.2 (sign-off; -21.9 routed, flow gate)
     - n/a
     - 0
     - 42,738 (synthesis)
   * - r28 trial: register clock gates moved to their registers before the tree
     - RTL ccf0724, flow b7c5ad3 with X16_GATE_PLACE_DISTANCE=10
     - ECO stage (not kept)
     - 96,022 synthesized
     - -217.0 (ECO stage; -124.5 routed, flow gate; -287.6 global route)
     - -47.6 (ECO stage)
     - +2.0 (ECO stage; -19.5 routed)
     - n/a
     - 0
     - 42,738 (synthesis)

The 96-channel part's records are ``r15_x16_first_synthesis.rst``,
``x16_budgets.rst`` (engine boundary budgets from Release 1.1's selects),
``x16_engines.rst`` (both engine versions), ``x16_first_place.rst``,
``x16_top_route.rst`` and ``x16_top_route2.rst`` (the top to global route
and through detailed routing), ``x16_bench.rst`` (the bench at 16 lanes),
``x16_hold_buffers.rst`` (hold buffers by endpoint class, 1.0 to 1.1),
``r16_x16_first_pass.rst``, ``r17_x16_lock_and_levels.rst`` and
``r18_x16_baseline.rst`` (the top rebuilt from a clean checkout) and
``r19_x16_floorplan_and_pins.rst`` (pins, copies and floorplan at global
route), ``r20_x16_engines.rst`` (both engines again) and
``r21_x16_top_routed.rst`` (the top routed, through the ECO stage and
sign-off) and ``r22_x16_engine_budgets.rst`` (every level rebuilt and
signed off again, engine pins over budget, and the trial of later budgets
and a top held to them), and ``r25_x16_top_corner_columns.rst`` (CI's own top layout, the
scan reorder, and the top on the corner columns held apart), and
``r27_eco_margin.rst`` (both engines signed off again, and the top's
clock gates copied by place in a trial, routed, not used), and
``r28_x16_top_rebuilt.rst`` (the part rebuilt and signed off again, the
top's misses listed, and the clock gates moved to their registers in a
trial).
