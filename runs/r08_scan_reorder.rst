r08 Scan reorder by clock leaf, second whole sign-off
=====================================================

A step after the clock tree reordered each chain so that neighbours share a
clock leaf, because 31,718 of 39,025 links changed leaf and each such link
needed hold delay. The run with it (commit bd38a09, with the denser grid)
had 4,060 hold buffers after the tree and 1,045 at global route, against
24,584 and 10,900 before, and 127,247 instances at global route.

The second whole sign-off ran on that layout with ``--record``:

::

    PASS  slack        36 of 36 items passed      setup +12.9 ps, hold +7.0 ps
    PASS  structure crossings exceptions clocks constrained sdc drc lvs routing ...
    FAIL  equiv        17 of 39025 registers' next states differ from the synthesised
                       netlist: u_out_port.g_entry[0].value[522] ...
    FAIL  gatesim      9 of 18 items passed: final/test=workload,seed=1 ... beat out of order
    FAIL  rtl          14 of 39684 registers' next states differ from the RTL
    FAIL  electrical   slew/func/SS: 17 pins over; worst ...u_wdata_gate.u_icg/SE 0.5341 ns
    ERROR power, ir    (the workload run on the final netlist failed)

The placed netlist of the same run was proved equal to the RTL and the
netlist after the tree was not, so the reorder changed the function. It was
taken out (commit after bd38a09); hold repair goes back to about 35,000
buffers, which the first whole sign-off handled. The cause inside the
reorder was not found. The ``test_mode`` net, repaired at placement, had
drifted over the slew limit again after later moves, so it is now also
repaired after the tree.

The run wrote ``runs/signoff.csv`` from this layout; it is written again by
the next whole run.
