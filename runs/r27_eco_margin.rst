r27 ECO stage to its margin: the 24-channel part signed off
============================================================

The 24-channel layout of record r26 (RTL of 3806acb, flow of 80ff0ed)
ended its sign-off with one failing endpoint: setup at SS in func mode,
-0.095 ps from the sample input ``smp_in_data[413]`` to its capture
register ``u_in_port.smp_capture[413]``. The ECO stage had ended at
+0.07 ps on the flow's own extraction. This record covers the cause, the
change to the ECO stage (commit c382041), the layout rebuilt with it, and
its sign-off.

Cause
-----

The ECO stage's rounds stopped at the first round in which no endpoint
failed, not at the 5 ps setup margin that each round repairs to, so a
layout could leave the stage a fraction of a picosecond above zero, and
sign-off's own extraction reads slightly differently.

A third round alone would not have helped. With the rounds continued to
the margin (the first half of c382041), the rebuilt layout ran a third
round that touched no net and read +0.10 ps. The path to
``smp_capture[413]``, timed on the ECO stage's database and parasitics as
the stage times it (constraints read after the wires)::

    input external delay          463.00   (from the reference register's clock, 367.25 ps)
    smp_in_data[413] (in)           1.11
    hold29975/Y (BUFx2)            28.92
    hold29976/Y (BUFx4)            39.12
    hold29977/Y (BUFx4)            40.69
    input1402/Y (BUFx4)            40.70
    capture clock 310.42 ps, setup 20.49 ps          slack +0.10 ps (SS)
    same path at FF                                  hold slack +28.90 ps

The three hold buffers were placed by the flow's earlier stages, before
the wires were known. On the routed layout the endpoint has 28.9 ps of
hold slack at FF, so it needs at most one of them, but the setup repair
does not remove buffers, and it made no change at this endpoint. The next
endpoints below the margin (``smp_capture[53]`` at +0.14 ps, then others
at +1.6 to +2.2 ps) were sample inputs of the same form.

Change
------

Commit c382041 changes ``flow/eco.tcl`` in two ways:

* rounds go on while any check is below its margin (up to
  ``ECO_ROUNDS``), not only while an endpoint fails;
* before the setup repair, each round follows the chain of single-load
  buffers back from every endpoint below the setup margin, and removes the
  first hold buffer on it where the endpoint's hold slack, less that
  buffer's delay at the fast corner (from the arrivals at its pins), still
  meets the hold margin. The hold repair that follows restores what hold
  then misses.

A trial on the r26 database, outside the flow, removed 30 buffers and
read +40.8 ps setup and +12.45 ps hold at ``smp_capture[413]`` before any
rerouting.

The hardened engines of the 96-channel part meet both margins before
their ECO stage (+21.8 and +21.2 ps setup, +4.2 and +4.8 ps hold), so the
change does not reach them.

Layout
------

``make final CPUS=0-7`` in a new checkout rebuilt every stage from the
floorplan, since the files' dates were new. Each stage gave the figures of
record r26: routed with no router violation, and -3.23 ps setup and
+1.62 ps hold before the ECO stage (the flow gate's row for the routed
design stays listed). The ECO stage of c382041::

    eco.tcl: before: worst setup slack -3.23 ps, worst hold slack 1.62 ps
    eco.tcl: round 1: 154 hold buffers removed from paths below the setup margin
    eco.tcl: round 1: 1844 nets touched, wires removed from 1106
    eco.tcl: round 1: worst setup slack 3.36 ps, worst hold slack 5.95 ps
    eco.tcl: round 2: 7 hold buffers removed from paths below the setup margin
    eco.tcl: round 2: worst setup slack 5.02 ps, worst hold slack 5.95 ps
    eco.tcl: every endpoint meets setup and hold

Both rounds ended with no router violation. ``make handoff``,
``handoff-views``, ``handoff-check``, ``picture`` and ``layout-digests``
followed (commit 2fe391a). Only the Liberty views changed among the
committed views.

Project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``handoff-check``
     - PASS: 68 arcs at each corner, largest difference 0.45 ps (SS) and
       0.48 ps (FF), against 2 ps
   * - ``clock-report``
     - FAIL (listed): core_clk skew 68.9 ps at SS and 59.0 ps at FF
       against 30 ps; port registers 24.2 and 15.5 ps from the mean
       (bound 35.6 ps); SRAM clock lead 72.0 and 51.3 ps
   * - ``slvt-share``
     - PASS, 14.69% of logic instances
   * - ``scan-shift``
     - PASS, 32 chains of 150 to 1,269 flops
   * - ``xcheck``
     - PASS

``grid-share`` and the floorplan check read the routed and placed
databases, which are those of record r26, and were not run again.

Sign-off
--------

``signoff run signoff/burbot_dbf.toml --record`` on this layout (commit
887e335, 1 h 57 min on cores 0-11, beside the own checks)::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    figures: ... power_mw=130.92 period_ns=0.712 setup_slack_ns=0.004162
      hold_slack_ns=0.005066 timed_endpoints=1.6321e+05 ...
      pair_cycles_at_16_lanes=12
    SIGNOFF PASS burbot_dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +4.16 ps at SS, +77.2 ps at TT, +109.6 ps at FF in func mode; hold
+5.07 ps at FF, +15.2 ps at TT, +26.5 ps at SS; shift mode +1.62 ns setup;
port skew 34.0 ps against 35.6 ps; static drop 1.68% (11.8 mV); power
130.92 mW at TT. Figures that rest on the SRAM's typical view are
estimates. The mutant draw's five survivors are those of record r26.
``runs/signoff.csv`` was renewed by the run.

96-channel top
--------------

The top's ECO stage of c382041 was run once on the routed top of record
r25 (its ``6_final``, unchanged), with its output written outside the
build (4 threads)::

    eco.tcl: before: worst setup slack -137.89 ps, worst hold slack -21.88 ps
    eco.tcl: round 1: 61 hold buffers removed ...  worst setup slack -178.81 ps, worst hold slack -7.40 ps
    eco.tcl: round 2: 46 hold buffers removed ...  worst setup slack -186.55 ps, worst hold slack 0.52 ps
    eco.tcl: round 3: 42 hold buffers removed ...  worst setup slack -234.24 ps, worst hold slack 2.13 ps

1,387 endpoints still fail, against r25's -108.12 ps and 1,395 endpoints
with the earlier stage. The first round reads as r25's did (-171.09 ps);
the third differs by 126 ps, so on this top the stage's last figure
swings by round more than the change moves it. The database was not kept
and the top's layout of record stays r25's. A rebuild of the top's ECO
stage now runs this version.

Engines
-------

Both engines' sign-off reports predated the window buffer RTL of 4c2deda
and 3806acb, which their configurations list because their benches run the
whole design; their netlists and layouts did not change. Both were signed
off again on their layouts of record with ``--record`` (commit 7473827,
cores 0-11 and 0-6, one after the other): ``dbf_vedge`` SIGNOFF PASS, 27
passed, setup +29.8 ps, hold +3.6 ps; ``dbf_hedge`` SIGNOFF PASS, 27
passed, setup +30.0 ps, hold +3.6 ps. The figures equal those in
``runs/signoff.csv``, which did not change.

96-channel top: clock gates copied by place
-------------------------------------------

The project's clock report, run for the first time on the top's layout of
record r25 (``make x16-own-clock-report-top``), reads core_clk skew
136.3 ps at SS and 123.9 ps at FF (56.1 and 46.5 ps on r21's layout). At
SS the mean arrival is 405.4 ps and 1,621 registers arrive more than
35 ps after it, all but four in the window buffer; the latest (505.5 ps)
are a transposer tile's registers. Their clock path: the main tree reaches
the tile's clock gate at 238.4 ps, and the gate's own sub-tree of four
BUFx6f stages drives 28 to 38 fF each with 62 to 75 ps slews, so it adds
261 ps. The tile's 128 registers span 148 to 359 um in x and 95 to 224 um
in y: the placer spreads them to where they are read. 128 of the top's
285 clock gates have registers spanning over 100 um (width plus height).
With the wires estimated at global route the same tree reads 199 to 375
ps, so the tail appears only once the clock is routed, and global route
cannot judge it.

``flow/x16/top_gate_clone.tcl``, sourced by the top's tree step where
``X16_GATE_CLONE_SPAN`` is set, copies each register clock gate whose
registers span more than that (80 um) into clusters by place, at least
``X16_GATE_CLONE_MIN_SINKS`` (24) registers a copy, each copy on the same
clock, enable and test enable and placed at its cluster's centre, before
the tree is built. On the top it made 438 copies of 134 gates.

The trial ran in a separate checkout of 7473827 with the two settings in
the environment, at 8 threads. Every stage to placement repeated r25's
(``3_3_place_gp`` 6f756759...). Results, each against r25's same stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - gate copies
   * - global route, setup WNS / TNS / failing (SS)
     - -183.2 ps / -112.5 ns / 2,174
     - -241.7 ps / -147.8 ns / 2,243
   * - routed, router violations (``x16-top-route-check``)
     - 0
     - 0 (138,451 signal nets)
   * - routed and extracted, register clock arrival at SS, mean / latest
     - 404.0 / 504.4 ps (``6_final``)
     - 343.9 / 391.1 ps (``5_route``, extracted here)
   * - routed and extracted, setup WNS / TNS / failing (SS)
     - -137.9 ps / -53.6 ns / 1,791
     - -118.2 ps / -46.2 ns / 1,328
   * - routed and extracted, hold WNS (FF)
     - -21.9 ps
     - +3.1 ps
   * - CI's flow gate on the route
     - setup -137.9 ps, hold -21.9 ps
     - setup -121.8 ps (listed), hold +2.3 ps
   * - CI's floorplan check
     - 11 passed, utilization listed
     - 11 passed, utilization listed, longest chain 1,489

At global route the copies read worse: an enable now reaches up to 12
gates each, and the reset fanout class, which ends on the gates' enables,
fell from -153.6 to -198.2 ps. After routing the reset fanout reads
-92.1 ps, and the worst setup paths are the vertical engine's results into
the fetch register (-118.2 ps), the read selects (-98.8 ps) and the fetch
(-92.5 ps). The project's clock report was not run on it, and it was not
signed off.

The ECO stage (``make x16-top-final`` in the same checkout) ran once on
it and failed::

    top_eco_clock: u_hedge lead error +49.4 ps at SS and +33.9 ps at FF ...; +28.4 and +25.4 ps with BUFx8_ASAP7_75t_SL/BUFx4f_ASAP7_75t_SL
    top_eco_clock: u_vedge lead error +18.7 ps at SS and +10.5 ps at FF ...; +0.2 and +1.0 ps with BUFx8_ASAP7_75t_SL/BUFx8_ASAP7_75t_SL
    eco.tcl: before: setup WNS -121.83 ps, TNS -70550.92 ps, 1868 endpoints failing
    eco.tcl: round 1: 405 hold buffers removed ...  setup WNS -154.60 ps, TNS -53509.97 ps, 1563 endpoints failing
    eco.tcl: round 2: 92 hold buffers removed ...   setup WNS -450.64 ps, TNS -52568.30 ps, 1551 endpoints failing
    eco.tcl: round 3: 108 hold buffers removed ...  setup WNS -384.57 ps, TNS -53065.38 ps, 1566 endpoints failing

Hold stays met in every round. The total falls by a quarter, but the worst
path jumps by 300 ps in the second round; that path was not traced. The
horizontal engine's clock lead is 28 ps off its target after the stage's
resize, since the top's own registers now clock 60 ps earlier on average
while the engine's pin stays where the tree step hung it. Its output was
not kept.

CI's equivalence step for the top (``make x16-equivalence-top``), run in
the same checkout on that ECO output (which differs from the route only in
buffers and sizes), ended INCONCLUSIVE after its 1,800 s budget: 2,717
registers had no partner, and 637 registers of the synthesized netlist
stayed unknown. The cause was not traced. The last CI run on record,
which routed the top with the copies set, failed at the same step with
the same verdict (no registers of the two netlists related), 22 of
23 steps passed. Commit 89f7082 had set the copies
in the top's flow; they were set off again before landing, with the
script and its hook kept, so CI routes the top of record r25 and the flow
gate rows are r25's.

Not done
--------

* The 96-channel top still misses timing and was not signed off. The
  clock gate copies, which shorten its clock tree, are off until the
  equivalence check proves the netlist with them and the ECO stage's jump
  in its second round is understood.
* No whole ``.ci/run`` was rehearsed on these commits.
