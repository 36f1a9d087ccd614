x16 CI: flow gate and floorplan check at every level
====================================================

The 96-channel part's CI routed both engines and the top, but held no
level to slack and none to the floorplan and scan targets. A landing that
cost the top a few picoseconds, moved a pin side, lengthened a chain past
1,500 flops or added a routing layer passed.

What was added
--------------

Commit cbc6c16 adds six steps to ``X16_CI_STEPS``. ``make
x16-flow-gate-<level>`` runs the released part's flow gate on the level's
``5_route.odb``, and ``make x16-check-floorplan-<level>`` runs the
released floorplan and scan check on its floorplan and placed DEFs, each
with the level's own constraints, libraries, settings and chain lists.

* A miss passes only under a row ``x16-flow-gate/<level>/<item>`` or
  ``x16-check-floorplan/<level>/<item>`` of ``signoff/pending``. Sign-off's
  own ``NAME:CHECK`` rows are not used, because sign-off fails a row under
  which nothing fails, and the signed-off top meets the slack that its
  routed database misses.
* A listed slack or router violation count also fails once it reads worse
  than the first figure of its row.
* A row under the level's key that covers no miss fails the step.

The top's old row ``x16-check-floorplan`` was narrowed to its
utilization item, and the routed top's setup and hold slack were listed.

Results on the build of 8ee897f
-------------------------------

The layouts were built from 8ee897f in an empty build folder, with both
engines on cores 4-7 and 8-11 (``make x16-engines-final``, 3.5 minutes)
and then the top on cores 4-11 at 8 threads (``make x16-top-route``, 15.5
minutes). The
routed DEF of the top has the MD5 of r21's layout B (3c7a1a3f...), and the
engines' ``7_eco`` DEFs have those of r20 (16187267... and 63d80323...).
The steps of cbc6c16 then read:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``x16-flow-gate-vedge``
     - 8 passed, setup +21.8 ps, hold +4.2 ps, no router violation
     - 18
   * - ``x16-flow-gate-hedge``
     - 8 passed, setup +21.1 ps, hold +4.8 ps, no router violation
     - 22
   * - ``x16-check-floorplan-vedge``
     - 7 passed, 3 not applicable (no SRAMs), utilization 62.5%
     - 4
   * - ``x16-check-floorplan-hedge``
     - 7 passed, 3 not applicable, utilization 62.3%
     - 4
   * - ``x16-flow-gate-top``
     - 8 passed, setup -34.2 ps and hold -1.6 ps listed
     - 85
   * - ``x16-check-floorplan-top``
     - 11 passed, utilization 67.0% listed
     - 31

The top's lines::

    PASS router DRC: 0 violations
    LISTED setup slack: worst -34.2 ps on the routed design, extracted (signoff/pending: x16-flow-gate/top/setup)
    LISTED hold slack: worst -1.6 ps on the routed design, extracted (signoff/pending: x16-flow-gate/top/hold)
    LISTED utilization: 67.0% of a 359.8 x 223.8 um core less 2 hardened blocks of 12877 um2, 72.3% with them (target 60 +- 5) (signoff/pending: x16-check-floorplan/top/utilization)
    PASS pin sides: west 653, east 542, north 176, 0 off their edge or layer
    PASS scan chains: 32 chains traced, longest 1479 (at most 1500), 40993 of 40993 scan flops, 1797 buffers or inverters in the links, axi_clk alone on chains [8], 8 through hardened blocks
    PASS routing layers: MAX_ROUTING_LAYER M7, technology layers above M7: none, wires or pins above it: none

The routed top's slack equals r21's after detailed route (-34.25 and
-1.65 ps). CI stops the top at routing, and the ECO stage, which is not
run in CI, repaired it to +0.78 and +7.51 ps in r21. The longest chain
of the top is 21 flops short of the limit.

Seen to fail
------------

Each bad input was given on the make command line or as a copy of a file
in ``build/x16/ci_fail``. The committed files were not changed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Step
     - Result
   * - vertical engine's constraints with a 688 ps clock
     - ``x16-flow-gate-vedge``
     - ``FAIL setup slack: worst -2.2 ps``
   * - the same, with a row ``x16-flow-gate/vedge/setup`` added
     - ``x16-flow-gate-vedge``
     - ``LISTED setup slack``, passes
   * - that row on the real constraints
     - ``x16-flow-gate-vedge``
     - ``FAIL pending x16-flow-gate/vedge/setup: the row lists a miss that is not seen``
   * - pending copy without ``x16-flow-gate/top/setup``
     - ``x16-flow-gate-top``
     - ``FAIL setup slack: worst -34.2 ps``
   * - the row's figure set to -30.0 ps
     - ``x16-flow-gate-top``
     - ``FAIL ... beyond the -30.0 ps that x16-flow-gate/top/setup lists``
   * - horizontal engine's settings with ``MAX_ROUTING_LAYER = M6``
     - ``x16-check-floorplan-hedge``
     - ``FAIL routing layers: MAX_ROUTING_LAYER M6``
   * - pending copy without ``x16-check-floorplan/top/utilization``
     - ``x16-check-floorplan-top``
     - ``FAIL utilization: 67.0%``
   * - a row ``x16-check-floorplan/vedge/pin-sides`` added
     - ``x16-check-floorplan-vedge``
     - ``FAIL pending x16-check-floorplan/vedge/pin-sides: the row lists a miss that is not seen``

Not run or not checked
----------------------

* No whole ``make ci`` or ``.ci/run`` was made. The steps above and
  ``x16-top-route-check`` (121,500 nets, no router violation) were run one
  by one. The equivalence and bench steps were not run.
* ``make x16-early-vedge`` failed at this commit on sign-off's lock check
  alone, because ``tb/dbf_model_tb.sv`` differs from its locked copy. Its
  other four checks passed. The early checks of the horizontal engine and
  the top were not run.
* A floorplan row lists its item whatever its figure, because utilization
  and the other items are judged in or out of a range.
* No chain or pin-side fault was put in, so those items were not seen to
  fail here.
