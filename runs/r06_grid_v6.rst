r06 Power grid without duplicate V6 rows
========================================

The r04 netlist was routed again with the SRAM grid's M6-M7 connect removed
(commit 29d5283). The core grid already places a full 5 x 7 array at every
M6/M7 crossing, including those over the macros, so every crossing stays
connected (4,914 arrays before and after).

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - V6 cut spacing
     - Antenna
   * - r04
     - 23,576
     - 23,576
     - 0
   * - r06
     - 0
     - 0
     - 0

The same run had 11,877 hold buffers at global route with the stock tree,
setup WNS -44 ps and hold WNS +5 ps there. Sign-off's own routing check was
not run on it.
