r01 First synthesis and the choice of LANES
===========================================

The first complete RTL was synthesized at the slow corner at 712 ps, flat,
with registers kept by name and polarity.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - 16
     - 141,566
     - 47,471
     - 48,210
   * - 4
     - 104,654
     - 45,678
     - 44,004

By unit at 16 lanes the registers were: working buffer 24,305, output port
5,954, above-row store 5,745, strength unit 2,562, each engine 2,095, ROI
store 2,062, input ports 1,961. About 29,000 inverters sat behind the
QN-only flops, since polarity is kept for the equivalence checks.

A lane of ``dbf_filter`` costs 900 cells at a relaxed clock and about 1,500
at 712 ps, against the 370 that the plan assumed, so the two engines alone
took about 58,000 cells at 16 lanes. Between 16 and 4 lanes the difference
is 37,000 cells, about 1,530 per lane and engine.

Decision: LANES = 4, the value within 4 to 16 that comes nearest the 80,000
cells of the requirements. A macroblock pair then takes 48 cycles, so the
block serves 24 channels of 4K30 in both layers instead of 96. The windows
do not shrink with LANES, so the flop count was cut separately (r03).
