x16 top: clock tree and global route
====================================

The 96-channel top was taken on from its first placement
(``runs/x16_first_place.rst``) through the clock tree and the flow's global
route with ``make x16-top-cts x16-top-grt``, on the engines' final views of
03:52, from the working tree on 62867b3 at 4 threads on cores 8 to 11. The
global route failed on congestion, and no layout of the top was routed in
detail, so no GDS, ECO stage or hand-off views of the top exist yet.

Clock tree
----------

``flow/x16/top_cts.tcl`` takes the engines' clock pins off the clock with
the SRAM gates, and ``flow/x16/top_engine_clock.tcl`` hangs each on a tap of
the ungated tree through two buffers, one at the tap and one at the pin::

    top_engine_clock: u_hedge clock by engine_clock27648 from clknet_6_8__f_core_clk, 12010 window registers at 335.5 ps (SS), lead 122.8 ps at SS against 132.7, 84.3 ps at FF against 82.3
    top_engine_clock: u_vedge clock by engine_clock27650 from clknet_4_7_0_core_clk, 9376 window registers at 336.5 ps (SS), lead 129.1 ps at SS against 132.1, 79.4 ps at FF against 82.2
    post_cts.tcl: SRAM clock leads 20.4 to 52.9 ps at the fast corner, aim 45.0 ps
    top_scan_reorder: 32 chains of 150 to 1385 flops, clock leaf changes along the chains 32302 before, 3049 after, 448 link repeaters removed

The first try stopped in two places. The placement's ideal latency on the
engine pins outlived the tree, so the pins read -132 ps and the lead came
out at 468 ps; the latency is now taken off with ``unset_clock_latency
-clock core_clk`` before the taps are chosen. The 24-channel part's
test_mode tree refused an inverter that synthesis had put in front of the
core reset synchronizer's bypass, and ``flow/x16/top_test_mode_tree.tcl``
keeps such an inverter as a load.

After the tree and its repair, at SS with propagated clocks and placement
parasitics (``make x16-top-timing X16_TOP_TIMING_STAGE=4_1_cts``)::

    slow setup WNS -142.9 ps, hold WNS 22.7 ps
    fast setup WNS 98.1 ps, hold WNS 6.3 ps
    setup TNS -5496.1 ps, 181 endpoints failing setup, 0 hold

Hold buffers placed by the tree stage's repair, by endpoint class
(``make x16-top-holds``): 4,879 in all, 1,730 on scan links, 35 at SRAM
inputs, none at the engine boundary, 2,527 behind input ports and 587
elsewhere. SLVT is 13.07% of the logic instances.

Global route
------------

::

    M6              959823        969266          100.98%            13 /  0 / 197212
    Total          5922785       4333937           73.17%            43 / 32 / 353394
    [WARNING GRT-1285] 6422 nets must cross the edge of the area from (91.2, 0.0) to (275.9, 226.0) um, but at these settings the router counts 2726 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

Horizontal wires have M2, M4 and M6 in the middle band, only M6 over the
SRAM bands (the SRAMs close M1 to M4), and nothing over an engine (closed
M1 to M6). The two bands take 126 of the core's 224 um, and the engines
fill the rest of its height over 140 um of its width.

Trials on the engine's side
---------------------------

The trial abstracts of the first placement's record were taken through
the clock tree and global route as well. Neither routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS after tree (ps)
     - Overflow after tree
     - Cut that fails
   * - final views, engines as the plan places them
     - -142.9
     - 353,394
     - 6,422 nets over 2,726 tracks west of ``u_vedge``
   * - 99.36 x 64.8 um, M6 open, as the plan places them
     - not read
     - 75,912
     - 3,013 nets over 2,624 tracks at x 273.6
   * - 99.36 x 64.8 um, M6 open, engines at the band's ends
     - -29.6
     - 66,838
     - 3,440 nets over 2,533 tracks at x 309.5
   * - as above, outer-edge pins moved to the north and south edges
     - not read
     - 81,507
     - 3,707 nets over 2,559 tracks at x 309.5

With the engines at the ends, the lower outline and M6 open, the timing
after the tree came within 5% of the period (-29.6 ps, 57 endpoints, the
reset fanout to ``flt_out_valid`` and the strength unit's side records
worst), with 3,974 hold buffers (1,368 scan links, 1 SRAM input, 319
engine boundary, 2,016 ports, 270 other). What stops the route then is the
east edge: the output skid's inputs from the horizontal windows must cross
into the 35 um margin, where only the middle band's rows beside the
engine and M6 over the bands pass. No placement of the engines on this
outline removed that cut.

Synthesis with the engines' Liberty
-----------------------------------

Synthesis was also run with the engines' SS models in place of black
boxes (``X16_TOP_SYNTH_ENGINE_LIBS``), so that it times the paths through
their pins: 82,307 cells, the same 37,731 registers, WNS -154.1 ps against
-160.7. Placed on the final views:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Failing endpoints
     - Read select (ps)
     - Write select (ps)
   * - engines as black boxes
     - -597.2
     - -234.6
     - 2,791
     - -308.8
     - -346.4
   * - engines' Liberty
     - -401.5
     - -273.0
     - 3,385
     - -337.5
     - -330.9

Both are ruled by wires, and neither is better on every figure, so the
top keeps the black boxes until a layout of it routes.

Not run
-------

* Detailed routing, the ECO stage, the GDS merge with the engines' GDS and
  the top's hand-off views: the global route did not finish.
* Routed timing, router DRC and hold buffers after global route.
* Sign-off: the partial ``--early`` run on the placed DEF passed
  ``placement`` (taps) but could not run ``sdc``, ``constrained`` and
  ``exceptions``, because the engines have no typical-corner Liberty
  (``a macro's lib has no entry for TT``); ``lock`` failed on the changed
  bench (``tb/burbot_dbf_tb.sv``).
