r11 Closure of the sign-off misses
==================================

The layout of f7192b0 (r09) failed sign-off on ``electrical``, ``slack`` and
``ir``, and the project's clock report missed its 30 ps skew target. We took
each class to its cause on trial layouts of the working tree between
commits f67a74a and a0d19a7, all at 8 threads, and kept the fixes in
a0d19a7. The flow from placement to the ECO stage takes about 4 minutes
on 8 cores, so every fix below was judged on a routed and extracted layout.
The whole sign-off of the closed layout is in the last section.

Hold and the scan reorder
-------------------------

The reorder by clock leaf broke the function in r08 because each chain's
scan_out link was cut at the input of the first repeater after the last
flop. Three of those repeaters also drove functional loads, so their input
moved to another flop. A harness on the placed design ran the clock tree,
recorded the driver of every input pin except SI, ran the reorder and
compared: the three repeaters (``rebuffer4331``, ``rebuffer4522``,
``rebuffer13772``) were the only functional pins that changed. The cut now
sits below the last repeater that drives anything else. With the fix the
routed netlist is proved equal to the RTL (``make equivalence``, exit 0)
and the scan-shift run passes on all 32 chains.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock leaf changes along the chains
     - Hold buffers after the tree
     - Instances before fill
   * - r09 (no reorder)
     - 31,718
     - about 24,600
     - 151,839
   * - a0d19a7
     - 2,179 (31,874 before the reorder)
     - 4,439, and 848 after global route
     - 128,156

The ECO stage then found hold misses that sign-off sees and the flow did not.
It read the constraints before the parasitics, so the port budgets counted
from a mean clock arrival without wires. On one trial layout it reported
hold +2.35 ps while sign-off found -2.16 ps at ``smp_in_data[386]`` (FF).
Read after the parasitics, the same database showed -7.39 ps on 106
endpoints, which one ECO round repaired to +2.50 ps.

test_mode slew
--------------

``test_mode`` is held constant in every mode, so repair never buffers it. In
the r09 database its net had a tree left from the placement repair, with
nets of 100 to 170 um behind 2x and 3x buffers, and those drove the 0.554 ns
slew. ``flow/test_mode_tree.tcl`` now builds the tree after the clock tree
by location: clusters of at most 10 test enables within 40 um, groups of at
most 4 within 80 um above them, a root buffer at the port, and repeaters
wherever a driver is more than 50 um from a load. On a0d19a7 it places 156
buffers on 6 levels and 20 repeaters for 229 test enables, and sign-off's
electrical check passes at every corner in both modes.

IR drop
-------

With 0.6 um M5 straps over the SRAMs, the SRAMs were the worst points of
both rails (VSS 21.1 mV at ``u_above.g_chroma_enh[1]``, VDD 19.9 mV). We ran
sign-off's own drop script on the r09 layout with the grid rebuilt in four
ways. The SRAMs' supply pins are M4 bars 0.096 um high, so each crossing
with an M5 strap holds one row of cuts, and widening the M5 straps over
the macros was the only change that helped both rails.

.. list-table::
   :header-rows: 1

   * - Grid on the r09 layout
     - VDD drop
     - VSS drop
   * - as built (M5 over SRAMs 0.6 um)
     - 2.85%
     - 3.01%
   * - M6 pairs at 50/13 um instead of 50/12 um
     - 2.76%
     - 3.17%
   * - M5 over SRAMs 1.2 um
     - 2.46%
     - 2.55%

The M6 and M7 shares are unchanged (25.43% and 26.94%). Sign-off's ``ir`` on
the first routed layout with the new grid read 2.49% on VDD (17.4 mV) and
2.58% on VSS (18.1 mV), both at cells near the north edge, about 35 um past
the last bump row. VSS stays a little worse than VDD on this layout too; we
did not find the cause, and the drop maps show it spread over the whole
die rather than at one structure.

Clock skew
----------

The tree step balances core_clk to 17 ps, and r09 read 43.5 ps once
extracted. Measured step by step in a harness, the SRAM clock taps alone
took the estimated skew from 17 to 64 ps. Each tap buffer sat at its SRAM,
so up to 90 um of wire hung on a net in the middle of the tree and delayed
every register below it. A small buffer now sits beside each tap and
drives that wire. The tap search also walks through the tree's clock
inverters, which the router's tree now uses (without that, every SRAM was
hung on the clock root and core_clk reached its registers 200 ps later).

.. list-table::
   :header-rows: 1

   * - Step (core_clk, slow corner)
     - Estimated spread (ps)
     - Extracted skew (ps)
   * - after the tree
     - 17.2
     - n/a
   * - after the SRAM taps, r09 taps
     - 64.5
     - 43.5 (r09)
   * - after the SRAM taps, tap buffers
     - 19.5
     - 44.7
   * - with clock wires at double width and spacing (a0d19a7)
     - 28.7
     - 41.8 (37.6 at FF)
   * - trim of early and late leaf groups in the ECO stage
     - n/a
     - 53.2, not kept
   * - tree balanced on estimates from the extraction rules
     - 21.2
     - 59.2, not kept
   * - the router's own clock-tree repair on the routed design
     - n/a
     - round undone by the tool, not kept

Per leaf group, extraction adds between 4 and 32 ps to the estimate, with a
correlation of 0.76 between the two, so the spread that the router adds is
not a fixed offset that the tree step could plan for. The clock report stays
in ``signoff/pending`` at 41.8 ps (SS) and 37.6 ps (FF). Sign-off's own
window at the port registers is met (17.9 ps from the mean against 35.6 ps).

ECO stage and setup
-------------------

``make final`` now ends with the ECO stage, and sign-off, the own checks and
the hand-off read its database (``7_eco``). On a0d19a7 the flow's final
report read setup +9.7 ps and hold +0.3 ps, below the ECO's 3 ps hold
margin, so one round ran: 2,051 nets touched, no router violations, setup
+9.3 ps and hold +8.4 ps after it. Sign-off read setup +8.6 ps in r09; the
changes here moved the clock arrivals, the SRAM leads (now 13 to 61 ps
against the planned 45 ps at the fast corner, from the tree step's
estimate) and the hold buffers on the scan links together, and we did not
separate their effects on setup.

Not kept and not run
--------------------

* M7 at a 4.6 um pitch and M6 at 0.46 um width were tried in the drop
  script and stopped on a script fault and a grid error; they were not
  needed.
* The estimated spread after the tree grows from 19.5 to 28.7 ps through
  hold repair and legalization; we did not trace which steps add it.
