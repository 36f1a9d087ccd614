r05 Layout estimate without tree latency, timing fixes in the RTL
=================================================================

Synthesis named ``u_core_rst_sync/stage2 -> smp_in_ready`` as its latest
path, missed by 167 ps in its layout estimate, and relaxed the whole clock
around it, so the filter's sums came out as ripple chains. That estimate
adds the clock tree's insertion delay to port paths, but the constraints
count port budgets from the mean clock arrival at the port registers once
the tree is built, so the insertion cancels there. With the tree latency
taken out of the estimate (commit 5d2ecd0) the estimated miss fell to 43 ps.

The same run carries the RTL timing fixes of commit 6c43d71: per-lane
one-hot read selects, threshold compares as signs of three-input sums, the
filter's final choice in the write stage, registered offset sums in the
strength unit, and a separate reset copy for the port gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimated miss
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - r03
     - 123 ps
     - -178
     - -37.5
   * - r05
     - 43 ps
     - -68
     - -0.63

Remaining at placement: vertical lane decisions -68 ps (a select copy
still drives 32 mux bits through 130 ps of buffers), ``flt_out_valid``
-34 ps and ``smp_in_ready`` -14 ps (one reset flop serves both die edges),
above-row store -31 ps. Allowing SLVT in placement repair did not change
the figure (-75 ps in a repeat), so these are left to the RTL and the
floorplan.
