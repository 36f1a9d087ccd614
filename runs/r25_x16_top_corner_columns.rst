r25 96-channel top: corner columns, CI's own top layout, scan reorder
====================================================================

The 96-channel top of record r23 missed timing, and CI's run of 84e3753
failed on the top: its route ended with 54 router violations, and the flow
gate and the floorplan check read other figures than the committed rows.
This record covers why CI laid out another top, two fixes to the top's
scan flow, the RTL change to the above register, and the new routed top.

CI's top was another layout
---------------------------

CI's route reported 137,904 signal nets and 111,379 fill cells; the local
layout of r23 had 139,591 and 109,585. We cloned 84e3753 to CI's path and
built the top alone on cores 4-11 at 8 threads. Synthesis gave the local
netlist byte for byte (also with an empty HOME), every stage up to global
route had the local database digest (``5_1_grt`` ed0a0e92...), and the
router's first five iterations counted the same violations (61,079,
14,078, 2,129, 964, 436). The clone was stopped there.

The difference is an input that no stage hashed. The top's scan stitch
balanced its chains on each engine's chain list where the engine had been
built in the same folder, and on 624 flops a chain otherwise. The local
top of r23 was stitched while the engines were being rebuilt, before their
lists existed, so its ``scan_chains_engines.csv`` lists 624 for all eight
engine chains; the engines' lists hold 619 to 636. CI builds the engines
first, so its stitch, and everything after it, differed.

Commit 15bba34 commits each engine's chain lengths beside its views
(``views/x16/<engine>/scan_chains.csv``, written by ``x16-<engine>-views``),
has the stitch read them, and counts them among the stitch's stage inputs.
The top stops if final views lack them. A clone of 6281aa6 at CI's path,
with an empty HOME and no engine built, then routed the top of this record
byte for byte (``5_route.odb`` 96125bb4..., every stage digest equal) and
passed the route check with 142,965 signal nets and no router violation.

Scan reorder
------------

With the engines' real chain lengths, the reorder after the clock tree
stopped on the layout of ccf0724: ``chain 31 has 1501 top flops``. It gave
whole clock leaves to chains in stripes, and the last stripe took the
rounding of all the others. Commit 46e7863 cuts each leaf west to east into
pieces of at most 12 flops before the stripes are cut. The same layout then
reordered to chains of 150 to 1,494 top flops, with 5,012 clock leaf
changes along them, and the floorplan check reads a longest chain of 1,489
flops with the engines' own lists. The row for a chain of 1,501 flops was
removed from ``signoff/pending``.

Corner columns
--------------

In r23 the above register took the vertical engine's corner results and fed
the corner segments' P select, so the whole register was pulled between the
engines. Commit ccf0724 holds the corner columns of each above strip (luma
12 to 15, chroma 6 and 7 of each plane) in a register of their own at 16
lanes, with its own clock gate, loaded from the above-row store and by the
macroblock edge's corner segment. The rest of the above register loads from
the store alone. The cycle behaviour is unchanged and no flop is added. A
first version that kept a copy of the corner columns and staged the result
a cycle needed 515 more flops, and the stitch then needed 33 chains of
1,500 against 32, so it was replaced before any layout.

The 4-lane netlist is byte-identical (MD5 03bf334b... before and after).
At 16 lanes the bench passes all nine runs in the simulator with the checks
of ``tests/x16_checks.sv`` bound in, and the ROI fetch case passes its
filter run.

Bench sign-off at 16 lanes
--------------------------

CI's step ``make x16-bench-signoff`` on 6281aa6 (the RTL of ccf0724):
lock, design, bench (13 of 13), coverage (4 of 4; lines 100.0%, branches
99.3% by the design's bench alone) and mutants (2 of 2) pass. The draw
has six survivors. Five are the survivors argued in the record of the bench
at 16 lanes (there 4, 17, 22, 23 and 96, here 18, 17, 24, 25 and 97).
Survivor 90 is new: ``dbf_roi.sv:249``, ``read_word[1:0] == 2'(b)``
inverted in the enhancement layer's read request of bank 3, so bank 3 is
read with the row of every bank 0 to 2 word and not with its own. A bank
3 word then returns the row as read with the bank 2 word before it, which
is stale only if the rasterizer had not yet written it at that read. A
temporary monitor over the nine runs at 16 lanes (not committed) counted
27 bank-3 reads of the enhancement map, each written before its row's
bank-2 read, so no run reaches the case. It needs a run in which the map
reader catches the rasterizer at a bank-2 word; none was written.

Results
-------

Global route of the top, ``make x16-top-timing`` at SS (``5_1_grt``):

.. list-table::
   :header-rows: 1

   * - Class
     - r23 (5243104)
     - r25 (ccf0724, 46e7863)
     - trial T1
     - trial T2
   * - worst setup
     - -201.5
     - -183.2
     - -260.4
     - -237.9
   * - setup TNS (ns), failing endpoints
     - -127.6, 2,041
     - -112.5, 2,174
     - -80.3, 1,674
     - -141.7, 2,637
   * - fetch (window buffer)
     - -201.5
     - -179.4
     - -195.1
     - -209.0 (select flop to the fetch register)
   * - window buffer, other
     - -161.8
     - -183.2 (slot counter to the corner P register)
     - -113.0
     - -173.6 (P strip to the corner P register)
   * - read select (to engine pins)
     - -192.9
     - -156.8
     - -200.4 (corner P register to the vertical engine)
     - -237.9 (corner columns to the horizontal engine)
   * - reset fanout
     - -184.5
     - -153.6
     - -77.3
     - -165.6
   * - strength unit
     - -103.7
     - -121.6
     - -88.7
     - -83.6
   * - other
     - -106.8
     - -164.0 (above-row store's write stage into the SRAM input register)
     - -260.4 (the same path)
     - -142.4

Trial T1 decoded the corner segments' selects per stream, from a flop per
stream that says its slot comes next and from each stream's own record
port. Trial T2 made the selects flops, one per stream and segment, loaded
a cycle ahead from the segment that each slot expects next (a slot's
records come in a fixed order), with an assertion that holds the
expectation to the record at the head; the assertion fired on a wrong
successor. Both left the 4-lane netlist unchanged and passed the nine bench
runs at 16 lanes. In T1 the worst path moved to the above-row store and
the corner P register away from the vertical engine; in T2 the selects
start at flops, but the fetch from the four streams' P strips into lanes 0
to 3 still misses by 209 ps and the other classes got worse. Neither was
kept or routed. The corner segment gathers its rows from every lane of a
stream's P strip into lanes 0 to 3, and the engines take lanes 0 to 7 on
their north edge and 8 to 15 on their south edge, so the gather crosses
the vertical engine.

The routed top of r25 (``make x16-top-route``, cores 4-11, 8 threads, 40
minutes of routing) has 142,965 signal nets, none without wires, and no
router violation. CI's steps on it:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``x16-top-route-check``
     - PASS, 142,965 signal nets, 0 router violations
   * - ``x16-flow-gate-top``
     - 8 passed; setup -137.9 ps and hold -21.9 ps, both listed
   * - ``x16-check-floorplan-top``
     - 11 passed; utilization 68.4% listed, longest chain 1,489
   * - ``x16-early-top``
     - SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions, constrained,
       sdc), as the step expects
   * - ``x16-equivalence``
     - EQUIVALENT at all three levels

ECO stage
---------

``make x16-top-final`` took the routed top through fill, GDS and
extraction and ran the ECO stage's three rounds (10 minutes)::

    eco.tcl: before: setup WNS -137.89 ps, TNS -51504.22 ps, 1506 endpoints failing
    eco.tcl: before: hold WNS -21.88 ps, TNS -157.23 ps, 41 endpoints failing
    eco.tcl: round 1: setup WNS -171.09 ps, TNS -32628.31 ps, 1292 endpoints failing
    eco.tcl: round 2: setup WNS -199.17 ps, TNS -36169.64 ps, 1427 endpoints failing
    eco.tcl: round 3: setup WNS -108.12 ps, TNS -32169.53 ps, 1395 endpoints failing
    eco.tcl: round 3: worst setup slack -108.12 ps, worst hold slack 0.69 ps

Each round left no router violation. The stage fails on the endpoints that
still miss and writes ``7_eco`` for inspection. Failing setup endpoints on
its extracted wires, by the units that they join, at SS with the
constraints read as ``make x16-top-timing`` reads them (1,936 endpoints,
against the ECO stage's own count of 1,395; the difference was not
traced):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - window buffer, horizontal engine pins (read select)
     - 351
     - -108.1
   * - window buffer, vertical engine pins (read select)
     - 218
     - -70.9
   * - window buffer, window buffer (corner selects, fetch)
     - 400
     - -68.4
   * - sample input ports, input port
     - 511
     - -52.7
   * - strength unit, window buffer (records into the fetch)
     - 146
     - -44.4
   * - strength unit, strength unit
     - 73
     - -65.3
   * - above-row store, its SRAM input registers
     - 6
     - -104.6
   * - others (reset fanout, sequencer, output ready, engine results)
     - 231
     - -94.9 to -0.9

Sign-off of the top
-------------------

``make x16-signoff-run-top SIGNOFF_FLAGS=--record`` on the ``7_eco``
layout, with the views rebuilt from it (2 h 35 min, beside other runs)::

    SIGNOFF FAIL burbot_dbf_x16 (not signed off): 25 passed; failed: slack, clocks, electrical, levels; open: goals
    fail setup/func/SS: -0.095673 ns (at least 0), u_wbuf.hp_pick[1][5]$_DFF_P_/QN to u_hedge/edge_p[392]; 942 of 87744 endpoints miss, by 15.27 ns in all
    fail output_setup/func/SS: -0.052245 ns (at least 0), u_core_rst_sync/stage2$_DFF_P_/QN to flt_out_valid; 2 of 613 endpoints miss
    fail slew/func/SS: 21 pins over; worst rebuffer20220/A 0.458 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.049324 ns (at most 0.0356); 1 of 1247 port registers over
    fail slew/func/TT: 108.25 ps (at most 60), u_bs.g_side[1].g_luma[0].record_q[11]$_DFF_P_/CLK; 4 of 41302 pins over
    fail dbf_vedge: build/x16/signoff/dbf_vedge/report.json says PASS, but changed since: rtl/dbf_wbuf.sv

Bench, coverage, mutants, gatesim (18 of 18), equivalence, crossings,
structure, grid, macros, LVS, DRC, routing, power (213.87 mW at TT, an
estimate), IR drop, parasitics and corners pass; hold passes at +1.2 ps.
``levels`` fails because both engines' sign-off reports predate the change
to ``rtl/dbf_wbuf.sv``, which the engines' own configurations list; the
engines' netlists do not depend on that file, but their sign-off was not
run again. The goal reads open on its throughput row. Sign-off's setup
figure (-95.7 ps) is better than the ECO stage's own (-108.1 ps), and
both fail. ``runs/signoff.csv`` holds the run's figures.

Not done
--------

The top still misses setup by 96 to 108 ps after the ECO stage. Its clock report,
flat timing and summed drop were not run on this layout. The picture
``doc/layout_x16.png`` is of the routed layout (``5_route``), before the
ECO stage.

The worst path after the ECO stage shows the budget at the engines' P
inputs. The read select flop ``hp_pick[1][5]`` is clocked at 410.6 ps, the
horizontal engine's clock pin at 216.6 ps, and the engine's model asks for
209.9 ps of setup there, so the select, its fanout and the 8-way AND-OR
have about 300 ps, of which the flop's clock-to-output (116.8 ps into
fanout 7) and four buffer stages take 220 ps. The next steps we see, each
to be judged at global route:

* corner segments on the lanes that hold their rows (segment ``k`` on the
  quad of ``k - 1``, its P through the normal P select and its Q through
  the fetch register from the next quad), so that no operand crosses the
  engine; the top's 32 chains of 1,500 flops hold 356 more flops at most,
  which rules out a 512-bit corner P register;
* the engines' P input budgets against their own slack (both engines sign
  off with about 30 ps to spare);
* the input capture registers' clocks, whose hold repair costs the sample
  inputs up to 53 ps of setup after the ECO stage. The window buffer covers nearly all of the standard
cell area between the two SRAM bands and both engines, so its selects and
its reset span the die. The next steps are a smaller core utilization or a
larger outline, and register stages on the window buffer's die-wide selects
and reset, each judged at global route.
