r17 the locked bench again, engines signed off, top open
========================================================

The first pass (r16) left ``lock`` failing at every level and in CI,
because the design's bench had been changed for the 16-lane ROI fetch
case and the sign-off command refuses a pending row for the lock. This
run puts the locked bench back, moves the derived case into an extra bench
of the 96-channel top, and runs every level's sign-off again on the same
layouts as r16 (engines: build C of 3811c64; top: the routed layout of
a12f0c0). No RTL, constraint or layout file changed.

Changes
-------

* ``tb/burbot_dbf_tb.sv`` is the locked copy again (``signoff lock``: LOCK
  PASS). The bench files now equal the lock.
* ``scripts/roi_bench.py`` (new) writes ``tests/burbot_dbf_roi_tb.sv`` from
  the design's bench: the same bench as module ``burbot_dbf_roi_tb``, with
  the ROI fetch case's pause derived from ``dbf_pkg::LANES_DEFAULT`` (96
  cycles at 4 lanes, 363 at 16) and nothing else changed. Each replaced
  text must occur once in the bench, or the script stops. ``--check``
  compares the committed copy with what the script writes; it was seen to
  fail on a copy with an edited modulus and on a bench with an edited
  pause.
* ``signoff/burbot_dbf_x16.toml`` runs that copy as an extra bench, on the
  filter run alone (``+test=filter +seed=4``).
* ``flow/x16/ci.mk``: CI step ``x16-roi-bench-check`` ahead of the bench at
  16 lanes.

Commands::

    taskset -c 0-3 make x16-bench-signoff X16_BENCH_OUT=build/x16/signoff_bench   # at c3e426f
    taskset -c 4-11 make x16-vedge-signoff                                        # at c3e426f
    taskset -c 4-11 make x16-hedge-signoff                                        # at c3e426f
    taskset -c 4-11 signoff run signoff/dbf_vedge.toml --record --out build/x16/signoff/dbf_vedge
    taskset -c 0-11 signoff run signoff/burbot_dbf_x16.toml --out build/x16/signoff/burbot_dbf_x16   # at 033be4d
    make x16-flat-timing x16-summed-drop X16_CHECK_CPUS=12-14 (budgets as in r16)

Bench, coverage and mutants at 16 lanes
---------------------------------------

``signoff run signoff/burbot_dbf_x16.toml --only lock,design,bench,coverage,mutants``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        13 of 13 items passed, 1134 s
    PASS  coverage     4 of 4 items passed, 1144 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 2505 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): rtl/dbf_roi.sv:59: u_above.rst stuck at 0 in 'shift | rst', in the logic of u_roi.g_layer[1].region_en
            note: survivor 110 (control): rtl/dbf_roi.sv:133: u_roi.g_layer[1].hit_valid stuck at 1

Mutants 26 of 30 and 18 of 20 with the extra bench, as in r16. The
bank-select mutant of design review D4 (number 90,
``rtl/dbf_roi.sv:249``, ``'read_word[1:0] == 2'(b)' inverted`` in
``read_here``) is caught by the extra bench's filter run
(``burbot_dbf_roi_tb.test=filter,seed=4`` in ``mutants/mutants.csv``) and
by no run of the design's bench, which alone catches 17 of 20. The bench
wall times are longer than r16's because four cores were shared with an
engine's whole run.

Engines
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dbf_vedge``
     - ``dbf_hedge``
   * - verdict
     - SIGNOFF PASS, 27 passed (with ``--record``)
     - SIGNOFF PASS, 28 passed
   * - setup / hold, worst
     - +28.4 / +5.8 ps
     - +30.2 / +6.4 ps
   * - power at TT, workload
     - 29.52 mW
     - 29.76 mW
   * - control mutants by the design's bench alone
     - 57.9% (binds at a release)
     - 57.9% (binds at a release)

The vertical engine's first whole run at c3e426f, without ``--record``,
failed ``record`` alone: its rows in ``runs/signoff.csv`` came from build
A (power 28.749 mW, wire 148,737 um), the final build C gives 29.525 mW
and 151,818 um. The run with ``--record`` wrote build C's 17 figures; the
hedge's rows already were its final build's, and its record passed 19 of
19.

Top
---

Whole run at 033be4d::

    SIGNOFF OPEN burbot_dbf_x16 (not signed off): 21 passed; open: routing, ir, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``levels`` pass (all_levels_cells 144,954); every failing
check has its row in ``signoff/pending``, so the verdict is OPEN. The
layout is r16's, and its figures are r16's: setup -216.5 ps at SS, hold
-60.4 ps, 3,342 router violations and 5 open nets, 363 shorts in lvs,
1,337 deck markers in 8 rules (the deck on 171 of the die's 851 windows),
static drop 3.11% (VDD) and 3.07% (VSS) at ``u_hedge``, one port register
53.7 ps from the mean, 175 slew pins. Power at TT is 216.6 mW, of it
132.6 mW in macros, where r16 gave 187.1 and 103.1 mW: the difference is
the vertical engine's 29.5 mW, which this run draws (its note: "each
dbf_vedge counts with the 29.52 mW of its own run"). Why r16's run left
it out was not traced.

Across the levels
-----------------

Flat timing (``make x16-flat-timing``) is r16's: -214.0 ps of setup at SS
and -45.1 ps of hold at FF, the edge record at the engines about 620 ps
against its 225 ps budget. The summed drop (``make x16-summed-drop``)
now draws both engines' power at the top::

    summed_drop: u_vedge VDD top 19.06 mV ... + own 2.04 mV (sign-off pass) = 21.10 mV, 3.01% against 21.00 mV (3% of 700 mV): FAIL
    summed_drop: u_hedge VDD top 21.78 mV ... + own 1.79 mV (sign-off pass) = 23.57 mV, 3.37% against 21.00 mV (3% of 700 mV): FAIL
    summed_drop: u_vedge VSS top 19.82 mV ... + own 2.35 mV (sign-off pass) = 22.17 mV, 3.17% against 21.00 mV (3% of 700 mV): FAIL
    summed_drop: u_hedge VSS top 21.48 mV ... + own 1.81 mV (sign-off pass) = 23.29 mV, 3.33% against 21.00 mV (3% of 700 mV): FAIL

r16 gave 0.84% and 0.95% at the vertical engine, from the top run that
did not draw that engine's power; the figure at the horizontal engine
moved by 0.01 points.

CI of both parts
----------------

``.ci/run`` from a clean clone of 7a8e1a0 (empty HOME, a copy of the lock
beside the checkout, build in a fresh folder under /var/tmp)::

    ci: failed steps: none
    ci: 15 passed, 0 failed
    real	56m31.315s

The bench at 16 lanes took 953 s with its mutants, the top from synthesis
to the end of detailed routing about 12 minutes at 8 threads. That top is
the one the committed files give on the engines' final views, and its
route log reads::

    Total          6044472       4373185           72.35%            13 / 11 / 143811
    [WARNING DRT-9910] 147103 violations are left after 6 rounds; this call does not close the route.
    top_post_route: 0 nets without wires:

so the committed files do not rebuild the layout that sign-off judged
(r16's, 3,342 violations, routed on the engines' earlier Liberty and
insertion delays with the same LEF). The step passes because it checks
that the flow ends, not the routed top. ``x16-engines-final`` printed
``tail: option used in invalid context -- 3`` for its two-log tail; the
recipe now uses ``tail -n 3`` (the step's status never came from it).

Not run
-------

The project's own checks at each level were not run again: the layouts
are r16's. The top rebuilt by CI was not taken beyond detailed routing or
judged by sign-off.
