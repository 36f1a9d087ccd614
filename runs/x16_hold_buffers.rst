Hold buffers by endpoint class, Release 1.0 and 1.1
===================================================

Release 1.1 came out of the tree with 4,914 hold buffers and added 2,033
after global route, against 4,439 and 848 at Release 1.0. The 96-channel
top will carry the same kinds of endpoints plus the engines' pins, so we
counted the buffers by the endpoint that each one serves.

Rule and classes
----------------

The flow's hold repair (``repair_timing`` in the tree and global route
stages, ``Inserted N hold buffers`` in their logs) names every buffer that
it inserts ``hold<N>`` from one running count. A buffer that a stage added
is one whose name is in that stage's database and not in the one before.
``make hold-buffers`` lists the hold buffers of the earlier database
(``X16_HOLD_BEFORE``) and classifies the new ones in the later database
(``X16_HOLD_AFTER``), following loads and sources through repeaters. A
buffer takes the first class that fits, in this order:

* scan: a load is a flop's SI pin.
* SRAM: a load is a pin of a fakeram macro.
* engine: a load is a pin of a ``u_vedge`` or ``u_hedge`` block (the
  derivative's top), or, flat, a read-stage register of an engine
  (``read_*``, ``g_lane*``), or the path starts at an engine register.
* port: the source is an input port or a load is an output port.
* other.

Each release was counted twice, from placement to the tree and from the
tree to global route::

    make hold-buffers X16_HOLD_BEFORE=$R/3_place.odb X16_HOLD_AFTER=$R/4_1_cts.odb
    make hold-buffers X16_HOLD_BEFORE=$R/4_1_cts.odb X16_HOLD_AFTER=$R/5_1_grt.odb

with ``$R`` the results folder of each build. Release 1.1 was read from
the clean release build of ab5ed63 (r14; the working build gave the same
tables). Release 1.0 was rebuilt for this from
a clean clone of 417d3e5 through global route, at 2 threads instead of the
recorded 8, and its logs gave exactly the recorded 4,439 and 848.

Counts
------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 after the tree
     - 1.1 after the tree
     - 1.0 added in global route
     - 1.1 added in global route
     - Growth in global route
   * - scan links
     - 1,079
     - 2,231
     - 596
     - 1,200
     - +604
   * - SRAM inputs
     - 1,153
     - 544
     - 127
     - 133
     - +6
   * - engine boundary
     - 4
     - 54
     - 7
     - 74
     - +67
   * - ports
     - 2,096
     - 1,844
     - 8
     - 99
     - +91
   * - other
     - 107
     - 241
     - 110
     - 527
     - +417
   * - total
     - 4,439
     - 4,914
     - 848
     - 2,033
     - +1,185

Global route removed 3 of 1.0's tree-stage hold buffers and none of 1.1's.

Growth in global route
----------------------

The groups that grew most (register indices collapsed):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint group
     - 1.0
     - 1.1
   * - scan
     - window tiles ``u_wbuf.g_buffer[*]...g_tile.held[*]/SI``
     - 129
     - 399
   * - port
     - ``prm_in_data[*]``
     - 7
     - 97
   * - other
     - shadow offsets ``u_seq.class_offset``, ``base_offset``,
       ``enh_offset``
     - 0
     - 95
   * - other
     - SRAM wrapper request registers (``u_roi.u_roi_*.wdata_q``,
       ``u_above.*.u_sram.addr_q`` and others)
     - 0
     - 109
   * - other
     - ROI words and classes (``u_roi.g_layer[*].word``, ``current``)
     - 0
     - 68
   * - scan
     - output queue ``u_out_port.g_entry[*].value[*]/SI``
     - 40
     - 97
   * - scan
     - input strips and write groups of the window
       (``g_in_layer``, ``g_hwrite``, ``g_vwrite``)
     - 149
     - 277
   * - scan
     - above-row write staging ``u_above.*.u_sram.wdata_q/SI``
     - 36
     - 112
   * - other
     - window ``q_first``, ``above_mbx``, above strips
     - 0
     - 81
   * - other
     - input skid ``u_in_port.g_smp_entry[*].value[*]/D``
     - 8
     - 51
   * - engine
     - from the result registers, and into ``u_hedge.read_q``
     - 7
     - 74

Most of the growth is on scan links and other flop-to-flop paths, not at
the SRAM pins. ``make hold-buffers`` also times the later database at FF
(tree propagated, wires estimated from placement) and reads the clock skew
across each buffered link, capture minus launch:

.. list-table::
   :header-rows: 1

   * - Links added in global route
     - 1.0 skew, mean (ps)
     - 1.1 skew, mean (ps)
     - 1.0 launch latency (ps)
     - 1.1 launch latency (ps)
   * - scan (581 and 1,148 links)
     - -0.6
     - +0.9
     - 174.6
     - 189.1
   * - SRAM (127 and 133)
     - -27.5
     - -41.6
     - 175.2
     - 185.7
   * - other (41 and 191)
     - +4.6
     - +0.6
     - 173.2
     - 190.0

The links that took buffers have no skew to speak of in either release, so
the buffers make up for the hold margin itself (library hold, the 8 ps
uncertainty and the 5 ps repair margin) and for the derates on the part of
the two clock paths that the flops do not share. That part grew with the
1.1 tree. Its stage log reads::

    1.0  [INFO CTS-0017]     Max level of the clock tree: 8.
         [INFO CTS-0100]  Leaf buffers 2312
         [INFO CTS-0102]  Path depth 7 - 8
         scan_reorder: ... clock leaf changes along the chains 31874 before, 2179 after
    1.1  [INFO CTS-0017]     Max level of the clock tree: 13.
         [INFO CTS-0100]  Leaf buffers 3135
         [INFO CTS-0102]  Path depth 9 - 13
         scan_reorder: ... clock leaf changes along the chains 32307 before, 3019 after

The 1.1 tree is built from the SLVT buffers with a lower sink slew aim
(the tree builder's options in ``tools/``). The slew aim gives smaller leaf
groups, so 840 more chain links cross from one leaf to another, and the
deeper tree leaves each such link more clock path that is not in common. Scan-link buffers went from 1,675
to 3,431 over the two stages. We take the tree's library and slew settings
as the cause of the scan growth.

The SRAM clock gates' lead removed hold buffers rather than adding them.
At the links that the tree stage buffered, the macro clock arrives 43.2 ps
ahead of the registers that feed it, against 19.6 ps at 1.0, so that stage
put 544 buffers on SRAM pins against 1,153. Global route added about as
many as at 1.0 (133 against 127), now at the above-row macros instead of
the ROI macros.

The request gates do add work. Their registers capture on a gated clock,
and the request and write-data registers of the SRAM wrappers took 109
buffers after global route against none at 1.0. The ROI words and classes
that feed the ROI macros' write data took another 68, also against none.
The shadow offsets in the sequencer (+95) load over the single-cycle paths
from axi_clk, whose tree is balanced to core_clk at the crossing
registers, and the parameter port registers (+90) count their 0 ps hold
budget from the mean clock arrival. Both moved with the rebuilt core_clk
tree, and we did not trace either further.

Not run
-------

* The causes are inferred from the endpoint classes, the link skews and
  the stage logs. The tree, the SRAM gates and the request gates changed
  together (29d3097 and 5f2a98f), and no trial separated them.
* The link skews are read with wires estimated from placement, not with
  the global route's estimate that the repair used, and without the share
  of the derates that the two clock paths do not have in common.
* The hold buffers that the ECO stage adds (named by the same repair) were
  not counted.
* Release 1.0 was rebuilt only through global route, at 2 threads. Only its
  counts were compared with the record, not its databases.
* The engine class of the flat part follows the rule above. Hold buffers
  inside the engines (for example at ``held_*`` from the filter) fall in
  other.
