r03 Smaller windows and store staging
=====================================

Two cuts that keep every port behaviour:

* The collector and the horizontal row buffer of each stream became one
  buffer of 4x4 tiles that alternates between column and row placement,
  which removes the copy stage: 6,144 flops fewer in the working buffer.
* The above-row store's write staging became the SRAM wrapper's own write
  data register: 1,792 flops fewer.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Utilization
   * - r02
     - 104,622
     - 45,957
     - -228
     - -42.1
     - 69.9%
   * - r03
     - 91,195
     - 38,371
     - -178
     - -37.5
     - 65.7%

The input skid (two entries behind the pin register is the minimum for full
rate with a registered ready) and the 8-beat output queue (the bound for
three transfers in flight) were left as they are.
