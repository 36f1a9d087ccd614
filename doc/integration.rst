Burbot-DBF integration notes
============================

Burbot-DBF is delivered as one hardened block, ``burbot_dbf``, of 340 x 212
um on the seven-metal ASAP7 stack (M1 to M7), with 36 SRAM macros inside.
These notes give what the SoC must provide around it and what it gets. Port
behaviour is in the Burbot-DBF interface note.

Every measured figure below comes from run r13, the clean ``make signoff``
of commit 2929feb, unless a row names another run. It built the layout from
the RTL and flow of commit 5f2a98f, and the sign-off command passed it. The abstract and
Liberty models in ``views/`` are identical to the ones that it built. Of
the project's own checks in the same run, only the clock report failed, on
the ``core_clk`` skew (see Clocks).

Capacity
--------

The edge engines have 4 lanes each (``LANES`` is 4, see the Burbot-DBF
specification, Throughput), not the 16 that sized ``core_clk``. A macroblock
pair takes 48 cycles, so one block serves 24 channels of 4K30 in both
layers, not 96.

.. list-table:: Throughput at 1.404 GHz
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - lanes per engine
     - 4
     - ``FIGURE lanes``, the bench's workload on the synthesized netlist,
       run for sign-off's activity in run r13
   * - cycles per macroblock pair, steady state
     - 48.00
     - ``FIGURE pair_cycles``, the same run
   * - cycles per macroblock pair over whole frames
     - 49.55
     - ``FIGURE frame_pair_cycles``, the same run
   * - pairs per second at 48 cycles
     - 29.3 M
     - 1.404 GHz / 48
   * - pairs per second for 24 channels of 4K30
     - 23.3 M
     - 24 x 30 x 240 x 135 macroblocks

The 24-channel rate leaves 20% of the steady-state rate for frame starts and
stalls. The SoC must not route more than 24 channels of 4K30, or the
equivalent macroblock rate, to the block.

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
which are the SoC's own (run r13 left out 616 ``set_load`` and 4
``set_timing_derate`` lines).

``make handoff-check`` times the layout itself at 17 ports (9 inputs and 8
outputs spread over the four interfaces), with 5 fF on each output, and
compares every setup, hold and clock-to-output arc with the Liberty model.
The tolerance is 2 ps, which covers reading the model's load tables between
their points.

.. list-table:: Liberty models against the layout, run r13 (layout of 5f2a98f)
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest difference
     - Where
     - Result
   * - SS
     - 68
     - 0.76 ps
     - ``prm_in_ready``, late clock to output, rise
     - pass
   * - FF
     - 68
     - 0.39 ps
     - ``flt_out_valid``, late clock to output, fall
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

.. list-table:: Clock insertion delay, run r13 (layout of 5f2a98f)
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
     - 38,875
     - 293.3
     - 317.0
     - 348.3
     - 55.0
     - 19.7 (bound 35.6)
   * - SS
     - ``axi_clk``
     - 150
     - 324.0
     - 324.8
     - 325.4
     - 1.4
     - 0.8 (bound 71.2)
   * - FF
     - ``core_clk``
     - 38,875
     - 197.2
     - 212.4
     - 239.9
     - 42.7
     - 11.4 (bound 35.6)
   * - FF
     - ``axi_clk``
     - 150
     - 192.1
     - 192.9
     - 193.5
     - 1.4
     - 0.8 (bound 71.2)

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
The clock tree step of run r13 placed the leads between 34.3 and 50.6 ps at
FF (on estimated wires). On the routed layout the SRAM clock pins arrive on
average 62.2 ps (SS) and 47.7 ps (FF) ahead of the mean register arrival in
the table.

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

Open question: edge order
-------------------------

The block filters all vertical edges of a picture before any horizontal edge,
as HEVC does, because H.264's per-macroblock order cannot reach one
macroblock pair per 12 cycles with the fixed three-cycle loop between
dependent edges. The two orders give different samples near macroblock
corners. The filter is in the decoding loop, so a stream whose encoder used
H.264's order drifts until its next IDR picture. Whether SVAC streams are
encoded for picture order is open with the owner of the requirements (the
Burbot-DBF design review, First review, R1).
