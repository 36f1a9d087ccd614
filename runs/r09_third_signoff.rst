r09 Third whole sign-off
========================

Layout of commit f7192b0: the scan reorder taken out, ``test_mode``
repaired after the tree, the grid of the IR commit. The flow's final
report: setup +5.0 ps, hold +0.3 ps, 0 router violations, 151,839
instances before fill.

Worst slack by mode and corner from sign-off's reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +8.6
     - +14.8
   * - func
     - TT
     - +82.2
     - +5.2
   * - func
     - FF
     - +119.7
     - -0.95
   * - shift
     - SS
     - +1,619
     - +14.8
   * - shift
     - TT
     - +1,719
     - +5.2
   * - shift
     - FF
     - +1,765
     - -0.95

::

    FAIL  electrical   slew/func/SS: 32 pins over; worst u_above.g_chroma_base[1].u_sram.u_rdata_gate.u_icg/SE 0.554 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.000953 ns, u_in_port.prm_capture[8] QN to u_wbuf...strip[230] SI; 1 of 80902 endpoints
    FAIL  ir           drop/VSS: 3.0113 % (at most 3), 21.1 mV at u_above.g_chroma_enh[1].u_sram.u_macro
    PASS  equiv rtl gatesim bench coverage mutants drc lvs routing power structure crossings ...

Compared with r08, equivalence and gate simulation pass again, so the
reorder was the fault there. The ``test_mode`` slew is no better than
before (0.55 against 0.53 ns): repairing its net after the tree did not
change it, so the cause lies elsewhere and is open. VDD drop is 2.85%.

Own checks on this layout: scan shift through all 32 chains, the
four-state run, SLVT 8.06% of logic instances, the floorplan check (10 of
10), grid share M6 25.43% and M7 26.94%, the flow gate (8 of 8) and the
early sign-off pass; the clock report fails the project's own 30 ps skew
target (core_clk 43.5 ps at SS, 34.8 ps at FF) while sign-off's window at
the port registers (35.6 ps) is met at 13.0 ps.
