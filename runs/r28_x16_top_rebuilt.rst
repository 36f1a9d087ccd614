r28 96-channel part rebuilt: engines signed off, the top's misses listed
========================================================================

The last CI run on record failed at its 96-channel equivalence step: the
top that it routed carried the register clock gate copies of commit
89f7082, and the equivalence check of that netlist ended without an
answer (it related no registers of the two netlists), with 22 of 23 steps
passed. This record covers the copies set off again (8a12af9), the ECO
stage's hold buffer removal set off at the top (60df35e), the 96-channel
part rebuilt from an empty build folder, both engines and the top signed
off again, the rows that list the top's sign-off misses, two more
attempts at the top's timing, and a CI rehearsal.

Rebuild
-------

All runs below were made on one machine from an empty build folder, on the
commits named, at the thread counts of the flow (engines 4 threads each,
the top 8).

* Both engines (``make x16-engines-final``, then each engine's views with
  ``make x16-vedge-handoff`` and ``make x16-hedge-handoff``): routed with 0
  router violations (37,215 and 37,422 signal nets). The ECO stage of both
  found every check within its margin and wrote the input database
  unchanged (vertical engine: setup +21.77 ps, hold +4.16 ps on the flow's
  extraction). The views and insertion delays that these builds write are
  byte for byte the committed ones.
* The top (``make x16-top-final`` on 60df35e): synthesis gives the netlist
  of ccf0724 byte for byte (MD5 a1a298ba...). At global route, timed by
  ``make x16-top-timing`` (``flow/x16/top_timing.tcl``), setup reads
  -183.2 ps, TNS -112.5 ns and 2,174 failing endpoints, record r25's
  figures. The routed top reads -137.89 ps setup and -21.88 ps hold, and
  the ECO stage's three rounds end at -108.12 ps setup and +0.69 ps hold
  with 1,395 endpoints failing, as in record r25. ``make x16-top-handoff``
  then writes the abstract and the three Liberty views byte for byte equal
  to those committed in ``views/x16``, so the layout is r25's.

The ECO stage of c382041 removes hold buffers from paths below the setup
margin. On the 24-channel part that took the last sample-input endpoint
above the margin (record r27); on r25's routed top it ended at -234.2 ps
(record r27). ``ECO_SPARE_HOLD_BUFFERS`` now turns the removal off, and the
top's stage passes 0 (``X16_TOP_ECO_SPARE_HOLD_BUFFERS``), so the rebuild
above repeats r25's stage. The 24-channel part keeps it; its CI digest
check below still matches.

Sign-off
--------

Engines, with ``--record`` (``make x16-signoff-run-vedge`` and
``-hedge``, cores 0-7, one after the other, about 20 minutes each):

* ``dbf_vedge``: SIGNOFF PASS, 27 passed; setup +29.8 ps, hold +3.6 ps,
  31.99 mW.
* ``dbf_hedge``: SIGNOFF PASS, 27 passed; setup +30.0 ps, hold +3.6 ps,
  31.91 mW.

``runs/signoff.csv`` did not change: both runs wrote the figures that it
held.

Top, first run with ``--record`` on the rebuilt 7_eco layout, with rows
for the misses of record r25's sign-off added to ``signoff/pending``
(commit ae01bf2; 1 h 59 min beside the CI rehearsal)::

    SIGNOFF FAIL burbot_dbf_x16 (not signed off): 26 passed; failed: clocks, electrical; open: slack, goals

``levels`` now passes, since both engines' reports are current. ``slack``
reads OPEN on its two listed items (setup -95.7 ps at SS, the reset to
``flt_out_valid`` -52.2 ps). ``electrical`` and ``clocks`` failed on
items that record r25 had not copied: the same 21 slew pins fail at SS in
shift mode as in func mode, and 2 of them fail at TT and FF in both modes
(``rebuffer20220/A`` up to 0.401 ns, ``rebuffer4683/A``); port skew also
fails at TT (38.8 ps against 35.6 ps, the same register as at SS), and
clock slew at TT in shift mode too. The rows were widened to cover every
mode and corner of these items (commit 3e1694c) and the top was signed
off again:

``make x16-signoff-run-top SIGNOFF_FLAGS=--record`` on 3e1694c, cores 0-7
(1 h 45 min)::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        34 of 36 items passed
    OPEN  clocks       12 of 16 items passed
    PASS  levels       2 of 2 items passed
    OPEN  goals        4 of 5 items passed
    SIGNOFF OPEN burbot_dbf_x16 (not signed off): 26 passed; open: slack, clocks, electrical, goals

Every item that fails is one of the listed rows; nothing else fails. The
part is not signed off: only SIGNOFF PASS is.

Every other check passes on the first run: lock, rebuilt (the committed
views), design, size, placement, structure, equiv, crossings, grid,
coverage, rtl, bench, gatesim (18 of 18), macros, power (213.87 mW at TT,
an estimate), parasitics, corners, ir, routing, drc, mutants, exceptions,
constrained, sdc, lvs and levels. The figures equal those of record r25.

The rows
--------

A target may stay listed only after three different, well-founded
attempts. The top's setup has had these since the edge order changed:

1. the above register's corner columns held apart (ccf0724; this layout:
   -95.7 ps at sign-off, the best);
2. corner selects decoded per stream, and select flops fed from each
   slot's expected next record (-260.4 and -237.9 ps at global route,
   record r25);
3. register clock gates copied by place before the tree (routed
   -121.8 ps, ECO stage -384.6 ps, equivalence inconclusive, record r27);
4. the ECO stage with hold buffers removed (-234.2 ps, record r27), and
   with seven rounds in place of three (below);
5. register clock gates moved to their registers' median place (below).

The output port row shares the cause and the layout. The slew and clock
rows have had no attempt of their own, and their rows say so.

Attempts in this record
-----------------------

ECO rounds. The ECO stage was run with seven rounds on the same routed
top, writing outside the build: rounds 4 to 7 moved the worst setup slack
from -108.12 to -108.09 ps and the total from -32.2 to -30.6 ns. The
worst path is not within the repair's reach, so the top keeps three
rounds.

What fails after the ECO stage, on its own extraction at SS
(``flow/x16/top_timing.tcl`` on 7_eco with 7_eco.spef), and where the
time goes by the router's own report of failing paths (skew is the capture
clock less the launch clock):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing
     - Worst path, and where its time goes
   * - read select to the engines
     - -108.1
     - 569
     - ``hp_pick[1][5]`` to ``u_hedge/edge_p[392]``: skew -182.7, the
       engine's setup 209.9, buffers 128.6, wire 88.2 over 110 um at a
       detour of 3.0
   * - above-row store's write stage to its SRAM input registers
     - -104.6
     - 12
     - buffers 239.6, wire 306.8
   * - engine results to the window buffer
     - -94.9
     - 18
     - skew +110.7, the engine's clock to output 333.0, buffers 255.6
   * - window buffer, other (clock gate enables)
     - -74.2
     - 153
     - skew -182.5: the gate's clock pin is far up the tree
   * - strength unit
     - -72.1
     - 81
     - logic 381.1
   * - fetch
     - -68.4
     - 429
     - from the slot counter, 70 ends
   * - reset fanout
     - -63.2
     - 22
     - to ``flt_out_valid``, 434 um of wire
   * - sample inputs
     - -52.7
     - 651
     - buffers 189.2 over 2 um: hold buffers

Clock gates at their registers. On r25's placement the top's 285 register
clock gates stand 51.5 um on average, and up to 216 um, from the median
place of their registers, since the placer does not weigh the gated clock
nets; each gate's sub-tree then starts that far from its registers. In
the trace of one gated register the gate's sub-tree added 195 ps, with
its first net, from the gate's own buffer, holding 138 um of wire.
``flow/x16/top_gate_place.tcl`` (commit b7c5ad3, off by default) moves
each gate more than ``X16_GATE_PLACE_DISTANCE`` (10 um) from that median
to it before the tree; the netlist does not change. In a separate
checkout on r25's placement it moved 185 gates, 12,564 um in all:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - gates moved
   * - tree estimate, latency
     - 341.0 - 369.9 ps
     - 363.7 - 389.6 ps
   * - global route, setup WNS / TNS (SS)
     - -183.2 ps / -112.5 ns
     - -287.6 ps / -127.9 ns
   * - routed, CI's flow gate, setup / hold
     - -137.9 / -21.9 ps
     - -124.5 / -19.5 ps
   * - routed and extracted, failing setup / hold endpoints
     - 1,791 / 43
     - 1,603 / 485
   * - ECO stage, three rounds, setup / hold
     - -108.12 / +0.69 ps
     - -216.98 / +2.02 ps

The routed worst slack improved and the read select did not (-124.5
against -125.3 ps); the reset fanout fell from -68.4 to -108.0 ps and the
above-row store's write stage from -58.4 to -84.6 ps, since the gates'
enables now run to the moved gates, and the ECO stage's rounds went the
wrong way. The setting stays off.

The router's tree option that copies clock gates where equivalence can
prove the copies (tried in the same checkout) made no copy: the tree's
estimate already met its skew bound, and its log repeated r25's.

CI rehearsal
------------

``make ci`` in a fresh clone of ae01bf2 (build folder and HOME empty,
TMPDIR=/tmp, pinned to cores 8-14 with the level CPU lists moved there):
``ci: 23 passed, 0 failed`` in 1 h 55 min, beside the top's sign-off. The
24-channel part's routed DEF and netlist matched ``runs/layout_24ch.sha256``;
the top's flow gate read -137.9 and -21.9 ps (listed), its floorplan check
11 passed with utilization 68.4% listed, and equivalence was EQUIVALENT at
the 24-channel part and at all three 96-channel levels. The commits after
ae01bf2 change pending rows, records and documents, and add the gate move
script off by default, with the tree step's inputs widened. In the same
clone brought to b7c5ad3, the top's CI steps were run again
(``x16-top-route``, ``x16-top-route-check``, ``x16-flow-gate-top``,
``x16-check-floorplan-top``, ``x16-equivalence-top``): the top was redone
from its floorplan, its ``5_route.odb`` is byte for byte that of the main
build and of record r25 (MD5 96125bb4...), and all five steps passed.
``.ci/run`` itself was not run.

Not done
--------

* The 96-channel top still misses timing and is not signed off; its rows
  list the misses. The causes above span the read and write selects,
  the above-row store's write stage, the strength unit's logic and the
  clock tree, so no single setting moves them all.
* The project's own clock report, flat timing and summed drop were not run
  again on the rebuilt top (its layout is r25's, on which the clock report
  was run in record r27).
