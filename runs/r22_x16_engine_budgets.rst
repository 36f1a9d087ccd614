r22 the 96-channel part rebuilt, and trials of later engine budgets with the top held to them
=============================================================================================

The build machine was new, so every level was first rebuilt from the
checkout of 0d9f778 and signed off again. The flat timing check then
listed every engine pin over its budget instead of the worst one of each
class, and five trials took the misses down at their causes. The fifth
(T5: engines of 3a420b6, top of f9ce995 and 0245006) left 21 pins over at
SS and passed both engines' sign-off and the top's electrical check, but
the top's sign-off still read setup 2.0 ps short at 47 sample-input ports.
It was taken back (bd6f4b2), and the r21 layout stays the delivered one.

Layouts at 8 threads; engines on cores 0-3 and 4-7 (trials 8-11 and
11-14), the top on cores 8-14. T1 and T2 were made from the checkout of
0a3be7c with the constants named below changed by hand; T3 is 0a3be7c
itself (taken back in 6758c55 while T4 was tried), T4 is f9ce995 and T5
is 0245006.

Rebuild of 0d9f778
------------------

``make x16-vedge-final x16-vedge-handoff`` (and hedge), ``make
x16-top-final`` and ``make final handoff`` rebuilt every level. Each came
out byte for byte as it was signed off before:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed database (DEF MD5)
     - Views
   * - ``dbf_vedge``
     - 7_eco 16187267... (r20's)
     - abstract and three models equal to ``views/x16``
   * - ``dbf_hedge``
     - 7_eco 63d80323... (r20's)
     - the same
   * - top ``burbot_dbf_x16``
     - 5_route 3c7a1a3f... (r21's); ECO stage -34.25 -> +0.78 ps in one round, as in r21
     - (first written here)
   * - 24-channel ``burbot_dbf``
     - netlist and 7_eco DEF match Release 1.1 (``make compare-released``)
     - abstract and both models equal to ``views/``

``signoff run --release`` on the two engines (the top's run on the
rebuilt layout was stopped for the trials after its first 10 checks,
lock to bench, had passed; its last whole run is r21's)::

    SIGNOFF PASS dbf_vedge: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS dbf_hedge: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

with the figures of r20 (setup +29.8 and +30.0 ps, hold +3.6 ps, power
31.99 and 31.91 mW). The 24-channel part's run::

    SIGNOFF PASS burbot_dbf: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=122.25 ... setup_slack_ns=0.013884 hold_slack_ns=0.005724 ...

and its own checks give Release 1.1's results: scan shift (32 chains),
xcheck, SLVT 10.50%, floorplan (10 of 10), grid (M6 25.43%, M7 26.94%)
and the hand-off check (68 arcs within 0.39 ps, with the model check's
clock ports now a setting) pass, and the clock report fails as before
(55.0 ps at SS, 42.7 ps at FF). The engines' own checks pass as in r20.
``make x16-handoff-check`` (820125d) passes on all three levels: 48 arcs
within 0.45 and 0.43 ps on the engines, 68 within 0.94 ps on the top at
SS; with the FF model read as the SS one, 46 of 48 arcs of the vertical
engine failed.

Engine pins over budget
-----------------------

``make x16-flat-timing`` now writes every boundary pin over its budget to
the corner's log (``OVER`` lines) and counts them by class (385fc12). On
the rebuilt layouts, with the top's ECO parasitics in place of a top
sign-off run:

.. list-table::
   :header-rows: 1

   * - Engine, class
     - Budget (ps)
     - Pins over
     - Worst arrival (ps)
   * - horizontal, samples ``edge_p`` / ``edge_q``
     - 300
     - 368 / 171
     - 474.7 / 461.2
   * - vertical, samples ``edge_p`` / ``edge_q``
     - 300
     - 27 / 53
     - 376.2 / 421.4
   * - ``edge_valid``, vertical / horizontal
     - 225
     - 1 / 1
     - 540.8 / 434.2
   * - ``scan_in``, vertical / horizontal
     - 356
     - 4 / 4
     - 485.0 / 462.0
   * - edge record (``bs``, ``tc0``, ``alpha``, ``beta``)
     - 225
     - 4 (vertical), 9 (horizontal)
     - 271.2
   * - horizontal, results
     - 291 (after 400)
     - 11
     - 302.1

Flat, the whole design still met setup, because each engine's own paths
from these pins have slack to spare. The causes differ by class:

* The top's repair times the engines by their models, which allow any
  arrival that the engine's own slack leaves. The horizontal engine's
  ``edge_p[66]`` path inside the engine has +259.8 ps at its 300 ps
  budget, and the top's worst sample arrives 175 ps after its budget.
* ``edge_valid`` goes only into the read stage's valid register, through
  one AND with ``rst`` (about 100 ps inside the engine with 16 ps of
  setup). Its 225 ps budget was the edge record's.
* Each engine ``scan_in`` comes straight from a top port whose own budget
  is half the period, the same 356 ps as the engine's test budget, so no
  wire at all fitted.
* The samples feed the read registers and, in the same cycle, the lanes'
  decision logic, so they cannot take a later budget.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - samples and ``edge_valid`` at 450 ps
     - engines' ECO stages end -6.82 ps (vertical, 4 endpoints) and
       -17.02 ps (horizontal, 90 endpoints), all on paths such as
       ``edge_q[41]`` -> ``g_lane[5].decision[3]``: the samples feed the
       decisions, so they stay at 300 ps
   * - T2
     - ``edge_valid`` at 450 ps; the top's layout reads engine models
       held to the budgets (below)
     - engines +17.7 ps before their ECO stages; the top closes to
       -4.78 ps after three ECO rounds (5 endpoints)
   * - T3
     - T2 with ``edge_valid`` at 500 ps and ``scan_in`` at 550 ps
     - engines +18.1 and +18.3 ps; the top's ECO stage ends -4.58 ps
       after five rounds; a finish step that gave the cells of the last
       paths faster twins took it to -11.5 ps and was dropped
   * - T4
     - T3, and the core reset synchronizer clocked one tree level
       earlier
     - the top closes: -25.09 ps after detailed route, +0.10 ps setup and
       +3.09 ps hold after three ECO rounds

Budget-held models. ``flow/x16/top_budget_clip.py`` copies each engine's
SS model and raises every input setup table to the value that its budget
implies at the engine's insertion delay (712 - 21 - budget - insertion),
and limits each result output to 30 fF, where the late clock-to-output
reaches the 291 ps point at about 46 fF. The top's placement, tree and
global-route repairs read these copies, and the ECO stage, the hand-off
views and sign-off read the engines' own models. The budgets come from the
engine constraints by name. The script stops on a pattern that matches no
pin (seen with ``scan_inn*``).

Global route, real models and budgets (``make x16-top-timing`` and
``make x16-top-pins`` on 5_1_grt, worst slack against the budgets by
class):

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuilt r21
     - T2
     - T3
   * - setup by the engines' models, WNS / TNS
     - -85.7 ps / -10.53 ns (501)
     - -76.3 ps / -8.44 ns (425)
     - -53.4 ps / -17.75 ns (1,028)
   * - overflow over adjusted capacity (edges short of tracks)
     - 35,640 (40)
     - 41,606 (39)
     - 43,856 (2,749)
   * - horizontal samples, worst
     - -216.8 ps
     - -103.4 ps
     - -90.3 ps
   * - vertical samples, worst
     - -152.6 ps
     - -24.8 ps
     - -27.4 ps
   * - record incl. ``edge_valid``, horizontal / vertical
     - -61.3 / -159.9 ps
     - -55.2 / -76.9 ps
     - -48.9 / -55.0 ps
   * - ``scan_in``, horizontal / vertical
     - -182.6 / -224.5 ps
     - -136.6 / -169.5 ps
     - +0.1 / -18.5 ps

The baseline column reads the budgets of T2 (``edge_valid`` at 450 ps)
through the same held models. T3's last misses after its ECO stage were
``flt_out_valid`` (-13.6 ps) and ``smp_in_ready`` (-10.0 ps), both
launched by the core reset synchronizer's second stage. It sits in its
fence at the middle of the west edge, its clock arrived 21 ps after the
mean (416.9 ps against 395.9 ps late), and the output budgets leave
those paths 228 and 371 ps from the mean. T4 moves the synchronizer's two
flops from their leaf net to the net that feeds the leaf buffer, after
the tree (``flow/x16/top_post_cts.tcl``): 381.2 -> 356.4 ps at SS.

Trial T4: routed and signed off
-------------------------------

T4 (f9ce995) is T3 with the core reset synchronizer clocked one tree level
early.

Its engines end SIGNOFF PASS with ``--release`` (28 passed each; the
vertical engine after its wire length was recorded again, 1.7953e+05 to
1.8326e+05 um): setup +21.1 and +20.9 ps, hold +2.0 and +6.0 ps, power
32.07 and 31.84 mW. ``signoff run --only sdc`` with the new port entries
(3a420b6) passes at both. Own checks of both engines pass (SLVT 20.32% and
20.33%, footprint 62.2% and 62.0%).

The top's ``signoff run --release`` (stopped once slack and electrical had
failed, after 46 minutes; drc, ir, clocks, power, mutants and levels did
not run)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 17 pins over; worst u_wbuf.g_buffer[0].g_plane[0].g_x[2].g_y[1].g_tile.u_gate.u_icg/SE 0.3302 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00432 ns (at least 0), smp_in_data[409] to u_in_port.smp_capture[409]$_DFF_P_/D; 142 of 87218 endpoints miss, by 0.2249 ns in all

The ECO stage had read those input paths at +0.10 ps. Sign-off takes the
sample inputs from a reference register whose late clock arrives at 419.6
ps, while the capture registers are clocked at 343.8 ps, 76 ps earlier. The
input buffer and three hold buffers take 134 ps. The ECO stage reads the
constraints once, before its rounds and the engine lead trim move the
clock arrivals. The slew misses are on the test_mode tree, which the ECO's
slew repair does not see, because the constraints hold test_mode at 0.

Flat timing on T4's sign-off parasitics against the rebuilt r21 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuilt r21 (ECO parasitics)
     - T4 (sign-off parasitics)
   * - whole design setup at SS / hold at FF
     - +3.26 ps / +7.29 ps
     - -1.83 ps (``smp_in_data[409]``) / +4.65 ps
   * - engine input pins over budget at SS
     - 89 vertical, 553 horizontal; worst 316 ps
     - 0 vertical, 10 horizontal; worst 12.9 ps
   * - engine results over budget at SS
     - 11 horizontal; worst 11.1 ps
     - 9 horizontal; worst 13.5 ps
   * - engine results under their hold point at FF
     - none
     - 6 vertical, 21 horizontal; worst 4.6 ps
   * - ``edge_valid``, vertical engine
     - 540.8 ps (225 budget)
     - 470.6 ps (500 budget)

The project's clock report on T4's top read 75.1 ps of skew at SS and
55.3 ps at FF (r21's layout 56.1 and 46.5 ps), port registers 35.3 ps
from the mean against 35.6 ps. Without the two reset synchronizer flops,
which lead on purpose, the registers span 394.2 to 462.4 ps at SS.

T5: the ECO stage on sign-off's terms
-------------------------------------

T5 (0245006) changes only the top's ECO stage. With ``ECO_REREAD_SDC``
the constraints are read again after each round's extraction, so the port
budgets follow the clock arrivals that the round and the engine lead trim
leave, and with ``ECO_LIFT_CASE=test_mode`` the slew and load repair runs
with test_mode free, since its tree keeps the slew limits in shift mode.
The top takes up to six rounds. On T4's routed database::

    eco.tcl: before: setup WNS -25.09 ps, TNS -290.13 ps, 34 endpoints failing
    eco.tcl: round 1: setup WNS -1.79 ps, TNS -11.77 ps, 24 endpoints failing
    eco.tcl: round 2: setup WNS -0.20 ps, TNS -0.49 ps, 6 endpoints failing
    eco.tcl: round 3: setup WNS -0.73 ps, TNS -10.22 ps, 30 endpoints failing
    eco.tcl: round 4: setup WNS 0.00 ps, TNS 0.00 ps, 0 endpoints failing
    eco.tcl: every endpoint meets setup and hold

Each round that reads the moved mean finds a few sample-input paths short
by a fraction of a picosecond again, which the next round takes. The run
was made at ``ECO_ROUNDS=6`` from a copy of eco.tcl that also held the two
new steps, unused, in its branch for a database without parasitics; the
committed script was run again on the same database in a copy of the
build (T5V), with the result given under Sign-off.

Sign-off of T5
--------------

The committed ECO script, run again on T4's routed database in a copy of
the build, wrote the same 7_eco DEF and netlist as the run above (MD5
f343d6f7... and 542fa46c...), and the 24-channel part's ECO stage with it
still matches Release 1.1 (``make final compare-released``). The top's
hand-off views were written from it, and ``make x16-handoff-check`` passed
on all three levels (engines 48 arcs within 0.48 and 0.47 ps at SS, top 68
within 1.04 ps). ``signoff run --record`` on the top (``--record``, since
its wire length had moved 3.9% from the record)::

    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002002 ns (at least 0), smp_in_data[481] to u_in_port.smp_capture[481]$_DFF_P_/D; 47 of 87218 endpoints miss, by 0.0336 ns in all
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

with every other check that had ended passing (lock, design, size,
placement, structure, grid, crossings, rtl, macros, bench, coverage,
parasitics, corners). After 115 minutes the clocks, sdc, constrained,
exceptions, levels and record checks had not reported, so the run's
verdict is not given here; with slack failed it cannot be SIGNOFF PASS.

The two engines' runs are those of T4 above (the same engines). Own checks
of T5's top: scan shift (32 chains), xcheck, SLVT 13.42%, grid (M6 25.24%,
M7 26.80%) pass; floorplan fails on utilization (67.0%, as on r21's
layout); the clock report fails at 75.3 ps at SS and 55.4 ps at FF, with
the port registers 35.5 ps from the mean against 35.6 ps.

Flat timing on T5's sign-off parasitics (``make x16-flat-timing`` in its
build): the whole design misses setup by 1.35 ps (``smp_in_data[481]``) and
meets hold (+4.47 ps at FF); the vertical engine keeps every budget at SS
(``edge_valid`` 469.2 ps against 500 ps); the horizontal engine has 12
inputs (worst ``edge_q[336]``, 15.3 ps) and 9 results (13.8 ps) over
budget; at FF 10 results of the vertical and 24 of the horizontal engine
leave before their 8 ps hold point, by up to 4.7 ps.

The ECO stage read those sample-input paths as met after its fourth
round; sign-off, with its own extraction and reference pin, reads them
2.0 ps short. The next pass needs a margin on that class in the ECO stage,
or the capture registers' clock later by a few picoseconds.

What stays open
---------------

* The delivered layout is r21's, with the engine budget misses of the
  first table.
* From the review of the change (design review, Review of the engine
  budget change): each result's load limit from its own table, and each
  engine's insertion delay without the clock port's driving cell (B3,
  B4).
* The own clock skew grew on the trials' top (75.3 ps), partly from the
  reset synchronizer's lead, which is on purpose.
* No CI rehearsal of T5's commit finished: the two that were started were
  stopped to give the sign-off runs the machine.
