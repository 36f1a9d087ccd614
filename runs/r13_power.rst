r13 Release 1.1: power on the workload
=======================================

Release 1.0 took 255.1 mW on the bench's workload at TT (run r12). The power
breakdown of that run (``runs/power_r12.rst``, made by
``scripts/power_breakdown.py`` from sign-off's per-instance power and its
activity) put 136.0 mW in the clock pins of the 36 SRAMs. The kit's view
charges 1.345 pJ for every clock transition, enabled or not, and every
macro was clocked in every cycle, while the above-row macros are enabled in
3.6% of cycles and the ROI macros in 0.03%. Another 54 mW is the 1.5 mW per
SRAM that the specification's limits add, which no design change moves.

Changes
-------

* Each SRAM wrapper gates the macro's clock on its chip-enable register
  (commit 29d3097). The enable is the register that also drives ``ce_in``,
  launched on the edge before the one it passes (specification, Memories).
* The wrapper's address, write-enable and direct write-data registers load
  through a second gate on the request (same commit). This moved 836
  registers off the free-running clock.
* The flow takes the clock pin of the SRAM's gate, not the macro's, off the
  clock before the tree, resizes the gate to ICGx5p33DC to drive the macro
  pin, and clocks it by one buffer beside a tap up to 150 um away (commit
  5f2a98f).
* The tree builder is held to the SLVT buffer library, and its aim at the
  register clock pins is lowered with ``-max_sink_slew 40`` (same commit).

Trial layouts
-------------

All layouts ran at 8 threads from the floorplan through the ECO stage.

T1, the macro gate alone, stock tree settings. The tree builder picked RVT
buffers on its own (SLVT in 1.0), and the tree came out with 11 levels and
443.8 to 457.3 ps of insertion at the slow corner, against 268.0 to 289.1
ps. The input-port registers were then clocked 37 ps after the mean
arrival that the port budgets count from, and the routed layout missed hold
by 22.1 ps on 534 endpoints at FF. The ECO stage repaired it down to 101
endpoints at -5.77 ps, the worst of them on sample inputs. Not signed off.

T2, tree held to SLVT. Insertion 285.8 to 304.7 ps. A partial sign-off run
passed ``slack`` (setup +15.7 ps, hold +5.2 ps) and ``electrical``, and gave
123.56 mW (``runs/power_r13_t2.rst``), but ``clocks`` failed::

    fail slew/func/TT: 63.109 ps (at most 60), u_wbuf.g_buffer[0].g_plane[0].g_x[2].g_y[1].g_tile.held[70]$_DFF_P_/CLK; 7 of 39025 pins over

The tree step had aimed at 37.5 ps at the slow corner on that leaf (a
BUFx16f driving 17 pins over 124 um of wire). The review of the change also
found that the gate's own delay (ICGx2, about 40 ps at FF into the macro
pin) left eight north-band SRAMs trailing their input registers by up to
25 ps, and hold repair added 5,970 buffers after the tree.

T3 is commit 5f2a98f with the request gate, the gate resize, the single tap
buffer and the lower slew aim. Its leads are 34.3 to 50.6 ps at FF against
the aim of 45 ps, the leaf aim is 30.1 ps, and the largest clock slew at TT
is 26.6 ps. It is the released layout, and its routed DEF is identical in
the main build and in the clean runs.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 2929feb
(the RTL and flow of 5f2a98f) with an empty build folder::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS burbot_dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are in ``runs/signoff.csv``. A first clean run of 77fc540 failed
only ``lock``, because the project's copy of the limits did not yet carry
the power goal. The own checks ``scan-shift``, ``xcheck``, ``slvt-share``,
``check-floorplan``, ``grid-share`` and ``handoff-check`` passed, and
``clock-report`` failed as listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1 (r13)
   * - power on the workload at TT
     - 255.1 mW
     - 122.3 mW (limit 135 mW)
   * - SRAM clock pins
     - 136.0 mW
     - 3.8 mW
   * - registers on free-running clocks, clock pins
     - 7.6 mW (4,598 registers)
     - 6.1 mW (3,762 registers)
   * - clock tree buffers
     - 9.4 mW
     - 9.3 mW
   * - other buffers (repair, hold, ports)
     - 12.2 mW
     - 12.8 mW
   * - clock gates
     - 0.2 mW (225)
     - 0.3 mW (297)
   * - leakage
     - 5.0 mW
     - 5.0 mW
   * - static IR drop, VDD
     - 2.49% (17.4 mV)
     - 1.41% (9.8 mV)
   * - static IR drop, VSS
     - 2.58% (18.1 mV)
     - 1.34% (9.4 mV)
   * - setup, worst (func, SS)
     - +8.0 ps
     - +13.9 ps
   * - hold, worst (FF)
     - +8.0 ps
     - +5.7 ps
   * - core_clk insertion at SS, min / mean / max
     - 279.1 / 300.0 / 321.0 ps
     - 293.3 / 317.0 / 348.3 ps
   * - core_clk register skew, SS / FF (clock report)
     - 41.8 / 37.6 ps
     - 55.0 / 42.7 ps
   * - SRAM lead over the register mean, SS / FF (clock report)
     - 49.9 / 44.4 ps
     - 62.2 / 47.7 ps
   * - SRAM lead over its own input registers at FF (tree step)
     - -6.3 to 56.6 ps
     - 34.3 to 50.6 ps
   * - largest clock slew at TT
     - 42.1 ps
     - 26.6 ps
   * - hold buffers, after the tree and after global route
     - 4,439 and 848
     - 4,914 and 2,033
   * - cells synthesized / placed (sign-off)
     - 97,071 / 117,547
     - 96,912 / 120,452
   * - SLVT share of logic instances
     - 8.57%
     - 10.50%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

The power rows come from ``runs/power_r12.rst`` and ``runs/power_r13.rst``.
The SRAM figures rest on the kit's abstract, typical-only view and are
estimates.

Enable timing at the gates
--------------------------

``make gate-enables`` times the enable of each of the 36 gates of each kind
on the routed database of 5f2a98f with its extracted parasitics and the
sign-off constraints, one corner a session, setup at SS and hold at FF.
Every gate is listed in ``runs/r13_gate_enables.txt``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup slack at SS
     - Hold slack at FF
   * - SRAM clock gate (enable ``ce_q``)
     - 211.2 to 366.5 ps
     - 107.7 to 186.4 ps
   * - request gate (enable ``ce``)
     - 64.2 to 298.7 ps
     - 62.6 to 158.7 ps

Sign-off's own ``slack`` check, which includes the gating checks, passed at
every corner in both modes. The 72 new test enables joined the
``test_mode`` tree (301 enables, 193 buffers on 6 levels and 25 repeaters),
and sign-off's ``electrical`` check found no slew over its limit.

What the rest of the breakdown offered
--------------------------------------

After the SRAMs, the largest items are logic (16.3 mW), repair and hold
buffers (12.8 mW), the clock tree (9.3 mW, of which 6.6 mW is the 773
buffers above the gates in trial T2) and the D pins of gated registers
(about 6 mW while their clock is off). Of the free-running register groups,
the two largest are port registers (``out_beat`` 1.17 mW, ``smp_capture``
1.01 mW), which stay off gated clocks (design review R6). The next six
groups, the engines' read registers and the window buffer's fetch
registers, change in about half of all cycles, so a gate would save little.
The window buffer's selects (``hp_pick``, ``first_select`` and others, 0.14
to 0.25 mW each) are rebuilt every cycle from the slot counter and have no
enable of their own. We made no change for these, and the trunk of the
tree above the gates was not reworked.

Open and not run
----------------

* The clock report's skew grew from 41.8 to 55.0 ps at SS. The latest
  registers (335 to 348 ps) are the staged write-data registers of the
  above-row SRAMs in the south pin channels and the horizontal-write groups
  of the window buffer, all behind gates, on a tree of 13 levels. No attempt
  was made on it in this release; it stays in ``signoff/pending``.
* Hold buffers after global route rose from 848 to 2,033; the cause was not
  traced.
* No mutant of the new gates' enables was drawn by sign-off's mutant
  selection, so no proof of the stuck-open case was made. The design review
  (G2) lists that such a gate changes only power.
* The enable slacks of each gate come from the router's timer, not from a
  sign-off report of each gate. Sign-off's slack check covers them as a
  whole.
