Engine boundary budgets from the Release 1.1 layout
===================================================

The hardened engines of the 96-channel part need input and output budgets
before either level is laid out. We measured the paths that will cross the
boundary on the Release 1.1 layout, where the engines sit flat in the top
at 4 lanes, and scaled them to 16 lanes. ``make engine-budgets`` read the
ECO stage's database and SPEF (``7_eco.odb`` and ``7_eco.spef``, identical
to those of the clean release build of ab5ed63 in r14) with the func mode
constraints, one corner per session: SS with the slow libraries and FF with
the fast ones. All arrivals below count from the mean clock arrival at the
registers, which the constraints' ``at_mean_arrival`` also counts from:
295.0 ps at SS and 198.2 ps at FF. The top builds its tree to each engine's
clock pin with the engine's insertion delay taken off, so the engine
registers will see the same reference.

Classes and boundary
--------------------

* read select: window registers (``u_wbuf.*``) to the engines' read
  registers (``u_vedge.read_*``, ``u_hedge.read_*``, 257 each).
* lane decision: window registers to the lane registers that take the
  read select's output through the engine's threshold compares
  (``u_*edge.g_lane*``, 44 each).
* write select: result registers (``u_*edge.held_*``) through the write
  select into window registers.
* results out: the horizontal engine's result registers to the output port
  and the above-row write staging (``u_out_port.*``, ``u_above.*``).

The result registers are named ``held_*`` in the RTL; ``result_p`` and
``result_q`` are the ports that they drive through the normal filter's last
select. At 4 lanes only the registers keep the ``u_vedge.`` and
``u_hedge.`` prefix, so the script places the boundary on each path: a read
path enters at its read register, a decision path at the last pin that still
reaches a P or Q read register (the read select's output), and a record
field (bS, tc0, thresholds) where its register's repeaters end. An output
leaves at the last logic pin whose whole fanin starts at the engine's
registers. Repeaters count as the top's wire. The boundary was traced on
the 100 worst paths of each class (``X16_BUDGET_PATHS``). Over every path
(``X16_BUDGET_PATHS=100000``) the entries are the same, and the latest
exits are later (330.2 ps on the vedge) but only on paths with far more
slack (296.1 ps there) and small cells, so they say nothing about what the
engine needs.

Measured
--------

Setup at SS and hold at FF. At FF every class has at least 322 ps of setup
slack, and at SS at least 42 ps of hold slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Engine
     - Endpoints
     - Setup WNS (ps)
     - Latest boundary arrival (ps)
     - Hold WNS (ps)
     - Earliest boundary arrival (ps)
   * - read select
     - vedge
     - 257
     - +159.3
     - 504.7 at the read register
     - +13.7
     - 19.0
   * - read select
     - hedge
     - 257
     - +65.7
     - 603.1 at the read register
     - +17.4
     - 33.3
   * - lane decision
     - vedge
     - 44
     - +43.9
     - 403.2 (296.4 on the worst path)
     - +21.8
     - 16.9
   * - lane decision
     - hedge
     - 44
     - +38.6
     - 462.1
     - +58.0
     - 14.4
   * - write select
     - vedge
     - 8,192
     - +95.6
     - 254.9
     - +13.7
     - 11.8
   * - write select
     - hedge
     - 3,200
     - +117.5
     - 281.1
     - +23.3
     - 16.4
   * - results out
     - hedge
     - 2,560
     - +73.4
     - 276.8
     - +23.4
     - 16.4

The split of the decision paths and of the output paths between the two
sides is what sets the budgets:

.. list-table::
   :header-rows: 1

   * - Path (SS)
     - Top's part (ps)
     - Engine's part (ps)
   * - vedge decision, worst path
     - 296.4 to the entry
     - 336.9 after it, slack +43.9
   * - vedge decision, largest either side
     - 403.2 (slack +55.1)
     - 409.4 (slack +66.5)
   * - hedge decision, largest either side
     - 462.1 (slack +55.3)
     - 383.7 (slack +54.3)
   * - hedge decision, worst path (a record field)
     - 116.6 to the entry
     - 494.8 after it, slack +38.6
   * - vedge write select
     - 496.1 after the exit
     - 254.9 to the exit
   * - hedge write select
     - 445.7 after the exit
     - 281.1 to the exit
   * - hedge results out
     - 519.7 after the exit
     - 276.8 to the exit

The top's part after the exit is 712 - 21 - (exit + slack), taken at the
path where exit + slack is least (194.9, 245.3 and 171.3 ps), which is the
output delay that would leave the engine with the same slack as the flat
path. A few lines of the SS record::

    ENGINE slow lane_decision u_vedge endpoints 44 setup_wns 43.9 hold_wns 54.5 entry_late 403.2 entry_late_slack 55.1 entry_early 32.2 worst_entry 296.4 worst_end 633.3 engine_share 409.4 required 643.8 record_paths 29
    ENGINE slow write_select u_vedge endpoints 8192 setup_wns 95.6 hold_wns 42.0 exit_late 254.9 exit_latest_allowed 194.9 exit_early 27.8 exit_earliest_allowed 25.0 worst_exit 141.0
    ENGINE slow result_out u_hedge endpoints 2560 setup_wns 73.4 hold_wns 56.0 exit_late 276.8 exit_latest_allowed 171.3 exit_early 34.4 exit_earliest_allowed 18.6 worst_exit 196.7

and of the worst vedge write path, where the exit is the normal filter's
select and the rest is repeaters across the window::

    375.0  u_vedge.held_take_normal[3]$_DFF_P_/QN                       SDFHx1_ASAP7_75t_L
    436.0  remap18728/Y                                                 OAI22x1_ASAP7_75t_L
    832.3  rebuffer7072/Y                                               BUFx3_ASAP7_75t_SL
    839.9  u_wbuf.g_buffer[1].g_plane[0].g_x[1].g_y[3].g_tile.held[123]$_DFF_P_/D SDFHx1_ASAP7_75t_L
    slack 95.6

The largest parts of the two sides never meet on one path: 403.2 + 409.4
ps is 812.6 ps against about 644 ps before the decision registers' setup.
The flat layout closes because synthesis and repair trade between the
select and the compares on each path, and a hard boundary takes that away.
The budgets below therefore split the cycle where the worst (most
pushed) paths sit, and each side must close to its own part.

Scaling to 16 lanes
-------------------

We count select levels from the RTL of the working buffer. At 16 lanes the
pass select folds away: the vertical P strip picks among 4 sources per bit
instead of 16, the horizontal P strip among 8 instead of 32, and both Q
strips stay register to register (``vq_fetch``, ``q_first``). That is one
4:1 level less on the read side. On the write side the vertical result
gains one 2:1 level, for the off-diagonal tiles of the shared buffer and
for the horizontal Q bypass, and the other results stay direct. For the
four times wider buses and the pin crossing we add one mux level (about
45 ps at SS, from the OA211 and OAI22 stages above) per 4x on each side.

Proposal
--------

Budgets for the engines' own constraints, in ps from the engine's clock
(the top's mean arrival), -max for setup at SS and -min for hold at FF.

.. list-table::
   :header-rows: 1

   * - Pins
     - -max
     - -min
     - Derivation
   * - ``edge_p``, ``edge_q`` (input delay)
     - 300
     - 10
     - Top: 296.4 ps on the worst 4-lane decision path, less one 4:1
       level, plus one level for the wider bus. Engine: 712 - 21 - 300 =
       391 ps, less 16 to 29 ps setup, against 336.9 ps on the worst
       decision path. Hold: 14.4 ps is the earliest measured entry, and the
       16-lane select only removes logic.
   * - record fields ``edge_valid``, ``edge_chroma``, ``edge_pass``,
       ``edge_bs``, ``edge_tc0``, ``edge_alpha``, ``edge_beta``
       (input delay)
     - 225
     - 10
     - Top: register and repeaters, 95.6 to 235.8 ps at 4 lanes (the
       latest with +66.7 ps slack), plus two buffer stages (about 25 ps
       each) for the fanout to 16 lanes instead of 4. Engine: 712 - 21 -
       225 = 466 ps less setup, against 494.8 ps on the worst 4-lane record
       cone (slack +38.6), which holds the pass and segment selects that
       fold into constants at 16 lanes.
   * - ``result_p``, ``result_q`` (output delay)
     - 400
     - 0
     - Engine: its outputs must arrive by 712 - 21 - 400 = 291 ps, against
       254.9 (vedge) and 281.1 ps (hedge). Top: 400 ps after the exit,
       against 445.7 to 519.7 ps taken at 4 lanes plus two levels at 16
       lanes. Hold: the outputs must not change before the 8 ps hold
       uncertainty. The earliest exit on the worst hold paths is 11.8 ps,
       and 5.3 ps over every path of the vedge, which the engine pads. The
       top pads its own registers, which at 4 lanes needed exits no
       earlier than 12.8 to 17.0 ps.

The data inputs hold with about 4 ps on the top's side and 25 to 38 ps on
the engine's, once each is pushed as the worst 4-lane path was. The record
fields are tight on both sides: the top must deliver them by 225 ps where
it took up to 235.8 ps unpushed at 4 lanes and will drive four times the
fanout, and the engine has about 450 ps where its worst record cone needed
456 ps once its slack is taken off. They hold only if the top pushes its
record repeaters and the engine's record cones lose the pass select at 16
lanes as the RTL implies.

The output side does not hold as measured. The top's longest result wires
took 445.7 to 519.7 ps at 4 lanes, unpushed (73 to 117 ps of slack, on
small RVT and SLVT repeaters, and on the path to the SRAM write staging
with three hold buffers of about 120 ps in line). At 16 lanes the top must
bring the write groups, the output skid and the SRAM write staging within
400 ps of the engines' result pins, with the extra select. This is the
class to watch in the top's floorplan. The hedge keeps 10 ps of margin on
its exit.

Not run
-------

* No 16-lane layout was timed here. The scaling is by select levels from
  the RTL and one level per 4x for wire, not measured.
* The flat timing run across the hierarchy, which confirms the budgets,
  was not run. The budgets are not yet in the specification or in the
  engines' constraints.
* The boundary of the flat netlist is placed by the rule above, and
  synthesis had merged the read select with the compares in places, so the
  decision split is the rule's, not the hierarchy's.
* The figures of the tables trace the 100 worst paths of each class.
  Worst slacks and endpoint counts cover every path.
* TT, and the shift mode, were not measured.
