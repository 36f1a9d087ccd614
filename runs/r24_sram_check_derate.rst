r24 SRAM check derate
=====================

The SRAM (``fakeram_256x64``) has a typical view only, and the constraints
use it at SS and FF with a wider derate. Up to 8ee897f that derate was
``-cell_delay`` alone, which reaches the clock-to-output arc of ``rd_out``
and nothing else. The setup and hold checks of ``addr_in``, ``we_in``,
``ce_in`` and ``wd_in`` (50 ps each in the view) were taken unchanged at
both corners. The 24-channel part and the 96-channel top read the same
file, ``constraints/burbot_dbf.sdc``, in every mode (func, shift and the
flow's own). The engine constraints time no SRAM.

Sign convention
---------------

We timed one register into ``we_in`` of one SRAM, with the view alone, in
sta, openroad and the router. All three gave the same figures. The timer
scales a setup check by the late factor and a hold check by the early
factor, so an early factor of 0.90 narrows the hold check.

.. list-table::
   :header-rows: 1

   * - Derate on the SRAM
     - Setup check (ps)
     - Hold check (ps)
   * - none, or ``-cell_delay`` 0.90 / 1.10 only
     - 50.00
     - 50.00
   * - ``-cell_check`` early 0.90, late 1.10
     - 55.00
     - 45.00
   * - ``-cell_check`` early 1.10, late 1.10
     - 55.00
     - 55.00

Fix
---

Commit adba5e4 adds ``-cell_check`` with 1.10 early and late on the SRAM,
so both checks are 10% wider at both corners. ``make check-sram-derate``
(in CI) reads the constraints in each of the three modes on a small netlist
with the block's ports and one SRAM (``tests/cases/sram_derate.v``), and
fails unless all 16 checks of each mode (4 inputs, setup and hold, SS and
FF) are at least 1.10 times the view's value. It was seen to fail on the
constraints of 8ee897f, on a copy with early 0.90, with the timer missing
and on a file that does not parse::

    sram_derate: func slow setup sram/addr_in[0] library 50.000 ps constrained 50.000 ps ratio 1.000 FAIL
    sram_derate: mode func, 0 of 16 checks widened by at least 1.10
    check-sram-derate: failed modes: func shift flow

    (early 0.90)
    sram_derate: func fast hold sram/addr_in[0] library 50.000 ps constrained 45.000 ps ratio 0.900 FAIL
    sram_derate: mode func, 8 of 16 checks widened by at least 1.10

On adba5e4 it passes 16 of 16 in every mode.

Effect at the present layout
----------------------------

The layout was built with ``make final`` from 8ee897f at 3 threads (cores
12-14), so its routed DEF is not Release 1.1's (made at 8 threads). The
netlist is Release 1.1's. The same database was timed with the constraints
of 8ee897f and of adba5e4 by sign-off's ``slack`` and ``electrical`` checks
(``--only slack,electrical``, its own extraction). Worst slack in
functional mode from its endpoint tables, in ps:

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Setup at SS, before / after
     - Hold at FF, before / after
   * - ``addr_in``
     - 354.85 / 349.85
     - 15.41 / 10.41
   * - ``we_in``
     - 329.04 / 324.04
     - 17.98 / 12.98
   * - ``ce_in``
     - 321.44 / 316.44
     - 19.65 / 14.65
   * - ``wd_in``
     - 141.64 / 136.64
     - 16.22 / 11.22
   * - whole design
     - +13.85 / +13.85
     - +5.46 / +5.46

Every SRAM input check loses exactly 5.00 ps, on the same endpoints, in
both modes at SS, TT and FF (48 of 48 worst endpoints by input class). ``make sram-pin-slack`` (3e36c98, on
the flow's SPEF) shows the same shift, from +115.09 to +110.09 ps setup at
SS and from +17.10 to +12.10 ps hold at FF (both ``wd_in``), and leaves the
read data paths through ``rd_out`` where they were. The worst paths of the
design touch no SRAM (setup ``smp_in_data[155]`` into its capture
register, hold into ``u_roi.u_roi_base_3.wdata_q[52]``), so sign-off's
figures do not move. Both checks pass in both runs (after the change)::

    PASS  electrical   13 of 13 items passed, 1692 s
    PASS  slack        36 of 36 items passed, 1698 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    figures: period_ns=0.712 setup_slack_ns=0.013849 hold_slack_ns=0.00546

The flow reads the same constraints, so it now sees the wider checks.
Rebuilt with adba5e4 at 3 threads, the layout parts from the one above at
timing-driven global placement (every database up to ``3_2_place_iop`` is
identical). Its ECO stage repaired hold in one round (worst 3.00 to 9.04
ps), and ``make sram-pin-slack`` gives +115.18 ps setup at SS and +16.59 ps
hold at FF at the SRAM inputs. The synthesized netlist is unchanged.

Open and unchecked
------------------

* ``compare-released`` (CI) holds the routed DEF to Release 1.1's. With
  the new constraints the flow places differently, so that step is expected
  to fail until the digests are renewed for a new release. It was not run
  at 8 threads here.
* The 96-channel top reads the same constraints but was not rebuilt or
  timed again. Its sign-off margins are +0.33 ps setup at SS and +4.6 ps
  hold at FF (run r21), and its SRAM input checks are now 5 ps tighter.
* Sign-off's ``sdc`` check, which judges derates on typical-only
  instances, was not run, nor was any whole sign-off. The layout rebuilt
  with adba5e4 was not signed off.
* The 10% is a margin, not a characterization. The SRAM's setup and hold
  at SS and FF are unknown, and every figure at its pins is an estimate.
