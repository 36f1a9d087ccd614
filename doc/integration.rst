Burbot-DBF integration notes
============================

Burbot-DBF is delivered as one hardened block, ``burbot_dbf``, of 340 x 212
um on the seven-metal ASAP7 stack (M1 to M7), with 36 SRAM macros inside.
These notes give what the SoC must provide around it and what it gets. Port
behaviour is in the Burbot-DBF interface note. The 96-channel part, the same
RTL at 16 lanes, has notes of its own (96-channel part).

The current design filters in H.264's edge order (RTL of commit 3806acb),
and its layout is that of record r27, which gives its sign-off. Its setup
and hold figures are estimates, since the SRAM has a typical view only. Tables that name
run r23 give the layout of commit 5243104, the previous RTL in the same
order, and were not measured again. Tables that name run r13 give the
layout of commit 5f2a98f (Release 1.1, in picture order), which the clean
``make signoff`` of commit 2929feb passed, and were not measured again on
the new layouts: pins and their layers, the models at the sampled ports,
the static IR drop, power and the scan chain lengths. The abstract and
Liberty models in ``views/`` are those of the r27 layout.

Capacity
--------

The edge engines have 4 lanes each (``LANES`` is 4, see the Burbot-DBF
specification, Throughput), not the 16 that sized ``core_clk``. A macroblock
pair takes 48 cycles, the specification's goal at 4 lanes, so one block
serves 24 channels of 4K30 in both layers, not 96.

.. list-table:: Throughput at 1.404 GHz
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - lanes per engine
     - 4
     - ``FIGURE lanes``, the bench's workload on the RTL of commit 3806acb
       (Burbot-DBF specification, Slot table)
   * - cycles per macroblock pair, steady state
     - 48.00
     - ``FIGURE pair_cycles``, the same run
   * - cycles per macroblock pair over whole 60 x 5 frames with up to two
       regions per layer
     - 48.31
     - ``FIGURE frame_pair_cycles``, the same run
   * - cycles per macroblock pair over a 240 x 135 frame
     - 48.01
     - derived in the specification, Throughput
   * - pairs per second at 48 cycles
     - 29.25 M
     - 1.404 GHz / 48
   * - pairs per second for 24 channels of 4K30
     - 23.3 M
     - 24 x 30 x 240 x 135 macroblocks

At the 24-channel rate the block is idle in 20% of its cycles, over a
240 x 135 frame as in the steady state, which is left for stalls at the
ports. The SoC must not route more than
24 channels of 4K30, or the equivalent macroblock rate, to the block.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the database of
the flow's ECO stage. ``make handoff-views`` then copies the abstract and the
two Liberty models into ``views/``, which is the only part of the hand-off
kept in the repository. The rest is rebuilt from the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - In ``views/``
     - Notes
   * - merged GDS
     - ``burbot_dbf.gds``
     - no
     - standard cells and SRAMs merged, no shape above M7 (run r13)
   * - DEF
     - ``burbot_dbf.def``
     - no
     - routed, with the supply straps
   * - abstract
     - ``burbot_dbf.lef``
     - yes
     - pins on M4 and M5, supply pins on M7, obstruction on M1 to M7 over the
       whole outline
   * - Liberty, SS
     - ``burbot_dbf_ss.lib``
     - yes
     - arcs from the clock pins with the clock trees inside
   * - Liberty, FF
     - ``burbot_dbf_ff.lib``
     - yes
     - the same at FF
   * - netlist without supplies
     - ``burbot_dbf.v``
     - no
     - tap, fill and decap cells left out
   * - netlist with supplies
     - ``burbot_dbf_pg.v``
     - no
     - every cell, for LVS
   * - SPEF
     - ``burbot_dbf_ss.spef``, ``burbot_dbf_ff.spef``
     - no
     - the FF file is a copy of the SS parasitics, because the platform's
       extraction rules hold one RC model
   * - integration constraints
     - ``burbot_dbf.sdc``
     - no
     - functional mode, clocks ideal (see Port budgets)

Each Liberty model is written in its own session from the constraints
without driving cells, so that no arc takes in a library cell ahead of a
port. The integration constraints keep the clocks, uncertainty, port delays,
case analysis and exceptions, and leave out the drivers, loads and derates,
which are the SoC's own (run r23 left out 616 ``set_load`` and 6
``set_timing_derate`` lines).

``make handoff-check`` times the layout itself at 17 ports (9 inputs and 8
outputs spread over the four interfaces), with 5 fF on each output, and
compares every setup, hold and clock-to-output arc with the Liberty model.
The tolerance is 2 ps, which covers reading the model's load tables between
their points.

.. list-table:: Liberty models against the layout, run r27
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest difference
     - Where
     - Result
   * - SS
     - 68
     - 0.45 ps
     - ``flt_out_data[0]`` and ``[511]``, late clock to output, rise
     - pass
   * - FF
     - 68
     - 0.48 ps
     - ``flt_out_data[511]``, late clock to output, rise
     - pass

Pins and routing over the block
-------------------------------

Pins sit at the die edge on three sides, each interface on the side that
faces its partner. The south edge has no pins. Counted from the routed DEF
of run r13:

.. list-table:: Signal pins by edge and layer, run r13 (layout of 5f2a98f)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interfaces
     - Extent along the edge
   * - west
     - M4
     - 653
     - sample input 523, parameter input 130
     - y = 3.0 to 209.9 um
   * - east
     - M4
     - 542
     - filtered output
     - y = 4.4 to 207.9 um
   * - north
     - M5
     - 176
     - AXI4-Lite 106, ``scan_in`` 32, ``scan_out`` 32, ``core_clk``,
       ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_en``,
       ``test_mode``
     - x = 110.0 to 229.9 um
   * - south
     -
     - 0
     -
     -

``VDD`` and ``VSS`` are pins on M7, 68 straps of each net, 0.544 um wide on
a 5 um pitch, each running from y = 1.07 to 210.88 um.

The block routes signals and supplies on every layer from M1 to M7, with the
power grid on M5, M6 and M7. The abstract states this as an obstruction on
each of M1 to M7 over the whole 340 x 212 um outline, with only the pins
left open. The SoC has no metal above M7, so no SoC wire may cross the
block. Chip routes go round it and reach the pins from the west, east and
north.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``core_clk``
     - 712 ps (1.404 GHz), 10 ns in scan shift
     - 52 x 27 MHz video reference
     - everything except the register slave
   * - ``axi_clk``
     - 1424 ps, 10 ns in scan shift
     - ``core_clk`` divided by 2 in the SoC
     - AXI4-Lite slave and registers

``axi_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned, and the constraints time the two as synchronous clocks. Paths
between them are ordinary single-cycle paths with no synchronizer, so the
SoC must deliver both clocks to the block's pins with their rising edges
aligned. Both clocks carry 21 ps of setup and 8 ps of hold uncertainty, and
the constraints derate cells and nets by 5% (10% on the SRAMs, which have a
typical view only).

The block's ``axi_clk`` tree is built to the insertion delay of the
``core_clk`` tree at the registers that cross between them. The SoC must
balance its own clock tree to the insertion delay below, which the Liberty
models also carry in their arcs from the clock pins.

.. list-table:: Clock insertion delay, run r27 (make clock-report on the extracted layout)
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - SS
     - ``core_clk``
     - 38,932
     - 342.6
     - 367.7
     - 411.5
     - 68.9
     - 24.2 (bound 35.6)
   * - SS
     - ``axi_clk``
     - 150
     - 347.4
     - 349.2
     - 350.2
     - 2.8
     - 1.0 (bound 71.2)
   * - FF
     - ``core_clk``
     - 38,932
     - 216.1
     - 234.5
     - 275.1
     - 59.0
     - 15.5 (bound 35.6)
   * - FF
     - ``axi_clk``
     - 150
     - 205.2
     - 206.9
     - 207.9
     - 2.7
     - 1.0 (bound 71.2)

The last column is the largest distance of a port register's clock arrival
from the mean, against sign-off's bound of 5% of the period. The 1,196
``core_clk`` and 72 ``axi_clk`` port registers are within it at both
corners. The ``core_clk`` register skew is over the block's own target of
30 ps at both corners. The SRAMs are clocked ahead of their input registers
on purpose and are left out of these figures.

Each SRAM's clock passes a clock gate in its wrapper that opens only in
cycles with a request, so the SRAM sees a rising edge only when it reads or
writes. The gate is clocked by a buffer hung on the ungated ``core_clk``
tree, and the SRAM's clock pin still leads the wrapper's input registers.
On the routed layout of run r27 the SRAM clock pins arrive on average
72.0 ps (SS) and 51.3 ps (FF) ahead of the mean register arrival in the
table.

Port budgets
------------

A budget is the part of the period that the SoC takes outside the block, set
as the input or output delay against the port's clock. The sample input, for
example, leaves the block 712 - 463 - 21 = 228 ps before derating. In the
block's sign-off the budgets count from the mean clock arrival at the port
registers, with a BUFx4 LVT driver on every input and 5 fF on every output.
The integration constraints count them from the ideal clock edge, which is
the same once the SoC's tree is balanced to the insertion delay above.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Input delay, max / min
     - Output delay, max / min
   * - sample input
     - ``smp_in_data``, ``smp_in_sof``, ``smp_in_frame``, ``smp_in_valid``;
       ``smp_in_ready``
     - ``core_clk``
     - west
     - 463 / 0 ps
     - 463 / 0 ps
   * - parameter input
     - ``prm_in_data``, ``prm_in_valid``; ``prm_in_ready``
     - ``core_clk``
     - west
     - 285 / 0 ps
     - 285 / 0 ps
   * - filtered output
     - ``flt_out_ready``; ``flt_out_data``, ``flt_out_layer``,
       ``flt_out_kind``, ``flt_out_mbx``, ``flt_out_mby``,
       ``flt_out_frame``, ``flt_out_valid``
     - ``core_clk``
     - east
     - 320 / 0 ps
     - 320 / 0 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - north
     - 712 / 0 ps
     - 712 / 0 ps
   * - core reset
     - ``core_rst_n``
     - ``core_clk``
     - north
     - 356 / 0 ps, and at most 712 ps from the ideal edge to the
       synchronizer, with no hold check
     -
   * - AXI reset
     - ``axi_rst_n``
     - ``axi_clk``
     - north
     - 712 / 0 ps, and at most 1424 ps from the ideal edge to the
       synchronizer, with no hold check
     -
   * - test
     - ``scan_en``, ``test_mode`` (both held at 0), ``scan_in``;
       ``scan_out``
     - ``core_clk``
     - north
     - 356 / 0 ps
     - 356 / 0 ps

In shift mode every port has 4.0 ns of input or output delay against its
clock at 10 ns.

The Liberty models give the same ports as arcs from the clock pins. At the
ports that ``make handoff-check`` samples, the worst of rise and fall is:

.. list-table:: Liberty models at the sampled ports, run r13 (layout of 5f2a98f)
   :header-rows: 1

   * - Port
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``smp_in_data[0]``
     - -117.8
     - 196.8
     - -111.8
     - 160.1
   * - ``smp_in_data[511]``
     - -115.3
     - 194.3
     - -108.8
     - 156.8
   * - ``smp_in_valid``
     - -105.6
     - 189.2
     - -106.8
     - 155.0
   * - ``prm_in_data[0]``
     - -81.3
     - 173.9
     - -96.2
     - 145.6
   * - ``prm_in_valid``
     - -87.3
     - 175.0
     - -96.5
     - 145.8
   * - ``flt_out_ready``
     - 23.3
     - 212.2
     - -28.3
     - 160.2
   * - ``s_axi_awaddr[2]``
     - -155.8
     - 244.3
     - -108.0
     - 158.0
   * - ``s_axi_wdata[0]``
     - -162.5
     - 249.6
     - -110.9
     - 160.3
   * - ``s_axi_arvalid``
     - -58.3
     - 243.1
     - -60.0
     - 156.3

.. list-table::
   :header-rows: 1

   * - Port
     - Clock to output SS, max / min (ps)
     - Clock to output FF, max / min (ps)
   * - ``smp_in_ready``
     - 450.2 / 393.7
     - 288.9 / 257.4
   * - ``prm_in_ready``
     - 570.7 / 431.3
     - 346.6 / 266.8
   * - ``flt_out_data[0]``
     - 440.0 / 413.7
     - 278.1 / 265.4
   * - ``flt_out_data[511]``
     - 425.4 / 401.6
     - 267.5 / 255.3
   * - ``flt_out_valid``
     - 572.1 / 467.7
     - 366.7 / 302.3
   * - ``s_axi_awready``
     - 569.8 / 441.7
     - 317.2 / 249.1
   * - ``s_axi_rdata[0]``
     - 463.3 / 441.8
     - 260.0 / 253.0
   * - ``s_axi_rvalid``
     - 556.0 / 427.9
     - 310.3 / 242.6

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low at the pins.
Each passes a two-flop synchronizer without asynchronous clear, and the
logic behind it resets synchronously, so its clock must run while the reset
is low. The lengths and effects below are those of the Burbot-DBF interface
note, Resets, and the Burbot-DBF specification, Clocks, resets and modes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (2.85 ns)
     - The frame in progress is abandoned. No transfer completes on the
       sample, parameter or filtered ports from the third rising edge after
       the pin falls up to the third after it rises. Both inputs then discard
       beats up to their next frame start and realign by frame number, so the
       decoder need not stop. The committed offsets are kept.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (5.70 ns)
     - The registers return to their defaults and a transaction in flight is
       dropped. No AXI handshake completes from the third ``axi_clk`` edge
       after the pin falls up to the third after it rises. Filtering goes on
       with the committed offsets.

At power-up both resets must be low together for at least 4 ``axi_clk``
cycles, because the committed offset set clears only while both are active.
A transfer may be offered in any cycle after a reset ends, and it completes
once the port's ready output is 1. A reset that meets a pending commit is
described in the Burbot-DBF interface note, Collisions.

Power
-----

The grid has followpins on M1 and M2 and straps on M5, M6 and M7. Straps
take at most 30% of the M6 and M7 tracks, and run r13 uses 25.4% of M6 and
26.9% of M7.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - followpins on every row, 0.018 um
   * - M5
     - 0.408 um every 2.7 um, 1.2 um over the SRAMs down to their M4 supply
       bars
   * - M6
     - 0.416 um, one pair of ``VDD`` and ``VSS`` every 4.17 um, a pair
       straddling each bump row
   * - M7
     - 0.544 um, one strap of each net every 5 um, the block's supply pins

We assume that the SoC feeds each rail from bumps on a 50 um grid that land
on the block's M7 straps. Sign-off places 28 ideal sources per rail, each on
the nearest M7 strap of its net, in four rows at y = 25, 75, 125 and 175 um
and seven columns 50 um apart (``VDD`` at x = 22.72 + 50k um, ``VSS`` at
x = 27.08 + 50k um).

Static IR drop was analyzed at the kit's typical corner (0.7 V), with the
activity of the bench's workload (seed 1, 44,692 ``core_clk`` cycles at
712 ps) on the synthesized netlist, mapped onto the routed layout. The SRAMs
enter it only through the kit's abstract view, which has a typical corner
alone, so the power and drop figures below are estimates.

.. list-table:: Static IR drop, run r13 (layout of 5f2a98f)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Average drop
     - Worst point
     - Limit
   * - ``VDD``
     - 9.84 mV (1.41%)
     - 6.15 mV
     - instance ``clkbuf_9_0__f_core_clk`` at (286.15, 101.79) um
     - 3%
   * - ``VSS``
     - 9.38 mV (1.34%)
     - 6.33 mV
     - instance ``clkbuf_9_0__f_core_clk`` at (286.15, 102.06) um
     - 3%

Both worst points lie at one ``core_clk`` tree buffer, midway between the
bump rows at y = 75 and 125 um. The supplies are ideal at the bumps, so the
SoC's own drop up to the bumps adds to these figures, and the chip's IR
budget must be shared out between the levels.

The specification assumes 1.5 mW per SRAM with all 36 active. Sign-off
counts each SRAM at the power of the kit's typical view for the workload
plus the 1.5 mW of the limits. The view charges an SRAM's clock pin for
every edge that reaches it, and the SRAM clock gates pass only the edges of
cycles with a request, so the drops above carry about 1.16 times the SRAM
power that the specification assumes.

.. list-table:: Power in the drop analysis, run r13 (layout of 5f2a98f)
   :header-rows: 1

   * - Part
     - Power
   * - standard cells
     - 59.6 mW
   * - 36 SRAMs, the kit's typical view
     - 8.6 mW (0.13 to 0.28 mW each)
   * - 36 SRAMs, the limits' 1.5 mW each
     - 54.0 mW
   * - total
     - 122.3 mW
   * - SRAMs as the specification assumes them
     - 54.0 mW (1.5 mW each)

Test
----

The block has full scan with 32 chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chain 0 holds the 150 ``axi_clk`` flops and chains 1 to 31
the 38,875 ``core_clk`` flops. The limit is 1,500 flops per chain. Chains
are stitched by location after placement and reordered by clock leaf after
the clock tree.

.. list-table:: Scan chain lengths in flops, run r13 (layout of 5f2a98f)
   :header-rows: 1

   * - Chain
     - Flops
     - Chain
     - Flops
     - Chain
     - Flops
     - Chain
     - Flops
   * - 0
     - 150
     - 8
     - 1,252
     - 16
     - 1,255
     - 24
     - 1,247
   * - 1
     - 1,248
     - 9
     - 1,254
     - 17
     - 1,254
     - 25
     - 1,248
   * - 2
     - 1,259
     - 10
     - 1,255
     - 18
     - 1,251
     - 26
     - 1,255
   * - 3
     - 1,262
     - 11
     - 1,246
     - 19
     - 1,258
     - 27
     - 1,251
   * - 4
     - 1,261
     - 12
     - 1,251
     - 20
     - 1,260
     - 28
     - 1,252
   * - 5
     - 1,249
     - 13
     - 1,258
     - 21
     - 1,255
     - 29
     - 1,256
   * - 6
     - 1,255
     - 14
     - 1,252
     - 22
     - 1,258
     - 30
     - 1,262
   * - 7
     - 1,256
     - 15
     - 1,252
     - 23
     - 1,251
     - 31
     - 1,252

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Port budgets
   * - functional
     - 0
     - 0
     - 712 ps and 1424 ps
     - as in Port budgets
   * - shift
     - 1
     - 1
     - both at 10 ns (100 MHz)
     - 4.0 ns on every port

``test_mode`` drives the test enable of every clock gate, so every gated
clock runs in test mode. It also bypasses both reset synchronizers, so the
reset pins act directly on their domains and the tester controls them as
ordinary inputs. In functional use ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

``scan_en`` must change only between shift and capture, never at speed. The
constraints have no capture mode (``scan_en`` 0 with ``test_mode`` 1), so no
capture timing is signed off.

96-channel part
---------------

The 96-channel part is the same RTL at 16 lanes per engine, elaborated with
the design define ``DBF_LANES=16``, and takes 24 cycles per macroblock pair.
At about 144,000 cells it is over the 110,000 cells that sign-off handles in
one level. It is therefore built as a top ``burbot_dbf_x16`` (module
``burbot_dbf``) with the two edge engines as hardened blocks inside it. The
SoC sees one block with the ports, clocks, modes, resets and port budgets of
the 24-channel part, on a larger outline. The part is not released.

The figures of this part come from two sign-off runs. Run r20 signed off
both engines at commit ef5e6f7, and run r21 signed off the top at commit
5a4b84b, whose layout is that of commits 629bddd and e9a4458. A figure from
any other run names it.

.. list-table:: Levels and sign-off
   :header-rows: 1

   * - Figure
     - top ``burbot_dbf_x16``
     - ``dbf_vedge`` (``u_vedge``)
     - ``dbf_hedge`` (``u_hedge``)
   * - run and commit
     - r21, 5a4b84b
     - r20, ef5e6f7
     - r20, ef5e6f7
   * - die
     - 362 x 226 um
     - 99.36 x 64.8 um
     - 99.36 x 64.8 um
   * - cells synthesized
     - 88,554
     - 31,934
     - 32,080
   * - signal layers
     - M2 to M7
     - M2 to M5, supply straps on M6
     - M2 to M5, supply straps on M6
   * - sign-off, both modes
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 27 checks passed
   * - setup / hold, worst
     - +0.33 ps at SS / +4.6 ps at FF (estimates: the SRAM has a typical
       view only)
     - +29.8 / +3.6 ps
     - +30.0 / +3.6 ps
   * - project's own checks
     - floorplan (utilization) and clock report fail, the rest pass
     - all pass
     - all pass

The die is a 1.6:1 rectangle with a core of 359.84 x 223.84 um, sized at
60% of the first synthesis of all three levels (Burbot-DBF specification,
96-channel part, Outline). The engines stand in orientation R0 at the two
ends of the middle band, between the south and north SRAM bands, the
vertical engine at the west end and the horizontal engine at the east end.
The window buffer lies between them.

Capacity
~~~~~~~~

.. list-table:: Throughput at 1.404 GHz
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - lanes per engine
     - 16
     - the bench's workload at 16 lanes on the RTL of commit 5243104
       (Burbot-DBF specification, 96-channel part, Throughput)
   * - cycles per macroblock pair, steady state
     - 24.00
     - ``FIGURE pair_cycles``, the same run
   * - cycles per macroblock pair over whole 60 x 5 frames with up to two
       regions per layer
     - 24.23
     - ``FIGURE frame_pair_cycles``, the same run
   * - cycles per macroblock pair over a 240 x 135 frame
     - 24.01
     - derived in the same section
   * - pairs per second at 24 cycles
     - 58.5 M
     - 1.404 GHz / 24
   * - pairs per second for 96 channels of 4K30
     - 93.3 M
     - 96 x 30 x 240 x 135 macroblocks

The part reaches 63% of the 96-channel rate and serves 60 channels of 4K30
in both layers, with 0.3% of the steady-state rate to spare. The
specification's goal of 12 cycles per pair is missed (Open items). The SoC
must not route more than 60 channels of 4K30, or the equivalent macroblock
rate, to the block.

Hand-off views
~~~~~~~~~~~~~~

``make x16-top-handoff`` builds the top's views into
``build/x16/top/handoff`` from the database of the top's ECO stage, with the
engines' GDS merged into the top's. ``make x16-vedge-handoff`` and ``make
x16-hedge-handoff`` build the engines' views into ``build/x16/vedge/handoff``
and ``build/x16/hedge/handoff``. Only the abstracts, the Liberty models and
the engines' insertion delays are kept in ``views/x16``. ``make
x16-top-views`` copies the top's abstract and models there under the part's
name. GDS, DEF, netlists and SPEF are rebuilt from the checkout, because
built netlists and GDS are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Engines
     - In ``views/x16``
   * - merged GDS
     - ``burbot_dbf.gds``, with both engines inside
     - ``dbf_vedge.gds``, ``dbf_hedge.gds``
     - no
   * - DEF
     - ``burbot_dbf.def``
     - ``dbf_vedge.def``, ``dbf_hedge.def``
     - no
   * - abstract
     - ``burbot_dbf_x16.lef``
     - ``dbf_vedge.lef``, ``dbf_hedge.lef``
     - yes
   * - Liberty, SS, TT and FF
     - ``burbot_dbf_x16_ss.lib``, ``burbot_dbf_x16_tt.lib``,
       ``burbot_dbf_x16_ff.lib``
     - ``dbf_vedge_ss.lib``, ``dbf_vedge_tt.lib``, ``dbf_vedge_ff.lib``
       and the same for ``dbf_hedge``
     - yes
   * - insertion delay
     -
     - ``vedge/insertion.txt``, ``hedge/insertion.txt``
     - yes
   * - netlist
     - ``burbot_dbf.v`` without supplies, ``burbot_dbf_pg.v`` with them
     - ``dbf_vedge.v``, ``dbf_hedge.v``
     - no
   * - SPEF
     - ``burbot_dbf_ss.spef``, and TT and FF files that copy the SS
       parasitics
     - ``dbf_vedge.spef``, ``dbf_hedge.spef``
     - no
   * - integration constraints
     - ``burbot_dbf.sdc``
     -
     - no

The top's netlist holds the engines as instances, and a flat netlist of
the part also needs the engines' netlists. Every Liberty model is written
in its own session from the constraints without driving cells, as for the
24-channel part. Each level's sign-off compares the committed abstract and
models with those that its build makes. ``make x16-handoff-check`` holds
the SS and FF models of every level to the layout's own port timing, as
``make handoff-check`` does for the 24-channel part. On the rebuilt layouts
of run r22 (the layouts of r20 and r21) the engines' 48 sampled arcs agree
within 0.45 ps and the top's 68 within 0.94 ps.

Pins, bumps and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has the ports and pin sides of the 24-channel part. The same pin
script places each interface on the edge that faces its partner, and keeps
the north pins within 120 um about the middle of that edge (x = 121 to
241 um on this die). Run r18 counted the same 1,371 signal ports on this
top. The extents of the pins along each edge are not recorded for this part.

.. list-table:: Signal pins by edge (the 24-channel part's count, run r13, for the same ports)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interfaces
   * - west
     - M4
     - 653
     - sample input 523, parameter input 130
   * - east
     - M4
     - 542
     - filtered output
   * - north
     - M5
     - 176
     - AXI4-Lite, ``scan_in``, ``scan_out``, both clocks, both resets,
       ``scan_en``, ``test_mode``
   * - south
     -
     - 0
     -

``VDD`` and ``VSS`` are pins on M7, straps 0.544 um wide with one of each
net every 5 um. The block uses every layer from M1 to M7 and nothing is
drawn above M7 (run r21, routing). The SoC has no metal above M7, and no
SoC wire may cross the block.

The outline assumes that the SoC lands bumps for each rail on the block's
M7 straps on a 50 um grid, with four more bumps of each net over the
engines. Sign-off places one ideal source per bump on the nearest M7 strap
of its net, 39 per rail.

.. list-table:: Bumps per rail (the sign-off sources of run r21)
   :header-rows: 1

   * - Bumps
     - x (um)
     - y (um)
     - Per rail
   * - grid, seven columns by five rows
     - 31 + 50i, i = 0 to 6
     - 13 + 50j, j = 0 to 4
     - 35
   * - over the vertical engine
     - 81 and 131
     - 138
     - 2
   * - over the horizontal engine
     - 231 and 281
     - 138
     - 2

``VDD`` lands 1.72 um and ``VSS`` 1.08 um east of each bump's x. The grid
leaves no core edge more than 12 um beyond a bump row. The four bumps over
the engines were added because most of the top's drop under each engine was
the engine's own current at its feed (Burbot-DBF design review, Review of
the 96-channel first pass, E7). On the placed estimate of run r19 they took
the ``VDD`` drop under the horizontal engine from 20.4 to 16.2 mV and under
the vertical engine from 25.4 to 23.3 mV.

Clocks
~~~~~~

The clocks, their uncertainty and derates, and the rule that ``axi_clk``
reaches the pins with its rising edges aligned to those of ``core_clk`` are
those of the 24-channel part (Clocks above). The SoC must balance its own
tree to the insertion delay below, which the Liberty models carry in their
arcs from the clock pins.

.. list-table:: Clock insertion delay of the top, run r21 (layout of 5a4b84b)
   :header-rows: 1

   * - Corner
     - Clock
     - Mean arrival at the registers (ps), sign-off
     - Skew (ps), the project's clock report
   * - SS
     - ``core_clk``
     - 379.4
     - 56.1
   * - FF
     - ``core_clk``
     - 248.7
     - 46.5

Sign-off measured 51.5 ps of ``core_clk`` skew and put the port registers
within 17.2 ps of the mean, against its bound of 35.6 ps (5% of the
period). The clock report misses the project's own 30 ps target (see Open
items). The record gives no minimum or maximum arrival and no ``axi_clk``
figures for this part.

Each engine's clock pin (``clk``) is taken off the top's tree and hung on a
tap that leads the window registers by the engine's insertion delay, so that
the engine's registers line up with the top's. The ECO stage resizes those
leads on the extracted layout. On the layout of run r21 they ended +0.7 and
-0.8 ps (horizontal engine) and +3.1 and +2.7 ps (vertical engine) off their
aims at SS and FF.

.. list-table:: Engine insertion delay from ``clk`` to the registers (the committed views, signed off in run r20)
   :header-rows: 1

   * - Engine
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps), run r20
   * - ``dbf_vedge``
     - SS
     - 2,497
     - 135.7
     - 138.9
     - 141.9
     - 6.2
   * - ``dbf_vedge``
     - FF
     - 2,497
     - 82.6
     - 85.5
     - 87.9
     - 6.2
   * - ``dbf_hedge``
     - SS
     - 2,497
     - 135.8
     - 140.1
     - 144.4
     - 8.3
   * - ``dbf_hedge``
     - FF
     - 2,497
     - 84.0
     - 88.0
     - 91.5
     - 7.5

Port budgets
~~~~~~~~~~~~

The top uses the constraints and port budgets of the 24-channel part (Port
budgets above), counted from the mean clock arrival at the port registers,
with a BUFx4 LVT driver on every input and 5 fF on every output. Sign-off's
slack check passed all 36 of its items in both modes. Its record gives the
worst slack over all endpoints, and no slack per interface.

.. list-table:: Timing at sign-off, run r21 (layout of 5a4b84b)
   :header-rows: 1

   * - Check
     - Result
   * - setup, functional mode, SS
     - +0.33 ps (estimate: the SRAM has a typical view only)
   * - setup, functional mode, TT and FF
     - +73.8 ps and +105.3 ps (estimates, as above)
   * - setup, shift mode
     - +1.53 ns (estimate, as above)
   * - hold at SS, TT and FF
     - +25.3 ps, +15.7 ps and +4.6 ps (estimates, as above)
   * - port registers from the mean clock arrival
     - 17.2 ps (bound 35.6 ps)
   * - slack of each interface
     - not recorded
   * - flat across the levels, setup at SS
     - +1.72 ps, ``smp_in_data[409]`` to its capture register
   * - flat across the levels, hold at FF
     - +4.60 ps, a scan link in the output port

The flat run (``make x16-flat-timing``) times the three signed-off netlists
with their parasitics as one design. Its worst setup path starts at the
sample input, which therefore has 1.72 ps to spare at SS in that run. The
record gives no figure for the other interfaces.

Power
~~~~~

.. list-table:: Power grid of the top
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - followpins on every row, 0.018 um
   * - M5
     - 0.408 um every 2.7 um, 1.2 um over the SRAMs down to their M4 supply
       bars
   * - M6
     - 0.416 um, one pair of ``VDD`` and ``VSS`` every 4.17 um, a pair
       across each row of the bump grid, also over the engines between
       their own M6 supply straps
   * - M7
     - 0.544 um, one strap of each net every 5 um, the block's supply pins,
       connected down to the engines' M6 supply pins

Each engine's supply pins are 15 M6 straps of each net, 0.416 um wide
across the engine's core on a 4.17 um pitch. The top's straps take 25.24%
of the M6 tracks and 26.80% of M7 against the limit of 30% (run r21). The
engines take 24.67% of their M6 tracks and none of M7 (run r20).

Static IR drop was analyzed by sign-off at the kit's typical corner (0.7 V),
with ideal sources at the bumps above. The SRAMs enter it through the kit's
abstract view, which has a typical corner alone, plus the limits' 1.5 mW
each, and the power and drop figures below are therefore estimates. The
engines' drop comes from their own sign-off runs. The part's drop per rail
is the top's drop inside an engine's outline plus that engine's own worst
drop, against 3% (Burbot-DBF specification, 96-channel part, Power and
scan).

.. list-table:: Static IR drop, runs r21 (top) and r20 (engines), estimates
   :header-rows: 1

   * - Where
     - Rail
     - Top
     - Engine
     - Sum
     - Limit
   * - top, worst
     - ``VDD``
     - 18.3 mV (2.61%)
     -
     -
     - 3%
   * - top, worst
     - ``VSS``
     - 2.53%
     -
     -
     - 3%
   * - ``u_vedge``
     - ``VDD``
     - 15.58 mV
     - 2.31 mV
     - 17.89 mV (2.56%)
     - 21.00 mV
   * - ``u_vedge``
     - ``VSS``
     - 16.08 mV
     - 2.08 mV
     - 18.16 mV (2.59%)
     - 21.00 mV
   * - ``u_hedge``
     - ``VDD``
     - 18.29 mV
     - 2.63 mV
     - 20.92 mV (2.99%)
     - 21.00 mV
   * - ``u_hedge``
     - ``VSS``
     - 17.71 mV
     - 2.25 mV
     - 19.96 mV (2.85%)
     - 21.00 mV

The sums are the lines of ``make x16-summed-drop`` in run r21, which passes
with 0.08 mV left on the horizontal engine's ``VDD``. The record gives no
worst point for the top. The supplies are ideal at the bumps, and the SoC's
own drop up to the bumps adds to these figures. At the horizontal engine the
part leaves almost none of the 3% for it, which the chip's IR budget must
take into account.

Power was measured in functional mode at TT, the top on the bench's
workload and each engine on its own bench's workload. Shift-mode power is
not recorded.

.. list-table:: Power in functional mode at TT, estimates
   :header-rows: 1

   * - Part
     - Power
     - Source
   * - top, standard cells
     - 83.11 mW
     - run r21, 219.99 mW less the 136.88 mW of the macros
   * - 36 SRAMs
     - 72.98 mW, of which 54.0 mW is the limits' 1.5 mW each
     - run r21, the macros less the two engines
   * - ``u_vedge``
     - 31.99 mW
     - run r20
   * - ``u_hedge``
     - 31.91 mW
     - run r20
   * - total
     - 219.99 mW
     - run r21

Test
~~~~

The part keeps the 32 scan chains on the same ports, each from
``scan_in[k]`` to ``scan_out[k]``, with at most 1,500 flops per chain. Each
engine has four chains, one per group of four lanes, whose inputs the RTL
takes from ``scan_in[3:0]`` (vertical engine) and ``scan_in[7:4]``
(horizontal engine). Top chains 0 to 7 therefore start inside an engine and
continue through top flops from the engine's ``scan_out`` pin. Chain 8
holds the ``axi_clk`` flops, and the other chains share the rest of the
top's ``core_clk`` flops. The scan shift simulation passes through the
chains at every level (runs r20 and r21). The records of those runs give no
chain lengths, and the longest chain of the signed-off layout is not
recorded.

The modes, the use of ``scan_en`` and ``test_mode`` and the absence of a
signed-off capture mode are those of the 24-channel part (Test above). The
engines have their own ``scan_en`` and ``test_mode`` pins, driven from the
top's.

Engine boundary
~~~~~~~~~~~~~~~

The engines sit inside the block, and their budgets bind the levels
rather than the SoC. Each engine's inputs go straight into its read
registers and its results leave its result registers. The budgets count
from the mean clock arrival at the engine's registers, with a BUFx4 LVT
driver on every input and 5 fF on every output. They stand in the
Burbot-DBF specification (96-channel part, Engine boundary) and were
derived in the record "Engine boundary budgets from the Release 1.1 layout"
(Proposal). In shift mode every engine port has 4 ns with a minimum of 0.

.. list-table:: Engine budgets in functional mode
   :header-rows: 1

   * - Pins
     - Kind
     - Max (ps)
     - Min (ps)
     - Left inside the engine at SS
     - Flat across the levels, run r21
   * - ``edge_p``, ``edge_q``
     - input delay
     - 300
     - 10
     - 391 ps less setup
     - not recorded by pin class
   * - edge record (``edge_valid``, and one copy for each group of four
       lanes of ``edge_chroma``, ``edge_pass``, ``edge_bs``, ``edge_tc0``,
       ``edge_alpha``, ``edge_beta``)
     - input delay
     - 225
     - 10
     - 466 ps less setup
     - missed, ``edge_valid`` arrives at 528.9 ps (vertical) and 421.7 ps
       (horizontal)
   * - ``result_p``, ``result_q``
     - output delay
     - 400
     - 0
     - 291 ps from the clock to the pin
     - met by the vertical engine, missed by the horizontal one at
       ``result_q[85]`` (298.2 ps)
   * - ``rst``
     - input delay
     - 356
     - 0
     -
     - not recorded by pin class
   * - ``scan_en``, ``test_mode``, ``scan_in``, and ``scan_out``
     - input and output delay
     - 356
     - 0
     -
     - not recorded by pin class

Each engine met all of these budgets in its own sign-off (run r20). ``rst``
comes from a register of the top behind its synchronizer and is timed as
data in every mode.

.. list-table:: Engine signal pins by edge (the committed abstracts, signed off in run r20)
   :header-rows: 1

   * - Edge
     - Layer
     - Contents
     - Pins
     - Least pitch (um)
   * - west
     - M4
     - samples Q of lanes 15 to 0, each group's record copy after its
       lanes, clock, reset, test and scan pins in the middle
     - 717
     - 0.048
   * - east
     - M4
     - results P of lanes 15 to 0
     - 512
     - 0.096
   * - north
     - M5
     - samples P and results Q of lanes 0 to 7
     - 512
     - 0.096
   * - south
     - M5
     - samples P and results Q of lanes 8 to 15
     - 512
     - 0.096

Fixed for integration
~~~~~~~~~~~~~~~~~~~~~

The layout and its sign-off rest on the following. A change to any of them
needs the levels that it touches laid out and signed off again.

* The outline of 362 x 226 um, fixed at the part's RTL freeze, with the
  engines at the ends of the middle band in orientation R0.
* The pin sides and layers, and the bump plan with its 39 bumps per rail.
  The drop figures hold only with the bumps at the places given.
* The engines' views in ``views/x16`` and their insertion delays. The top's
  tree leads each engine's clock pin by that delay, and a new engine view
  needs the top's tree, ECO stage and sign-off again.
* The seven-metal stack, with nothing above M7.
* The clock structure. ``core_clk`` and ``axi_clk`` reach the pins with
  their rising edges aligned, the SoC's tree is balanced to the insertion
  delay above, and the engines' clock leads inside the top stay as built.
* The port budgets of the 24-channel part.

Open items
~~~~~~~~~~

Each of the following stands with its figure in the project's list of open
sign-off items.

* The top's timing in H.264's edge order. The current top is the layout of
  record r25 (RTL of ccf0724, whose 16-lane netlist the later RTL of
  3806acb gives byte for byte), rebuilt from an empty build folder in run
  r28 with its views byte for byte the committed ones. Its sign-off (run
  r28) ends SIGNOFF OPEN with 26 checks passed, so the part is not signed
  off; what fails, each item listed: setup -95.7 ps at SS over 942 endpoints (the
  read select to the horizontal engine worst), the reset to
  ``flt_out_valid`` -52.2 ps, 21 pins over the slew limit at SS and 2 at TT
  and FF, port skew at one register at SS and TT, and clock slew at 4 pins
  at TT; every other check passes, levels included. In the flow that
  layout's routed top reads setup -137.9 ps and hold -21.9 ps, and the ECO
  stage ends at -108.1 ps and +0.69 ps. Trials that copied the register
  clock gates by place (run r27) or moved them to their registers (run
  r28) before the clock tree routed at -121.8 and -124.5 ps, but their ECO
  stages ended at -384.6 and -217.0 ps; the flow uses neither. The tables
  of this part above give the layouts of runs r20 and r21, in picture
  order, the last that signed off.
* Flat timing across the levels. The whole design meets setup and hold flat,
  but engine budgets are missed at SS. Counted pin by pin (run r22), 89
  inputs of the vertical engine and 553 inputs and 11 results of the
  horizontal engine are over budget: samples by up to 175 ps, ``edge_valid``
  by 316 ps, ``scan_in`` by 129 ps, the record by 46 ps and the results by
  11 ps. A trial with later budgets for ``edge_valid`` and ``scan_in`` and
  a top layout held to the budgets took this to 21 pins and 15.3 ps, with
  both engines signed off, but the top's sign-off read setup 2.0 ps short at
  47 sample-input ports, so it is not the delivered layout (run r22).
* The top's clock skew by the project's clock report, 136.3 ps at SS and
  123.9 ps at FF on the layout of run r25, against its own 30 ps (56.1 and
  46.5 ps in run r21, after three attempts). In the trial that copied the
  clock gates by place (not used by the flow), the routed and extracted
  top of run r27 clocks its registers
  at 343.9 ps on average and at 391.1 ps at the latest at SS, against
  404.0 and 504.4 ps on r25's routed top (both before the ECO stage); the
  project's clock report was not run on it. Sign-off's window
  at the port registers is met on r25's layout.
* The top's starting utilization, 68.4% of the core less the engines
  against 60 +- 5% (runs r23 and r25; 67.0% in r21). The outline is fixed
  and the engines take their footprint at 60%, and the utilization moves
  only with the top's cell area.
* Throughput. At 16 lanes a whole edge is one issue, and a macroblock's
  four vertical edges and four corner segments are a chain of eight
  dependent issues three cycles apart, so a pair takes 24 cycles against
  the specification's 12, and the part serves 60 channels of 4K30, not 96
  (Capacity).
