r14 Release 1.1
===============

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
ab5ed63 with an empty build folder, at 8 threads. It rebuilt the platform,
synthesis, the layout and its ECO stage and the hand-off views, ran the
sign-off command with its release bars, and then the project's own checks.
The routed DEF is identical (md5) to that of the clean record run of
2929feb (r13), so every layout figure of r13 holds here.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS burbot_dbf: 30 passed; not applicable: frozen, antenna, levels, faults

The report states release true, and no check was left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload at TT
     - 122.25 mW (limit 135 mW)
   * - setup, worst over modes and corners
     - +13.9 ps (func, SS)
   * - hold, worst over modes and corners
     - +5.7 ps (func and shift, FF)
   * - static IR drop
     - VDD 1.41% (9.8 mV), VSS 1.34% (9.4 mV)
   * - mutants
     - 26 of 30 caught; control logic 19 of 20
   * - coverage
     - 100% of lines (1,203) and branches (473)
   * - routed wire
     - 1,417,061 um
   * - placed cells (sign-off's count)
     - 120,452

Own checks of the same run: ``scan-shift``, ``xcheck``, ``slvt-share``,
``check-floorplan`` (10 of 10), ``grid-share`` (M6 25.43%, M7 26.94%) and
``handoff-check`` (68 arcs at each corner) passed. ``clock-report`` failed
on its own 30 ps target with 55.0 ps at SS and 42.7 ps at FF, as listed in
``signoff/pending``.
