r02 First placement
===================

LANES 4, die 340 x 212 um, ideal clocks, scan flops swapped and stitched.

::

    detailed place report_wns   wns max -228.21
    detailed place report_tns   tns max -42080.34
    [INFO DPL-0009] Utilization: 69.9%

Failing classes, worst first: vertical lane decisions -228 ps (read select
plus threshold compares), horizontal lanes -181, output queue entries -179,
vertical filter results -157, above-row store -145, AXI ready and valid
ports -142, strength unit -108.

The AXI port paths started at ``axi_rst_n``: synthesis had merged the reset
synchronizer's test bypass into an OA222 with a consensus term, so the
timer kept an arc from the pin to the ports although ``test_mode`` was 0.
The bypass terms became kept nets of their own (commit 5d8f3ea), and the
path left the report.

Utilization at 69.9% showed that the flop count had to come down before the
outline is frozen.
