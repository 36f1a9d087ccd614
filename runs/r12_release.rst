r12 Release 1.0
===============

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
417d3e5 with an empty build folder, at 8 threads. It rebuilt the platform,
synthesis, the layout and its ECO stage and the hand-off views, ran the
sign-off command with its release bars, and then the project's own checks.
The routed DEF is identical to that of the clean ``make signoff`` of
8b71e7a (r11), so every layout figure of r11 holds here.

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS burbot_dbf: 30 passed; not applicable: frozen, antenna, levels, faults

The report states release true, and no check was left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst over modes and corners
     - +8.0 ps (func, SS)
   * - hold, worst over modes and corners
     - +8.0 ps (func and shift, FF)
   * - static IR drop
     - VDD 2.49% (17.4 mV), VSS 2.58% (18.1 mV)
   * - power on the workload at TT
     - 255.1 mW
   * - mutants
     - 26 of 30 caught; control logic 19 of 20
   * - coverage
     - 100% of lines (1,202) and branches (473)
   * - routed wire
     - 1,419 mm, 0 router violations, DRC and LVS pass

Own checks in the same run: ``scan-shift`` (32 chains of 150 to 1,268
flops), ``xcheck``, ``slvt-share`` (8.57% of logic instances),
``check-floorplan``, ``grid-share`` (M6 25.43%, M7 26.94%) and
``handoff-check`` (largest difference 0.77 ps at SS, 0.39 ps at FF) pass.
``clock-report`` fails the project's own 30 ps skew target, with core_clk at
41.8 ps (SS) and 37.6 ps (FF), and stays in ``signoff/pending``; so the run
ends with ``signoff: failed: clock-report``.

Not run here: ``make ci``, whose steps this run covers except the early
sign-off on the placed design and the flow gate.

Own checks seen to fail
-----------------------

The two checks added for this release were each run once on a bad input.
``make handoff-check`` with ``LIBERTY_CHECK_MODELS`` pointing at a copy of
the SS model whose first ``smp_in_data[0]`` setup value was moved by 5 ps
failed on that arc (model -111.61 ps, layout -116.61 ps), and the FF model
checked against SS timing failed on 67 of 68 arcs. ``scripts/flow_gate.py``
failed the setup item on a facts file with a slack of -3.2 ps, and both
slack items on a facts file without the slack line.
