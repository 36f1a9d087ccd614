r20 engines of the 96-channel part on the new pins and RTL
===========================================================

Both engines were laid out again on the RTL of eca7e67 (one record copy
for each group of four lanes) with the pin plan of 8986b63, and signed
off with their new design bench. The outline stays 99.36 x 64.8 um.

Commands (build of the checkout at 8986b63 onwards, 4 threads each)::

    make x16-vedge-final x16-vedge-handoff x16-vedge-views x16-vedge-route-check   # and hedge
    taskset -c 8-10 signoff run signoff/dbf_vedge.toml --record --out build/x16/signoff/dbf_vedge
    taskset -c 11-14 signoff run signoff/dbf_hedge.toml --record --out build/x16/signoff/dbf_hedge
    make x16-own-checks-vedge x16-own-checks-hedge X16_OWN_CPUS=8-10

Design bench at the engine level
--------------------------------

At a release only the design's bench counts, and the top's bench caught
11 of 19 control mutants of each engine, because it reads the results only
in the cycles that its pipeline marks. The engine bench
(``tests/engine_tb.sv``) is now the design's bench of both engine levels:
it drives the engine at its ports against the model, with records equal
across the groups, all different, or with one field of one group changed,
clip cases, lines at the alpha, beta and alpha / 4 + 2 thresholds, and
resets in traffic. It checks that results hold between reads, change only
on the rising edge, and load the filter of the previous lines while reset
is asserted. The top's locked bench stays as an extra bench at both
levels, so its checking there is kept.

Each of the bench's checks was seen to fail on a broken copy of the
engine: groups swapped, alpha from group 0 in every lane, reset taken off
the result gate's enable, the gate's clock inverted, a stuck compare bit,
and a corrupted read.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dbf_vedge``
     - ``dbf_hedge``
   * - first whole run (5c7dcfc)
     - FAIL, 26 passed; failed: structure
     - FAIL, 26 passed; failed: structure
   * - second whole run (ef5e6f7), ``--record``
     - **SIGNOFF PASS**, 27 passed
     - **SIGNOFF PASS**, 27 passed
   * - cells synthesized
     - 31,934
     - 32,080
   * - setup / hold, worst
     - +29.8 / +3.6 ps
     - +30.0 / +3.6 ps
   * - power at TT (engine bench's workload)
     - 31.99 mW
     - 31.91 mW
   * - mutants, all and control, by the design's bench alone
     - 30 of 30, 19 of 19
     - 30 of 30, 19 of 19
   * - coverage, lines and branches, by the design's bench alone
     - 100%, 100%
     - 100%, 100%

The structure check failed on 48 unread inputs. Each lane group filters
four lines, which lie in one luma segment and two chroma segments, so the
bS and tc0 of the other segments of its record copy are never read. They
are listed under ``[[allow]]`` in ef5e6f7, after which both whole runs
ended SIGNOFF PASS (vedge on cores 8 to 10, hedge on 11 to 14; about 35
minutes each). ``record`` wrote the engines' figures to
``runs/signoff.csv`` (setup +29.8 and +30.0 ps, hold +3.6 ps, power 31.99
and 31.91 mW); the rows of the bench figures are gone, since the engine
bench prints none.

Own checks (``make x16-own-checks-<engine>``), all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - ``dbf_vedge``
     - ``dbf_hedge``
   * - scan shift, xcheck
     - PASS, PASS
     - PASS, PASS
   * - SLVT share
     - 20.41%
     - 20.29%
   * - floorplan check
     - PASS; 62.5% of the footprint, pins west 717, east 512, north 512,
       south 512
     - PASS; 62.3% of the footprint, the same pin counts
   * - grid share M6 / M7
     - 24.67% / 0%
     - 24.67% / 0%
   * - clock report (own 30 ps), skew at SS / FF
     - PASS, 6.2 / 6.2 ps
     - PASS, 8.3 / 7.5 ps

The engines' cells fill 62.5% and 62.3% of their footprint, above the
plan's 60% and within the floorplan check's 60 +- 5%: the record copies
added about 450 and 600 cells.

Not run: the flat timing run across the hierarchy, since the top has no
finished layout.
