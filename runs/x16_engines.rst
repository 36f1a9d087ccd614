Hardened engines of the 96-channel part
=======================================

The vertical and horizontal edge engines (``dbf_vedge``, ``dbf_hedge``) of
the 96-channel part are hardened blocks at 16 lanes, each about 31,500
synthesized cells and 2,497 registers, with 2,109 signal pins that all face
the working buffer in the top. Each is built from its own RTL to GDS under
``build/x16/<engine>`` and hands the top an abstract LEF, Liberty models at
SS, TT and FF, its netlist, SPEF, GDS and the insertion delay of its clock.
The second version changes the outline, the routing layers, the abstract,
the boundary budgets and the set of Liberty corners. Both engines were
built with the same scripts and settings at four threads each, first side
by side (vedge on cores 0 to 3, hedge on cores 4 to 7) and in the last
build one after the other on cores 0 to 3, since the top had taken cores 4
to 11. Sign-off ran on cores 0 to 3.

Version 1
---------

The first version (commit baa0393) stood 70.2 x 91.26 um, so that it
filled the height of the top's middle band, and routed signals on M2 to M6.
Its abstract closed M1 to M6 over the whole die. It closed timing and
passed sign-off but for ``lock``, the control mutants and ``record``.

Why a second version
--------------------

The top did not route on these views. Its global route ended with an
overflow of 353,394, 197,212 of it on M6, because nothing passed over an
engine on M1 to M6 and the engines took the middle band's height over
140 um of the core's width (record "x16 top: clock tree and global route").
Trial abstracts of 99.36 x 64.8 um with M6 open but for the supply straps
brought the overflow down to 66,838 to 75,912, depending on where the
engines stand. The engines' own global route had used 36% of M2 to M6
(vedge, version 1), so there was room to give up M6.

Version 2 therefore takes the trial's outline, routes on M2 to M5 only,
and keeps on M6 nothing but the grid's straps, which are the supply pins
where the top's M7 straps land. Its abstract closes M1 to M5 and leaves M6
open except at those straps, so the top routes across the engine on M6 and
M7.

Footprint
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Version 1
     - Version 2
   * - die (um)
     - 70.2 x 91.26 (6,406 um2)
     - 99.36 x 64.8 (6,439 um2)
   * - core (um), inset 1.08 um
     - 68.04 x 89.1, 1,260 sites by 330 rows
     - 97.2 x 62.64, 1,800 sites by 232 rows
   * - synthesized cell area (um2), vedge / hedge
     - 3,832 / 3,804
     - 3,820 / 3,806
   * - cells over the die
     - 60%
     - 59.3% / 59.1%
   * - signal layers
     - M2 to M6
     - M2 to M5
   * - abstract closes
     - M1 to M6
     - M1 to M5, M6 open between 15 VDD and 15 VSS straps

The new budgets moved synthesis a little (31,509 and 31,467 cells,
against 31,114 for the vedge of version 1).

Pin plan
--------

The plan is that of version 1, spread over the new edges. The lanes run
round the die clockwise from the south-west corner, each edge's pins in
the order in which its lanes meet them, and the clock, reset, scan and
edge record sit in the middle of the north edge with the clock at their
centre. West and east pins are on M4, north and south pins on M5, on every
second track at least, 1.5 um clear of the corners, and north and south
pins 0.1 um clear of the M5 straps. From the floorplan log
(``engine_pins:`` lines, the same for both engines):

.. list-table::
   :header-rows: 1

   * - Edge
     - Lanes
     - Pins
     - Layer
     - Slots
     - Least pitch (um)
     - Average pitch (um)
   * - west
     - 0 to 4
     - 640
     - M4
     - 644
     - 0.096
     - 0.097
   * - north
     - 5, 6, 7 and the control pins
     - 445
     - M5
     - 792
     - 0.096
     - 0.217
   * - east
     - 8 to 12
     - 640
     - M4
     - 644
     - 0.096
     - 0.097
   * - south
     - 13 to 15
     - 384
     - M5
     - 792
     - 0.192
     - 0.251

Note that the west and east edges are now nearly full (640 pins on 644
slots). Every pin of the routed vedge abstract lies within 1.78 um of its
place in the trial abstract, on the same layer.

Boundary budgets
----------------

The budgets are the designers' split of the released part's read-select
and write-select paths, from the record "Engine boundary budgets from the
Release 1.1 layout" (section Proposal). They count from the mean clock
arrival at the engine's registers, in ``constraints/dbf_engine.sdc`` (one
variable each) and in the ``[[timing.port]]`` entries of each engine's
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Pins
     - -max (ps)
     - -min (ps)
     - Version 1
   * - ``edge_p``, ``edge_q`` (input)
     - 300
     - 10
     - 400 / 0
   * - ``edge_valid``, ``edge_chroma``, ``edge_pass``, ``edge_bs``,
       ``edge_tc0``, ``edge_alpha``, ``edge_beta`` (input)
     - 225
     - 10
     - 400 / 0
   * - ``result_p``, ``result_q`` (output)
     - 400
     - 0
     - 380 / 0

Shift mode keeps 4 ns on every port, and ``rst`` and the test ports keep
half the period in functional mode.

Builds of version 2
-------------------

Version 2 was built three times on the same outline, pins and grid. The
layout is exactly repeatable at four threads: a second run of build A
gave the same ``7_eco.def`` and byte-identical views.

* Build A (05:28 to 05:31, views announced at 05:31). The flow takes the
  netlist and the SDC as old files (``-o``), and ``1_synth.odb`` was kept
  from version 1, so the layout was made from version 1's netlist, and
  placement from version 1's constraints. The tree stage reads the SDC
  anew and so worked to the new budgets.
* Build B (06:29). The flow-mode input minimum changed (below), and only
  the ECO stage saw it, again for the reason above. It was not used.
* Build C (06:34 to 06:39, views replaced at 06:39). ``1_synth.odb`` is now
  a stage database whose inputs are the netlist and the SDC
  (``flow/x16/engine.mk``), so the layout starts from the new synthesis.
  The LEF of both engines is byte-identical to build A's. The Liberty
  models and the insertion delays changed.

Sign-off of build A found the hold fault. On the vedge every check but
``lock`` and ``mutants`` passed, with hold at +0.1 ps in shift mode at FF.
On the hedge the shift-mode FF hold report read::

    Startpoint: edge_q[357] (input port clocked by core_clk)
    Endpoint: read_q[357]$_DFF_P_
                                           -0.0072   slack (VIOLATED)

Shift mode holds every input from 0 ps (its ``[[timing.port]]`` entry asks
for a minimum of at most 0), while the flow's mode repaired the sample and
record inputs against the functional 10 ps. The flow mode now takes 0 ps
for both, so hold repair covers both modes. The hedge run was stopped, and
``runs/signoff.csv`` kept the vedge rows of build A until the vedge was
run again.

Timing by stage
---------------

Build C. Setup at SS and hold at the worse corner, with the flow's own
parasitics: placement estimates up to the tree stage, global routes after
global route, and the extracted SPEF of the routed database at the ECO
stage's input.

.. list-table::
   :header-rows: 1

   * - Stage
     - vedge setup / hold (ps)
     - hedge setup / hold (ps)
   * - global placement (timing-driven estimate)
     - -0.9 / not reported
     - -0.5 / not reported
   * - clock tree and repair (hold buffers)
     - +13.7 / +6.6 (1,462)
     - +22.4 / +5.7 (1,280)
   * - global route and repair (hold buffers)
     - +18.3 / not reported (221)
     - +19.0 / not reported (242)
   * - routed, at the ECO stage's input
     - +20.80 / +6.74
     - +21.20 / +6.33
   * - build A, at the ECO stage's input
     - +22.09 / +10.57
     - +20.77 / +4.17
   * - version 1, at the ECO stage's input
     - +9.11 / +5.63
     - +2.90 / +6.04

The ECO stage found every check within its margins on both engines and
left the database as it was. Detailed routing ended with 0 violations and
0 antenna violations on both engines. With the flow's SPEF, shift-mode
hold at FF is +8.4 ps (vedge) and +6.7 ps (hedge), against -5.0 ps on the
hedge of build A.

Global route use by layer (build C):

.. list-table::
   :header-rows: 1

   * - Layer
     - vedge
     - hedge
     - vedge, version 1
   * - M2
     - 37.0%
     - 34.7%
     - 27.1%
   * - M3
     - 40.6%
     - 43.6%
     - 41.8%
   * - M4
     - 59.1%
     - 57.0%
     - 37.5%
   * - M5
     - 31.2%
     - 34.4%
     - 36.2%
   * - M6
     - none
     - none
     - 35.5%
   * - all
     - 42.3%
     - 42.8%
     - 36.0%

Insertion delay
---------------

From ``clk`` to the mean register clock pin (``insertion.txt``, 2,497
registers each, build C).

.. list-table::
   :header-rows: 1

   * - Engine
     - SS mean (min to max), ps
     - FF mean (min to max), ps
     - Version 1 SS / FF mean, ps
   * - vedge
     - 125.9 (123.2 to 129.5)
     - 78.8 (75.2 to 82.7)
     - 133.7 / 82.9
   * - hedge
     - 129.0 (125.8 to 132.7)
     - 80.8 (77.3 to 85.7)
     - 132.8 / 82.4

SLVT and grid
-------------

The share step took repair's SLVT back to 20.00% of the logic cells off the
clock tree, as in version 1. In the final DEF, clock tree included, SLVT is
7,344 of 35,996 logic instances (20.40%) in the vedge and 7,231 of 35,614
(20.30%) in the hedge, against the specification's 25%.

Track share of the grid (``scripts/grid_share.py`` on ``7_eco.def``, the
same for both engines): M1 25.34%, M2 13.58%, M5 18.53% (18 strap pairs),
M6 24.67% (30 straps) against 30%, M7 0%.

Sign-off
--------

Commands, one whole run at a time::

    taskset -c 0-3 signoff run signoff/dbf_vedge.toml --record --out build/x16/signoff/dbf_vedge
    taskset -c 0-3 signoff run signoff/dbf_hedge.toml --record --out build/x16/signoff/dbf_hedge

The vedge run was on build A. The hedge run and the vedge's partial run
(``--only`` the layout, timing and decks checks, ``--out
build/x16/signoff/dbf_vedge_layout``) were on build C.

.. list-table::
   :header-rows: 1

   * - Figure
     - vedge, build A (whole run)
     - vedge, build C (partial)
     - hedge, build C (whole run)
   * - setup slack, func SS (ps)
     - +29.6
     - +28.4
     - +30.2
   * - hold slack, func FF (ps)
     - +10.1
     - +8.4
     - +10.7
   * - hold slack, shift FF (ps)
     - +0.1
     - +5.8
     - +6.4
   * - static IR drop
     - 2.27 mV (0.32%)
     - 2.35 mV (0.34%)
     - 1.81 mV (0.26%)
   * - verdict
     - FAIL: 25 passed, lock and mutants failed
     - PARTIAL: 19 of 19 checks that ran passed
     - FAIL: 25 passed, lock and mutants failed

Both failures are the expected ones. ``lock`` fails on
``tb/burbot_dbf_tb.sv``, which differs from the locked copy on purpose
(record "Bench at 16 lanes"). ``mutants`` fails on the control logic, 11 of
19 caught against 70%, while all modules pass (29 of 30). The survivors are
the same in both engines (``rtl/dbf_vedge.sv`` and ``rtl/dbf_hedge.sv``,
same lines), and none was given a test here, because the RTL and the bench
stay as they are.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
   * - 25 (all)
     - ``dbf_filter.sv:101``, bit 7 of the constant 255 in ``clip_sample``
       inverted (127) in lane 2's ``q0_delta``
   * - 91 (control)
     - ``read_valid`` stuck at 1 in the result gate's enable ``read_valid |
       rst``, so the gate opens every cycle
   * - 94 (control)
     - ``read_valid`` resets to 1 instead of 0
   * - 96 (control)
     - ``rst`` stuck at 0 in the enable, so reset no longer opens the gate
   * - 97 (control)
     - the ``read_valid`` register stuck at 1
   * - 100 (control)
     - ``rst`` stuck at 1 in the enable, so the gate opens every cycle
   * - 101 (control)
     - ``edge_valid`` stuck at 1 in the load of ``read_valid``, which is
       then high in every cycle out of reset
   * - 105 (control)
     - ``rst`` inverted in the enable (``read_valid | ~rst``), so the gate
       opens in every cycle out of reset and not in reset
   * - 108 (control)
     - the result gate's enable stuck at 1

The eight control survivors all act on ``read_valid`` or on the result
gate's enable, so that the result registers load in more cycles than the
RTL lets them, or (96) no longer load in reset. The bench, which tests the
engine through the top, saw no difference from any of them. Whether each
is equivalent at the ports was not traced.

Not run
-------

* The whole sign-off of the vedge on build C. Its runs/signoff.csv rows
  and ``build/x16/signoff/dbf_vedge/report.json`` (which the top's
  sign-off reads) are those of build A, whose layout came from version 1's
  netlist. Build C passed every layout, timing and deck check in the
  partial run, and bench, coverage, mutants, gate-level simulation, the RTL
  match and power were not run on it.
* Any test of the survivors, and the flat timing run across the hierarchy.
* Version 1 was not taken to the top again, and no top route on the
  version 2 views is recorded here.
