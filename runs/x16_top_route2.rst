x16 top: output skid fence and first routed layout
==================================================

The 96-channel top was taken on from its clock tree and failed global route
(``runs/x16_top_route.rst``). Two changes made here let it route in detail:
the engines now stand at the middle band's ends by default, and the east
margin is a fence that holds the output skid alone. The run was made from
the floorplan on the engines' views of 05:30 (99.36 x 64.8 um, routed on M2
to M5, M6 open but for the supply straps, with a typical-corner model) and
their insertion delays of 05:33, at 8 threads on cores 4 to 11, from the
working tree on 346f743. The global route still overflows, and it was taken
through with congestion allowed, so the routed layout is a dirty first
pass: its DRC count and timing misses are given below.

.. list-table:: Steps of the routed top
   :header-rows: 1

   * - Step
     - Result
   * - ``make x16-top-route X16_TOP_CPUS=4-11 X16_TOP_CORES=8``
     - floorplan to tree; global route failed on congestion
   * - the same with ``GLOBAL_ROUTE_ARGS`` adding ``-allow_congestion``
     - global route and its repair from the tree; detailed route stopped for time
   * - the same with ``DETAILED_ROUTE_END_ITERATION=20``
     - detailed route failed on open nets without saving its database
   * - the flow's ``do-5_2_route`` with ``DETAILED_ROUTE_END_ITERATION=6`` and
       ``POST_DETAIL_ROUTE_TCL=flow/x16/top_post_route.tcl``, then
       ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds-merged``
     - routed database saved; the final report kept no parasitics
   * - ``flow/x16/top_extract.tcl`` on ``6_final.odb``
     - ``6_final.spef``
   * - ``make x16-top-eco ECO_ROUNDS=0 X16_TOP_CPUS=4-11 X16_TOP_CORES=8``
     - ``7_eco.*`` and the merged ``7_eco.gds``; the stage fails on timing
   * - ``make x16-top-handoff X16_TOP_CPUS=4-11 X16_TOP_CORES=8``
     - abstract, SS and FF models in ``build/x16/top/handoff``

The engines were rebuilt while the top routed: their insertion files changed
at 06:31 and 06:36, their GDS at 06:35 and 06:37, and ``views/x16`` at
06:39. The top's layout is on the views of 05:30, while its GDS merge and the
sign-off run below read the later engine GDS and models. A start of the run
on the new insertion delays was stopped at the floorplan for time; it left
the ``2_*`` databases of 06:38 in the results folder, and the stage hashes
removed ``4_1_cts.odb``, so the next run redoes the top from the floorplan.

Cause of the east cut
---------------------

With the engines at the band's ends and the lower outline (the trial
``build/x16/top_ends_both`` on the trial abstracts) the route stopped on::

    [WARNING GRT-1285] 3440 nets must cross the edge of the area from (0.0, 0.0) to (309.5, 226.0) um, but at these settings the router counts 2533 tracks across it

We counted the nets across x = 309.5 um in that run's tree database by the
unit of their driver and sinks, with unnamed gates taken to the first named
cell behind them. The output skid's own inputs are a small part. Most are
the above-row store's SRAM pins, whose wrapper registers the placer had put
east of the cut although the SRAMs stand west of it. The east margin (x 320
to 361 um) held, besides the skid's 5,968 named cells, 1,588 cells of the
horizontal write select (``u_wbuf.g_hwrite``), 1,243 of the above-row strips
(``u_wbuf.g_above_state``), about 1,000 SRAM wrapper cells of ``u_above`` and
about 1,040 of ``u_roi``, all of them wired back to the SRAM bands.

.. list-table:: Nets across the cut after the tree (our count)
   :header-rows: 1

   * - Class (driver and sinks)
     - x = 309.5, ``top_ends_both``
     - x = 309.5, this run
     - x = 249.1, this run
   * - SRAM pins, wrappers and the above-row and ROI stores
     - 1,927
     - 792
     - 1,625
   * - engine pins to and from the read and write selects
     - 472
     - 428
     - 586
   * - inside the output skid
     - 311
     - 388
     - 212
   * - engine results to the output skid
     - 140
     - 161
     - 110
   * - above-row strips and horizontal write select
     - 324
     - 196
     - 176
   * - other
     - 159
     - 128
     - 123
   * - all
     - 3,333
     - 2,093
     - 2,832

At 16 lanes the skid's inputs (``hout_p``, ``hout_q``) are the horizontal
engine's result pins themselves, so moving the skid's queue west of the
engine would not shorten them; it would only add its 540 outputs to the
cut. The north band's east end was not moved either: the cut capacity is the
same at every x over the engine's width, so a free corner east of x = 302
um would only have moved the cut west of it.

Changes
-------

* ``flow/x16/top_floorplan.tcl``: the engines stand at the band's ends by
  default (``X16_WINDOW_SHARE`` "0.0 1.0 0.0"; the old split is still at
  hand for a trial).
* ``flow/x16/top_floorplan.tcl``: an exclusive region
  ``output_skid_fence`` from (331.40, 5.13) to (356.89, 220.86) um takes the
  skid's registers and every unnamed gate that only feeds them or is only
  fed by them: 14,226 cells, 5,968 of them named, 3,042 um2 or 55.3% of the
  fence. It stands 5.5 um east of the engine and the SRAMs, clear of the end
  caps where the rows break, and 4 um inside the core edge. Setting
  ``X16_SKID_FENCE=0`` leaves it out.
* ``signoff/burbot_dbf_x16.toml``: each engine's ``lib`` names its
  typical-corner model (``views/x16/dbf_<e>_tt.lib``) beside SS and FF.
* ``flow/x16/top.mk``: ``x16-top-eco`` merges the GDS whenever the ECO
  script has written its outputs, and fails after the merge if the script
  failed, so that a layout routed with violations (``ECO_ROUNDS=0``) can be
  looked at.
* ``flow/x16/top_post_route.tcl`` (new): counts the nets without wires and
  saves the routed database before the flow's open-net check.
* ``flow/x16/top_extract.tcl`` (new): extracts a routed database whose
  shorts the final report refuses, for the ECO stage and the hand-off of a
  dirty pass.

Global route
------------

The fence was judged by a global route of the placement
(``make x16-top-congestion``) on the trial abstracts first, then taken into
the final run::

    Layer   ends, trial abstracts   + fence, trial abstracts   + fence, new views   + fence, new views
            placed                  placed                     placed               after tree and repair
    M2        6,356                   2,335                      5,153                10,922
    M3          773                   1,231                      2,343                 6,139
    M4        5,787                   2,716                      5,296                11,075
    M5          249                     524                        943                 1,988
    M6       34,267                   5,898                     18,305                33,529
    M7        2,550                   1,910                      3,134                 5,141
    Total    49,982                  14,614                     35,174                68,794

The fence removed the east cut. On the trial abstracts the share of the die
above what detailed routing can fill fell from 17.5% to 9.1%, the gcell edges
short of free tracks from 43 to none, and the tightest area moved from the
south band's east end (316.9, 58.1) to the engine's west edge (226.9,
111.7). The same floorplan on the engines' new views placed with more than twice
the overflow (the pins are those of the trial abstracts, and the cause was
not traced), and the flow's global route after the tree stopped again::

    Total          6045554       4034866           66.74%            12 / 10 / 62151
    [INFO GRT-9011] Tightest area (226.9, 157.3) (229.1, 159.6) um: 170% of what detailed routing can fill; 26.1% of the die is above 100%.
    [WARNING GRT-1285] 2956 nets must cross the edge of the area from (0.0, 0.0) to (249.1, 226.0) um, but at these settings the router counts 2665 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The new cut lies 22.7 um into the horizontal engine, just west of the pin
channel of the south band's fifth pair (x 249.9 to 259.9 um). Of its 2,832
nets (our count), 1,625 join the south band's SRAM pins to their wrapper
registers and stores on the other side, and 586 join the engine's pins to
the read and write selects. The overflow now sits in the strip between the
luma row and the engines (y 75 to 125 um, x 90 to 270 um)
and along the engine's west edge, where its inner-edge pins meet the window
buffer. The global route was then run again from the tree with congestion
allowed (``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion``, from the
environment), which ended at 68,794 after the flow's repair.

Timing and hold buffers
-----------------------

Slow corner, flow mode (``make x16-top-timing``), and the flow's repair after
global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Worst class
   * - placed, trial abstracts, engines at the ends (before)
     - -202.3
     - -34,400
     -
     -
   * - placed, trial abstracts, with the fence
     - -234.1
     - -120,510.1
     - 2,473
     - window buffer, other
   * - placed, new views, with the fence
     - -205.8
     - -49,051.9
     - 1,091
     - window buffer, other
   * - after the tree and its repair
     - -31.8
     - -988.7
     - 111
     - reset fanout to ``flt_out_valid``, read select (-31.2)
   * - after global route and its repair
     - -181.7
     - -72,973.2
     - 1,371
     - read select into ``u_hedge/edge_q``
   * - routed, ECO stage without rounds (``7_eco``)
     - -198.9
     - -46,194.3
     - 1,211
     - setup; hold -57.7 ps, TNS -748.5 ps, 154 failing

Hold at the fast corner after the tree read 4.3 ps with no endpoint failing.
The fence costs the skid's input paths: the engine's west pins are now over
100 um from the registers they feed (``u_hedge/result_p[417]`` to
``u_out_port.out_beat[417]``, -148.8 ps placed). After global route the
detours round the congested strip rule the timing, worst at the engine's
read-select inputs.

Hold buffers by endpoint class (``make x16-top-holds``):

.. list-table::
   :header-rows: 1

   * - Stage
     - All
     - Scan links
     - SRAM inputs
     - Engine boundary
     - Ports
     - Other
   * - after the tree (``4_1_cts``)
     - 3,444
     - 1,116
     - 0
     - 0
     - 2,162
     - 166
   * - after global route and its repair (``5_1_grt``)
     - 4,015
     - 1,176
     - 0
     - 145
     - 2,148
     - 546
   * - trial abstracts, engines at the ends, after the tree (before)
     - 3,974
     - 1,368
     - 1
     - 319
     - 2,016
     - 270

Detailed route
--------------

The first detailed route (default iterations) was stopped after its fifth
round for time, at 11,592 violations. The second, capped at 20 rounds
(``DETAILED_ROUTE_END_ITERATION=20``), ran 29 minutes::

    [INFO DRT-0199]   Number of violations = 1479.
    [WARNING DRT-9919] 184414.6 um of wire of 4817 nets could not keep their non-default rule away from pins and are written as taper.
    [INFO DRT-0199]   Number of violations = 18764.
    [WARNING DRT-9910] 18764 violations are left after 10 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1411 to 1532 in 16 passes).
    Error: detail_route.tcl, 79 Design has unrouted nets.

The router stopped by itself after 10 rounds, and the clock nets' double
width and spacing, tapered where they meet pins, added most of the final
count. The flow's stage then stopped on unrouted nets without saving its
database. ``flow/x16/top_post_route.tcl`` (the flow's post-route hook,
``POST_DETAIL_ROUTE_TCL``, given in the environment) now counts the nets
without wires and saves the database before that check, which still fails
the stage. The layout below was routed by a third call capped at six rounds
(``DETAILED_ROUTE_END_ITERATION=6``) from the same global route, for time,
and taken on with the flow's own steps (``do-5_3_fillcell``, ``do-5_route``,
``do-finish``, ``do-gds-merged``).

::

    [WARNING DRT-9919] 183789.7 um of wire of 4816 nets could not keep their non-default rule away from pins and are written as taper.
    [INFO DRT-0199]   Number of violations = 20303.
    [WARNING DRT-9910] 20303 violations are left after 6 rounds; this call does not close the route.
    top_post_route: 0 nets without wires:
    Error: detail_route.tcl, 79 Design has unrouted nets.

.. list-table:: Router violations of the routed top (``5_route_drc.rpt``)
   :header-rows: 1

   * - Type
     - Count
   * - cut spacing
     - 17,738
   * - end-of-line keep-out and spacing
     - 1,342
   * - short
     - 837
   * - metal spacing
     - 186
   * - dead end
     - 88
   * - corner spacing
     - 68
   * - cut short
     - 37
   * - open
     - 5
   * - minimum area
     - 2
   * - all
     - 20,303

The last round ended at 2,815 violations, and the count rose to 20,303 when
the clock wires were written as taper, about as many as the cut-spacing
violations. Every net has wires, but five are left open, which is what the
flow's check stops on. The flow's final report then kept no parasitics::

    [ERROR RCX-0577] 1143 faults of the layout; no parasitics are kept.

so ``6_final.spef`` was extracted from the routed wires by
``flow/x16/top_extract.tcl``, with the faults only warned of. The ECO stage
ran with ``ECO_ROUNDS=0`` (``make x16-top-eco``), because a repair round
needs a route without violations. It wrote ``7_eco.odb``, ``.def``, ``.v``
and ``.spef`` unchanged from the routed database and failed on the 1,365
endpoints that miss, and the merge with the engines' GDS
(``build/x16/<e>/flow/results/asap7/dbf_<e>/base/7_eco.gds``) and the
standard cells made ``7_eco.gds`` (the SRAM has no GDS in the kit and stays
empty, as in the released merge)::

    eco.tcl: before: setup WNS -198.91 ps, TNS -46194.29 ps, 1211 endpoints failing
    eco.tcl: before: hold WNS -57.66 ps, TNS -748.45 ps, 154 endpoints failing
    x16-top-eco: the ECO stage failed (exit 1); .../7_eco.* are written and merged for inspection

Partial sign-off
----------------

``signoff run signoff/burbot_dbf_x16.toml --only slack,electrical,clocks,ir
--out build/x16/signoff_try`` on the routed top (its ``7_eco`` files), with
the engines' models of ``views/x16`` as they stood at 07:00::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 175 pins over; worst load_slew21388/A 0.6687 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_in_data[284]
    FAIL  slack        27 of 36 items passed
            fail setup/func/SS: -0.21645 ns (at least 0), u_wbuf.q_use_enh[4]$_DFF_P_/QN to u_hedge/edge_q[72]; 1134 of 80507 endpoints miss, by 44.79 ns in all
            fail output_setup/func/SS: -0.090161 ns (at least 0), u_core_rst_sync/stage2$_DFF_P_/QN to flt_out_valid; 1 of 613 endpoints miss
            fail setup/func/TT: -0.003065 ns (at least 0), u_wbuf.q_use_enh[20]$_DFF_P_/QN to u_hedge/edge_q[334]; 1 of 80507 endpoints miss
            fail hold/func/FF: -0.04342 ns (at least 0), smp_in_data[284] to u_in_port.smp_capture[284]$_DFF_P_/D; 323 of 80503 endpoints miss, by 2.633 ns in all

Hold misses by the same amounts in the shift mode (2 endpoints at SS, 64 at
TT, 323 at FF). The port buffer miss and the worst hold miss are at the same
input (``smp_in_data[284]``); why it has no buffer was not traced.
The ``ir`` check could not run::

    ERROR ir           0 of 1 items passed, 1251 s
            error run: macro.report: there is no file build/x16/signoff/dbf_hedge/report.json

since the horizontal engine's own sign-off was being run again at the time.
The ``clocks`` check had not finished when this record was written (its
audit sessions had run 15 minutes); its verdict is in
``build/x16/signoff_try/report.json`` once the run ends.

Not run
-------

* A clean route. The global route overflows by 68,794 after the tree and
  its repair, and the router leaves 20,303 violations and 5 open nets. The
  strip between the luma row and the engines and the cut at x = 249.1 um
  (the south band's SRAM pins against their wrapper registers) are the next
  cause to remove; no change for them was tried.
* The ECO stage's repair rounds (``ECO_ROUNDS=0``), so the routed timing
  above is the flow's own after global route repair, read on parasitics
  extracted with faults.
* A second detailed route of more rounds: the 20-round call reached 1,479
  violations before the tapered clock wires were counted, but saved nothing.
* The top on the engines' views of 06:39 and their new insertion delays.
* ``handoff-check``, ``make x16-top-ir`` and the layout picture.
* The whole sign-off; only the partial run below.
