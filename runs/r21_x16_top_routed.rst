r21 the 96-channel top routed, through the ECO stage and sign-off
==================================================================

The committed layout of r19 (10b0dc9) stopped at global route: 62,921
tracks over the adjusted capacity and -80.7 ps after global route, so
detailed routing had not been started. This record reads why the block
between the engines was crowded, changes the fences and the grid, routes
the top in detail, and takes it through the ECO stage and ``signoff run``.
All runs at 8 threads on cores 0 to 7 unless said; sign-off on cores 0 to 9.

What the global route said
--------------------------

The placer's log of the committed layout gave the cause of the crowding as
area, not the shape of the block: the top level's rows outside the fences
held 14,738 um2 of cells in 23,125 um2 (63.7%), above the placement
density of 0.62, so the placer raised its density to 0.64 for the whole top
level, and its routability pass (which swells cells where routes crowd)
had no room to spread the block. The die is fixed, and the engines, laid
out at 60% of their own footprint, take 12,877 um2 of core for their
7,636 um2 of cells; the project's floorplan check reads the top's start at
67.0% of the core less the engines (target 60 +- 5). The 18 SRAM wrapper
fences held their pairs' whole pin channels (8 x 41.85 um each) at 31%.

The router's own report of the global route also said that every
crowded gcell edge still had free tracks: the overflow is counted against
the capacity less the quarter of each layer that the platform keeps back.
The CI route of be23faf (P7's layout, six detailed-route rounds) had in
fact ended its rounds at 93 violations; the 17,464 that the route check
then counted were 17,367 cut spacing markers on V6, all over the engines.

Those markers came from the grid. The engines block M1 to M5 only, so the
core grid's M6 straps run on over them, between the engines' own M6
supply pins. Where a top M7 strap crosses such an M6 strap, the core grid
makes a full via array, and the engine grid, whose area the strap crosses,
adds a one-row array along each edge of the strap inside the full one
(2,480 of them on the floorplan); the rows break the cut spacing against
the full array.

Changes and what each gave
--------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Global route (over adjusted capacity)
     - Setup after global route, SS
     - Kept
   * - P7 (10b0dc9)
     - r19's committed layout
     - 62,921
     - -80.7 ps, TNS -13.09 ns
     - 
   * - T-B (trial)
     - wrapper fences narrowed about the channel's middle to 60% fill
       (free top-level area 23,125 -> 24,341 um2, density 0.64 -> 0.62)
     - 37,197
     - -82.4 ps, TNS -9.07 ns
     - yes
   * - A (f21ff96)
     - T-B, and an M6 obstruction over each engine while the grid is
       built, so that the core grid's M6 stays off the engines
     - 30,324
     - -60.0 ps, TNS -6.29 ns
     - for routing; dropped for its drop (below)
   * - B (629bddd, e9a4458)
     - T-B with the core grid's M6 over the engines again and the
       duplicate V6 rows removed after the grid is built; the ECO stage
       repairs slew and load within 10% of a limit
     - 38,421
     - (not timed at global route)
     - yes

Both A and B route clean in detail: 17,886 (A) and 18,379 (B) violations
after the first round, none after the sixth, and the routed-layout check
passes (123,766 and 121,500 signal nets, a wire on every one, no router violation).
The ECO stage then closes both on the extracted wires at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - A (f21ff96)
     - B (629bddd, e9a4458)
   * - after detailed route, setup / hold
     - -26.07 ps (297 endpoints) / +2.70 ps
     - -34.25 ps (131 endpoints) / -1.65 ps (4)
   * - ECO rounds
     - 2
     - 1 (24,383 nets touched: the slew and load repair within 10%)
   * - after the ECO stage, setup / hold
     - +0.07 / +5.93 ps
     - +0.78 / +7.51 ps
   * - engine clock leads after the resize, SS / FF
     - hedge +0.0 / -0.7 ps, vedge -1.2 / -6.5 ps
     - hedge +0.7 / -0.8 ps, vedge +3.1 / +2.7 ps
   * - hold buffers in the final netlist
     - 10,820
     - 9,083

Sign-off of layout A
--------------------

``taskset -c 0-9 signoff run signoff/burbot_dbf_x16.toml --record --out
build/x16/signoff/burbot_dbf_x16`` on the build of f21ff96 (both modes)::

    SIGNOFF FAIL burbot_dbf_x16 (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, clocks, record; open: ir, electrical
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row burbot_dbf_x16:slack: remove the row
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_vedge/test_mode 0.3204 ns (at most 0.3193), load_slew36318/A 0.3209 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7656 % (at most 3), 26.4 mV at u_hedge (276.048, 135.584)
            fail drop/VSS: 3.5887 % (at most 3), 25.1 mV at u_hedge (276.048, 135.088)
    figures: setup_slack_ns=0.0009 hold_slack_ns=0.006358 power_mw=220.86 cell_area_um2=22982

Routing, drc, lvs, parasitics, slack, clocks and record failed only on
their pending rows, which said that the top had no finished layout. The two
slew pins are one net: the vertical engine's test_mode input, driven by an
INVx1 that the placer's timing pass had put in. The drop is the top's under
the horizontal engine; the project's estimate (``make x16-top-ir`` on
7_eco at sign-off's power: 84 mW of cells, 2.03 mW per SRAM, 31.99 and
31.91 mW for the engines) read 27.6 mV on A's grid and 19.2 mV with the
core grid's M6 straps back over the engines, and 15.3 / 14.8 mV at the
engines then, so A's grid was dropped for B's. Four more bumps per net
over the engines (a 25 um row) gave 20.4 mV on A's grid and 18.4 mV on B's;
they were not added.

On A's layout a trial of the router's clock-tree repair after routing
(aimed at 25 ps, from a scratch script, not in the flow) undid its only round:
its own skew measure went from 122.5 to 210.1 ps. A rebuild of A with the
flow's slew and load margins at 10% from the floorplan on ended its ECO
stage at -16.6 ps after three rounds (315 endpoints), so the margin went to
the ECO stage instead.

Sign-off of layout B
--------------------

The same command on the build of 5a4b84b (layout of 629bddd and e9a4458;
the top's rows taken off ``signoff/pending``), 70 minutes::

    SIGNOFF PASS burbot_dbf_x16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 618765 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    figures: setup_slack_ns=0.000328 hold_slack_ns=0.004592 power_mw=219.99 cell_area_um2=22772 wire_length_um=1.6549e+06

From its report: drop 2.61% (18.3 mV) on VDD and 2.53% on VSS; setup
+0.33 ps at SS, +73.8 ps at TT, +105.3 ps at FF in functional mode, +1.53 ns
in shift mode; hold +25.3 ps at SS, +15.7 ps at TT, +4.6 ps at FF; mean
clock arrival 379.4 ps at SS and 248.7 ps at FF; skew 51.5 ps by its
measure, 17.2 ps at the port registers; power 219.99 mW, of it 136.88 mW in
macros (the engines at 31.99 and 31.91 mW from their own runs). The run
wrote the top's rows of ``runs/signoff.csv``.

Checks across the levels
------------------------

``make x16-summed-drop`` (the top's drop inside each engine's outline plus
the engine's own worst, per rail)::

    summed_drop: u_vedge VDD top 15.58 mV + own 2.31 mV (sign-off pass) = 17.89 mV, 2.56% against 21.00 mV (3% of 700 mV): pass
    summed_drop: u_hedge VDD top 18.29 mV + own 2.63 mV (sign-off pass) = 20.92 mV, 2.99% against 21.00 mV (3% of 700 mV): pass
    summed_drop: u_vedge VSS top 16.08 mV + own 2.08 mV (sign-off pass) = 18.16 mV, 2.59% against 21.00 mV (3% of 700 mV): pass
    summed_drop: u_hedge VSS top 17.71 mV + own 2.25 mV (sign-off pass) = 19.96 mV, 2.85% against 21.00 mV (3% of 700 mV): pass
    summed_drop: PASS

The horizontal engine's VDD passes by 0.08 mV.

``make x16-flat-timing`` first stopped on its budgets: it read variables
that the engine constraints no longer had since the record and the samples
were given budgets of their own, so it now reads sample, record, result,
reset and test budgets by their names. Then, on the three sign-off runs'
netlists and parasitics (engines of ef5e6f7, top of 5a4b84b)::

    slow  setup whole design   slack      1.72 ps  smp_in_data[409] -> u_in_port.smp_capture[409]$_DFF_P_/D
    fast  hold  whole design   slack      4.60 ps  u_out_port.pending[108]$_DFF_P_/QN -> u_out_port.g_entry[7].value[300]$_SDFF_PP0_/SI
    slow  setup u_vedge input  arrival    528.94 ps against    225.00, margin  -303.94  u_vedge/edge_valid (driver remap26495/Y)
    slow  setup u_hedge input  arrival    421.66 ps against    225.00, margin  -196.66  u_hedge/edge_valid (driver _092570_/Y)
    slow  setup u_hedge output arrival    298.16 ps against    291.00, margin    -7.16  u_hedge/result_q[85] (driver u_hedge/output2179/Y)
    x16-flat-timing: FAIL: slow:u_vedge:input:budget slow:u_hedge:input:budget slow:u_hedge:output:budget

Flat, the whole design meets setup and hold, and so do the engines'
boundaries by slack (+15.9 and +13.3 ps into the engines, +117.0 and
+93.4 ps out of them at SS). Three boundary budgets are missed:
``edge_valid`` of each engine reaches the pin 197 to 304 ps after the
record's budget of 225 ps, and one result of the horizontal engine leaves
it 7.2 ps after its budget. In both engines ``edge_valid`` goes through one
AND with the reset into the read stage's valid register alone
(``rtl/dbf_vedge.sv``, read stage), so it is a pin that may take a later
budget at both levels; that needs the engine constraints changed and both
engines laid out and signed off again, which has not been done.
The result pin's driver is the engine's own output buffer: the engine met
its budget by 30 ps in its own run, and the top's load on that net is
heavier than the engine constraints' output load.

Own checks
----------

``make x16-own-checks-top`` on each final database:

.. list-table::
   :header-rows: 1

   * - Check
     - A (f21ff96)
     - B (629bddd, e9a4458)
   * - scan shift, xcheck
     - pass, pass
     - pass, pass
   * - SLVT share
     - 12.12%
     - 13.83%
   * - floorplan
     - FAIL utilization 67.0% of the core less the engines (60 +- 5); 10 others pass
     - the same
   * - grid share M6 / M7
     - 20.73% / 26.80%
     - 25.24% / 26.80%
   * - clock report, core_clk skew SS / FF (own 30 ps)
     - FAIL 49.2 / 46.4 ps; port registers 23.7 ps from the mean (35.6)
     - FAIL 56.1 / 46.5 ps; port registers 17.0 ps from the mean (35.6)

The earliest registers at SS are the input skid's entries, the latest the
strength unit's stage registers, both behind clock gates with sub-trees of
four and five levels. The tree step met 22.2 ps and foretold 23.7 ps more
from routing. Three attempts at the 30 ps target on
this top missed it: the tree aimed at 25 ps (A and B above), the router's
clock-tree repair after routing on A (its round undone, above), and the
tree aimed at 10 ps (a trial of 5a4b84b in a separate build at 5 threads:
the tree step again met 23.4 ps and called it within the limit; routed,
59.6 ps at SS and 47.4 ps at FF, and its ECO stage ended 3.4 ps short on
two endpoints). The aim stays at 25 ps.

The floorplan check's utilization reads the floorplan: 20,044 um2 of cells
(the synthesized 17,010 um2, the scan flops' larger cells and the port
buffers) and 25,281 um2 of SRAMs in 67,657 um2 of core less the engines.
The outline is fixed, so the figure moves only with the top's cell area;
no attempt was made here.

Reproduction
------------

``.ci/run`` from a clean clone of 7eaccb3 (empty HOME, lock beside the
checkout) passed 16 of 16 steps in 57.2 minutes. Its top was rebuilt from
synthesis at 8 threads and routed clean (121,500 signal nets, no router
violation), and the DEF of its routed top (5_route, exported with
``tools/export.tcl``) has the same MD5 as that of the signed-off build
(3c7a1a3fd187ee674bd24c1deb15f24c); its engines' final DEFs match those of
the engines' signed-off builds (16187267... and 63d80323...). CI does not
run the top's ECO stage or any whole sign-off, so those were not repeated
on the clean clone.

Pictures: ``doc/layout_x16.png`` (layout B after the ECO stage).
