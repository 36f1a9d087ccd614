r04 First route
===============

The first run through detailed routing, on the r03 netlist with the stock
clock tree.

::

    cts__clock__skew__setup 184.2   cts__clock__skew__hold 115.5
    cts__design__instance__count__hold_buffer 23885
    globalroute__design__instance__count__hold_buffer 8381
    globalroute__timing__setup__ws -74.94   globalroute__timing__hold__ws 9.20
    [WARNING DRT-9910] 23576 violations are left after 6 rounds
    Violations left: 23576 Cut Spacing on V6.

Diagnosis:

* All router violations were V6 cut spacing on the power grid. The SRAM
  grid's own M6-M7 connect fitted single rows of cuts into the 36 nm edges
  of the M6 straps, 2 nm from the core grid's arrays: 3,368 rows of 7 cuts.
  The connect was removed (r06).
* 32,000 hold buffers came from a tree that clocked the SRAMs and the clock
  gates far earlier than the flops, and from scan links. The clock tree
  step was rebuilt with a skew bound, SRAM taps and an axi_clk balance
  (commit 4b24a3e): at CTS, flop skew 17 ps and 5,391 hold buffers.
  The "setup skew" of 184 ps is the clock-gating check: gates are reached
  about 150 ps before their flops, which is still open.
