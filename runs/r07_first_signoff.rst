r07 First whole sign-off
========================

Layout of commit 157426b (RTL c50038e), the first run with the tree of
commit 4b24a3e, the fenced reset synchronizers and the grid without
duplicate V6 rows. The flow's own final report: setup WNS +0.7 ps, hold
-2.7 ps, 0 router violations, 158,485 instances before fill.

::

    FAIL  structure    constant_output: s_axi_bresp[0], s_axi_rresp[0], s_axi_rresp[1]
                       unread_input: 30 unread inputs
    FAIL  crossings    other/core_rst_n: axi_rst_n matches no crossing ...
    FAIL  electrical   slew/func/SS: 31 pins over; worst ...u_wdata_gate.u_icg/SE 0.5106 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.002711 ns, smp_in_data[247] to u_in_port.smp_capture[247]
                       hold/func/FF: -0.003726 ns; hold/shift/SS: -0.023317 ns, axi_rst_n to u_axi_rst_sync/stage1
    FAIL  rtl          1883 of 39063 registers' next states differ from the RTL: u_above.chroma_select[0] ...
    FAIL  ir           drop/VDD: 5.5384 % (at most 3); drop/VSS: 5.4449 %
    FAIL  exceptions   3 of 11 exceptions match no path in any mode
    ERROR record       runs/signoff.csv has no row for burbot_dbf
    PASS  lock design bench coverage mutants gatesim size placement grid macros
          equiv lvs drc routing parasitics corners power clocks constrained sdc goals
    SIGNOFF FAIL burbot_dbf (not signed off)

Figures: setup slack -2.7 ps, hold slack -23.3 ps, power 256.6 mW of which
194.9 mW in the SRAMs, pair_cycles_at_16_lanes 12.

Causes and fixes:

* structure: unused AXI strobes, address and data bits and constant
  response bits, listed under ``[[allow]]`` with their reasons.
* crossings: the entry for shift mode matched nothing, since the search
  leaves shift mode out; removed.
* electrical: ``test_mode`` had no buffer tree because the flow holds it at
  0 and repair leaves a constant net alone (a later commit releases it for
  the placement repair).
* slack: the flow had dropped hold on the reset pins, which shift mode
  times as data; it now times them as shift mode does. Setup repair gets a
  10 ps margin. The next run had setup +18.6 ps and hold +8.2 ps at the
  flow's report.
* rtl: the same routed netlist was proved equal to the RTL by the
  equivalence check with registers free, so ``u_wbuf`` and ``u_above`` are
  listed under ``[[retimed]]``.
* ir: see the grid commit after this run. Each SRAM counts 5.4 mW in the
  power run, 3.9 mW from the kit's typical view plus the 1.5 mW of the
  limits, so the SRAMs are 195 of the 257 mW.
* exceptions: the constraints file was edited while the run was reading
  it, so this result is not trusted; the next run decides it.
* record: needs a run with ``--record``.
