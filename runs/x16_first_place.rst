x16 first placement of the 96-channel top
==========================================

The top of the 96-channel part (``burbot_dbf`` at ``DBF_LANES=16``, both
edge engines as hardened blocks) was synthesized, floorplanned and placed
with ``make x16-top-synth x16-top-place`` from the working tree on 62867b3,
at 4 threads on cores 8 to 11. The first placement used the engines' early
abstracts with budget timing models (``flow/x16/top_budget_lib.py``: the
read and result budgets of 400 and 380 ps, taken at the engine's clock pin
with 150 ps of insertion). The engines' final views appeared while it ran,
so the placement was repeated on them at once, with each engine's clock pin
given its insertion delay (132.1 and 132.7 ps at SS) as a negative ideal
latency before the tree. Figures below are from those two runs.

Synthesis and floorplan
-----------------------

Synthesis with the engines as black boxes gave the trial's figures exactly:
82,261 cells with the 36 SRAMs, 37,731 registers, 40,584.9 um2, WNS
-160.7 ps (``u_wbuf.vq_fetch`` from ``u_in_port.smp_count``).

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - die, core
     - 362 x 226 um, core 359.84 x 223.84 um from (1.08, 1.08)
   * - SRAMs
     - as the 24-channel part's script places them on the wider core: south
       pairs from x 36.08 with 5.83 um between pairs, north pairs with a
       24.84 um centre gap
   * - ``u_vedge``
     - (91.152, 88.752), R0, 70.2 x 91.26 um
   * - ``u_hedge``
     - (210.816, 88.752), R0, 70.2 x 91.26 um
   * - engine keep-out
     - rows cut 4 um round each engine (the flow's macro halo), and a hard
       blockage of 1 um
   * - utilization
     - 70.4% at the floorplan (18,583 um2 of cells after the scan swap,
       25,281 um2 of SRAMs, 12,813 um2 of engines), 73.1% placed

Each engine fills the middle band, which is 94.08 um tall between the luma
row and the north band: 1.39 um stay free below it and 1.43 um above.

Scan
----

The stitch (``flow/x16/top_scan_stitch.tcl``) made 32 chains. Chains 0 to 3
start with ``u_vedge``'s chains 0 to 3 and chains 4 to 7 with ``u_hedge``'s
(620 to 629 flops each, from the engines' own chain lists), then take 744
to 754 top flops each. Chain 8 holds the 150 axi_clk flops, and chains 9 to
31 hold 1,373 or 1,374 core_clk flops. Every chain stays under 1,500.

Placed timing
-------------

Slow corner, flow mode (scan flops, clock gates, 5% OCV, 21 ps setup
uncertainty), ideal clocks, parasitics from placement::

    early views:  slow setup WNS -712.2 ps, hold WNS -78.4 ps
                  setup TNS -2129497.9 ps, 13855 endpoints failing setup
    final views:  slow setup WNS -597.2 ps, hold WNS 14.8 ps
                  setup TNS -234618.5 ps, 2791 endpoints failing setup

Worst slack by path class on the final views, from ``make x16-top-timing``
(the worst 20,000 endpoints):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing
     - Worst path
   * - strength unit
     - -597.2
     - 43
     - ``u_roi.g_layer[1].current[54]`` to ``u_bs.stage_offset_a[3]``
   * - window buffer, other
     - -442.2
     - 317
     - ``u_above.g_chroma_enh[1].u_sram.rdata[53]`` to ``u_wbuf.g_above_state[3].g_chroma.half[181]``
   * - write select (engine outputs)
     - -346.4
     - 2,115
     - ``u_vedge/result_p[511]`` to ``u_wbuf.g_buffer[0].g_plane[0].g_x[0].g_y[3].g_tile.held[127]``
   * - read select (engine inputs)
     - -308.8
     - 86
     - ``u_wbuf.hrec[22]`` to ``u_hedge/edge_beta[2]``
   * - reset fanout
     - -280.6
     - 47
     - ``u_core_rst_sync/stage2`` to ``flt_out_valid``
   * - other
     - -251.1
     - 178
     - ``u_bs.above_valid`` to ``u_seq.desc_y[4]``
   * - scan links
     - -69.1
     - 2
     - ``u_wbuf.hunit[1][0]`` to ``u_wbuf.h2_last/SI``
   * - fetch
     - -18.9
     - 3
     - ``u_in_port.smp_count[0]`` to ``u_wbuf.vq_fetch[245]``
   * - SRAM inputs, SRAM outputs, ports
     - +16.4 or better
     - 0
     -

The failing paths are wires, not logic. The worst write-select path is
eight buffers, each driving 14 to 23 fF, and the worst path of the
early-view placement (``u_bs.take_layer`` to ``u_bs.stage_offset_a[6]``)
runs from (131, 83) to (286, 159) to (207, 10) to (62, 155) um. After the
clock tree and its repair (``4_1_cts``) the same classes read -142.9 ps
(strength unit), -78.0 (read select, ``u_wbuf.slot[1]`` to
``u_vedge/edge_valid``), -52.6 (window buffer clock gate enables), -47.6
(ROI clock gate enable), -35.0 (reset fanout), -28.1 (write select) and
-21.5 ps (fetch), with 181 endpoints failing and 4,879 hold buffers
inserted.

Congestion
----------

A global route of the early-view placement (``make x16-top-congestion``)
overflowed badly against the 24-channel part's route::

    Layer  Usage (%)  Total Congestion    24-channel part
    M2      51.64%        87524                1486
    M4      65.18%        85593                1635
    M6      92.49%       191118                6134
    Total   67.33%       403645               10636

The overflow sits in the rows just south and just north of both engines
and over the SRAM bands beside them. The flow's own global route of the
final-view layout after the clock tree (``make x16-top-grt``) stopped on it::

    M6              959823        969266          100.98%            13 /  0 / 197212
    Total          5922785       4333937           73.17%            43 / 32 / 353394
    [INFO GRT-9011] Tightest area (91.2, 177.8) (93.5, 180.1) um: 2135% of what detailed routing can fill; 40.2% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

Each engine is closed on M1 to M6 and fills the middle band's height. No
wire crosses an engine from west to east except on M6 over the SRAM bands,
and the engine's north and south pins (lanes 5 to 7 and 13 to 15, 384
signal pins on each edge) escape through gaps of 1.4 um. The window buffer
is cut into three blocks, west of, between and east of the engines, and
each window wraps round its engine through the SRAM bands. The picture of
the placement shows the three blocks.

Two trial abstracts, made from the final views outside the project and
placed with the same flow, judge the engine's part in it:

.. list-table::
   :header-rows: 1

   * - Engine abstract
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Overflow (total)
     - M6 usage
   * - final views, 70.2 x 91.26 um, M1 to M6 closed
     - -597.2
     - -234.6
     - 403,645 (early views)
     - 92.5%
   * - same area, 99.36 x 64.8 um, pins moved in proportion
     - -310.2
     - -27.1
     - 206,354
     - 85.7%

   * - final views with M6 open over the engine but for its supply straps
     - -785.3
     - -121.0
     - 252,816
     - 90.8%
   * - both: 99.36 x 64.8 um and M6 open
     - -198.2
     - -11.0
     - 50,721 (largest 3 to 4 a gcell edge)
     - 76.5%
   * - final views, engines at the band's ends (``X16_WINDOW_SHARE="0.0 1.0 0.0"``)
     - -430.0
     - -125.2
     - 283,802
     - 86.5%
   * - both, engines at the band's ends
     - -202.3
     - -34.4
     - 49,982 (usage 53.6%, the 24-channel part 51.1%)
     - 69.4%

The lower outline keeps 14.6 um free above and below each engine, and the
window buffer then wraps round each engine. Either change alone leaves the
overflow 20 to 25 times the 24-channel part's. Together they bring it to
about five times that part's 10,636, with the same largest overflow per
gcell edge (3 to 4), and halve the worst placed slack. We therefore propose
both for the engines' next views:

* an outline of the same area at most about 65 um tall (for example
  99.36 x 64.8 um), so that the window buffer can pass above and below
  each engine;
* routing on M2 to M5 only, with an abstract that closes M1 to M5 and
  leaves M6 open but for the engine's M6 supply straps, so that the top's
  horizontal wires can cross the engines. The engines' own global route
  used 36% of M5 and 36% of M6, so M2 to M5 have room for it.

With the engines at the ends of the band the window buffer lies in one
block between them and its own wires leave no overflow there. What is left
sits round the engines' outer edges, whose pins (lanes 0 to 4 of the
vertical engine, 8 to 12 of the horizontal one) face the input and output
skids, and over the south band's enhancement-layer SRAMs. Pins on the
inner and the north and south edges only would remove the first part.

IR drop
-------

The SoC is assumed to land bumps on the M7 straps on a 50 um grid at
x = 31 + 50i (7 columns) and y = 13 + 50j (5 rows, 13 to 213 um), 35 per
net, which leaves no core edge more than 12 um beyond a row or 30 um
beyond a column. ``signoff/power_sources_x16.toml`` is generated from them
by ``make x16-top-power-sources``. The grid is the 24-channel part's, with
the M6 straps shifted to cross the new rows, and the top's M7 straps drop
onto each engine's M6 supply pins.

Sign-off's ``ir`` could not run on the placed DEF: its power needs a
typical-corner Liberty of each engine (``a macro's lib has no entry for
TT``) and each engine's own sign-off run. The router's grid analysis stood
in (``make x16-top-ir``) at TT, with 294 mW in all: the top's cells at one
activity that gives 166 mW, each SRAM at 1.93 mW (1.5 mW of the limits and
four times 1.1's clock pin share), and the engines at 28 and 30 mW at their
pins (four times 1.1's engine power).

.. list-table::
   :header-rows: 1

   * - Layout
     - Power
     - VDD
     - VSS
   * - 96-channel top, early-view placement
     - 294 mW
     - 38.0 mV (5.43%)
     - 37.8 mV (5.40%)
   * - 24-channel part, its placement, same method
     - 140 mW
     - 24.0 mV (3.43%)
     - 20.4 mV (2.91%)
   * - 24-channel part, sign-off (r13)
     - 122.3 mW
     - 9.8 mV (1.41%)
     - 9.4 mV (1.34%)

The method reads the 24-channel part about 2.1 times worse than sign-off
at the same power, so the top's drop is estimated at 16 to 18 mV (2.3 to
2.6%) before the engines' own drop is added. The worst points are the input
and output port clock gates at the west and east edges and the engines'
pins. This is an estimate; the part's figure needs sign-off's ``ir`` at
each level and the sum.

Not run
-------

* Clock tree, routing and the ECO stage on the early views.
* Sign-off's ``ir`` (above); the engines' own drop is not added.
* A global route of the final-view placement; its outline and pins are the
  early views', so the overflow is expected to be the same.
