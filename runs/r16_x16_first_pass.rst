r16 first full pass of the 96-channel part
==========================================

Every level of the 96-channel part went through the sign-off command in
both modes (``func`` and ``shift``), engines first, with the project's own
checks at each level, the flat timing run across the hierarchy and the
part's summed drop. The pass is dirty, as planned for a first pass: the
engines close timing and route clean, and the top does not. The RTL is
that of commit c177cc8 throughout; the layouts are the engines' second
version (commit 3811c64, build C) and the top's first routed layout
(commit a12f0c0, placed on the engines' first second-version views of the
same outline and pins).

Commands::

    taskset -c 0-3 signoff run signoff/dbf_vedge.toml --record --out build/x16/signoff/dbf_vedge
    taskset -c 0-3 signoff run signoff/dbf_hedge.toml --record --out build/x16/signoff/dbf_hedge
    signoff run signoff/burbot_dbf_x16.toml --out build/x16/signoff/burbot_dbf_x16
    make x16-own-checks-vedge x16-own-checks-hedge x16-own-checks-top
    make x16-flat-timing x16-summed-drop X16_ENGINE_RUNS="u_vedge:build/x16/signoff/dbf_vedge_layout u_hedge:build/x16/signoff/dbf_hedge"

Sign-off by level
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dbf_vedge``
     - ``dbf_hedge``
     - top ``burbot_dbf_x16``
   * - verdict
     - FAIL, 25 passed
     - FAIL, 25 passed
     - FAIL, 19 passed
   * - failed checks
     - lock, mutants
     - lock, mutants
     - lock, routing, ir, drc, lvs, parasitics, slack, clocks,
       electrical, levels, record
   * - synthesized cells / placed cells
     - 31,509 / 35,996
     - 31,467 / 35,614
     - 82,223 / 109,143
   * - setup (worst of both modes and all corners)
     - +28.4 ps
     - +30.2 ps
     - -216.5 ps (func SS), +1.38 ns in shift
   * - hold (worst)
     - +5.8 ps (shift FF)
     - +6.4 ps
     - -60.4 ps (SS), -43.4 ps (FF)
   * - router violations, opens
     - 0
     - 0
     - 3,342, 5 opens, 363 shorts in lvs
   * - static drop, worst rail
     - 0.34%
     - 0.26%
     - 3.11% (VDD), 3.06% (VSS)
   * - power at TT, workload
     - 28.7 mW
     - 29.8 mW
     - 187.1 mW (103.1 mW of it macros, engines at their own runs' power)
   * - clock skew at the registers, clock slew at TT
     - 9.2 ps, 22.9 ps
     - 8.0 ps, 23.2 ps
     - 80.0 ps, 35.9 ps
   * - mutants, all and control
     - 29 of 30, 11 of 19
     - 29 of 30, 11 of 19
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - passes
     - passes
     - 100%, 99.2%

The vedge column is from its partial run on the final layout (``--only``
the layout, timing and deck checks, ``build/x16/signoff/dbf_vedge_layout``,
all passed); its whole run judged the earlier build A of the same outline,
pins and views, with the same two failures. The top's goals pass:
``bench_lanes`` 16 and ``pair_cycles_at_16_lanes`` 12.0.

The top's whole run lost its ``drc`` check (``there is no file ...
7_eco.gds``): the top's final files were deleted while it ran, by a dry run
of the top's final target whose recipe calls make, and were rebuilt from
``6_1_fill.odb`` by the same steps (databases of the same size as
before). ``drc`` was then run alone on the rebuilt GDS (``--only drc``,
``build/x16/signoff/burbot_dbf_x16_drc``, 1,290 s): FAIL, the GDS matches
the database, and the deck finds 1,337 markers in 8 rules::

    fail rule/V6.S.1-2-3: 1251 of 'Min. spacing between V6 : 45nm' at (150.38, 126.10)
    fail rule/M4.S.2: 50 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M5.S.2: 12, M6.S.2: 8, V4.S.1-2-3: 5, V5.S.1-2-3: 4, M7.S.2: 4, M2.S.6: 3

Top misses, from the report::

    setup/func/SS: -0.21645 ns (at least 0), u_wbuf.q_use_enh[4]$_DFF_P_/QN to u_hedge/edge_q[72]; 1134 of 80507 endpoints miss
    output_setup/func/SS: -0.090161 ns, u_core_rst_sync/stage2$_DFF_P_/QN to flt_out_valid
    hold/func/FF: -0.04342 ns, smp_in_data[284] to u_in_port.smp_capture[284]$_DFF_P_/D; 323 of 80503 endpoints miss
    slew/func/SS: 175 pins over; worst load_slew21388/A 0.6687 ns (at most 0.32)
    port_buffers: 1 ports meet logic with no buffer or pad between: smp_in_data[284]
    drop/VDD: 3.1087 % (at most 3), 21.8 mV at u_hedge (276.048, 135.584)
    port_skew/func/SS/core_clk: 0.053749 ns (at most 0.0356), u_wbuf.g_above_state[0].g_luma.strip[307]
    opens: 5 of 114258 signal nets open
    shorts: 363 shorts

Own checks by level
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``dbf_vedge``
     - ``dbf_hedge``
     - top
   * - scan shift
     - PASS, 4 chains
     - PASS, 4 chains
     - PASS, 32 chains of 150 to 1,380 flops with the engines' chains
   * - xcheck
     - PASS
     - PASS
     - PASS
   * - SLVT share
     - 20.40%
     - 20.30%
     - 15.20%
   * - floorplan check
     - 7 pass, 3 N/A (no SRAM), 62.2% of the footprint
     - 7 pass, 3 N/A, 61.9% of the footprint
     - 12 pass (utilization 64.8% of the core less the engines)
   * - grid share M6 / M7
     - 24.67% / 0%
     - 24.67% / 0%
     - 25.24% / 26.80%
   * - clock report (own 30 ps)
     - PASS, 7.2 ps SS / 8.5 ps FF
     - PASS, 8.6 / 9.7 ps
     - FAIL, 82.8 ps SS, 69.8 ps FF

All three columns were run on the layouts judged above (``make
x16-own-checks-<level>``).

Flat timing across the hierarchy
--------------------------------

``make x16-flat-timing`` read the top's sign-off netlist and parasitics
with each engine's, at SS and FF (45 s)::

    slow  setup whole design   slack   -214.00 ps  u_wbuf.q_use_enh[14]$_DFF_P_/QN -> u_hedge/g_lane[12].decision[3]$_DFF_P_/D
    slow  setup u_vedge input  arrival    620.99 ps against    225.00, margin  -395.99  u_vedge/edge_valid
    slow  setup u_hedge input  arrival    618.94 ps against    225.00, margin  -393.94  u_hedge/edge_valid
    slow  setup u_hedge output arrival    328.28 ps against    291.00, margin   -37.28  u_hedge/result_q[4]
    fast  hold  whole design   slack    -45.13 ps  smp_in_data[284] -> u_in_port.smp_capture[284]$_DFF_P_/D
    fast  hold  u_vedge output arrival     13.74 ps against      8.00, margin     5.74
    x16-flat-timing: FAIL

The flat worst setup (-214.0 ps) is within 3 ps of the top's own sign-off
figure through the engines' models (-216.5 ps). The split of D1 does not
hold in this layout: with the engines at the ends of the middle band, the
edge record from the sequencer and strength unit reaches both engines at
about 620 ps against its 225 ps budget, and the horizontal engine's
results leave 37 ps later than its budget allows.

Summed drop
-----------

``make x16-summed-drop`` (the top's drop at each engine, plus the engine's
own worst)::

    u_vedge VDD top 3.87 mV + own 2.04 mV = 5.91 mV, 0.84%: pass
    u_hedge VDD top 21.76 mV + own 1.79 mV = 23.55 mV, 3.36%: FAIL
    u_vedge VSS top 4.32 mV + own 2.35 mV = 6.67 mV, 0.95%: pass
    u_hedge VSS top 21.45 mV + own 1.81 mV = 23.26 mV, 3.32%: FAIL

The top's figure under an engine is its voltage at the one node where
sign-off injects the engine's current, near the engine's centre; the same
node under the vertical engine reads 3.9 mV. Why the horizontal engine's
node is five times worse was not traced.

Hold buffers by endpoint class
------------------------------

``make hold-buffers`` (``runs/x16_hold_buffers.rst`` gives the rule):

.. list-table::
   :header-rows: 1

   * - Level and stage
     - All
     - Scan links
     - SRAM inputs
     - Engine boundary
     - Ports
     - Other
   * - vedge, after the tree
     - 1,462
     - 46
     - 0
     - 0
     - 1,415
     - 1
   * - vedge, after global route
     - 221
     - 6
     - 0
     - 0
     - 213
     - 2
   * - hedge, after the tree
     - 1,280
     - 30
     - 0
     - 0
     - 1,249
     - 1
   * - hedge, after global route
     - 242
     - 21
     - 0
     - 0
     - 220
     - 1
   * - top, after the tree
     - 3,444
     - 1,116
     - 0
     - 0
     - 2,162
     - 166
   * - top, after global route
     - 4,015
     - 1,176
     - 0
     - 145
     - 2,148
     - 546

At the engines nearly every hold buffer is on a data input: the inputs go
straight into the read registers, the shift mode holds them from 0 ps, and
the engine's own clock arrives 79 to 81 ps late at FF. At the top the
ports are the sample and parameter inputs, as in the 24-channel part.

Not run or not finished
-----------------------

* A top layout on the engines' final views: a rebuild from committed
  files (``make x16-top-final`` in a clean clone of f199ba2 on those
  views) reached the detailed route with 194,068 violations after six
  rounds and stopped at the final report; it is not the layout judged here.
* The vedge's whole run on its final layout (its partial run is above).
* The engines' whole runs with their own bench: that bench was added
  after them (``runs/x16_engine_bench.rst``), and a partial run of design,
  bench, coverage and mutants with it gives 30 of 30 and 18 of 19 in both
  engines.
