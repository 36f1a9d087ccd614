r18 baseline of the 96-channel top from a clean checkout
==========================================================

The top that sign-off judged in r16 and r17 was placed on earlier engine
views and could not be rebuilt. We rebuilt it from a clean clone of commit
c218c03, with ``build/`` linked to an empty folder, on the committed engine
views (final build C of both engines, whose insertion delays are now
committed beside their views). Synthesis, floorplan, placement, tree and
global route took 9 min 20 s at 8 threads on cores 0 to 7::

    git clone /work/main main && cd main && ln -s <empty folder> build
    make x16-top-grt X16_TOP_CPUS=0-7 X16_TOP_CORES=8
    make x16-top-timing X16_TOP_TIMING_STAGE=3_place   (and 4_cts, 5_1_grt)
    make x16-top-pins x16-top-cuts x16-top-port-buffers X16_TOP_PORT_STAGE=5_1_grt

The timing, pin and cut runs were made in the clone with the scripts of
commit 6ad33a1 (the timing script then took the global route's parasitics
on ``5_1_grt``; before, it took placement estimates there and read
-103.4 ps). Every later figure of the 96-channel part names the commit that
rebuilds it.

Timing by stage
---------------

Setup at SS, worst of each class, from the project's constraints (flow
mode) with the parasitics of the stage.

.. list-table::
   :header-rows: 1

   * - Class
     - placed (ideal clock, placement RC)
     - after the tree (placement RC)
     - after global route (its RC)
   * - worst setup, all
     - -250.5
     - -39.7
     - -347.6 (1,869 endpoints)
   * - read select, to engine pins
     - -133.8
     - -34.3
     - -347.6 (``u_wbuf.q_use_enh[5]`` to ``u_hedge/edge_q[93]``)
   * - write select, from engine pins
     - -87.6
     - -23.5
     - -36.8 (placement RC at this stage)
   * - strength unit
     - -250.5
     - -27.5
     - -134.7
   * - reset fanout
     - -102.5
     - -35.4
     - -176.5
   * - fetch, window buffer
     - -180.1
     - -39.7
     - -148.1
   * - hold, worst (FF)
     - -11.4
     - +2.0
     - -38.3

The placed and tree figures read far better than global route, because the
placement estimates leave out the detours of a congested route. A gate
after the tree alone would have passed this layout, as the design review
found for the first pass.

Global route
------------

The route ends with congestion allowed (the flow's first-pass setting).
Overflow after the final incremental route, from the flow's report::

    Layer   Resource  Demand   Usage   Overflow
    M2      911377    535270   58.73%   19580
    M3     1163849    885558   76.09%   24922
    M4     1023915    736014   71.88%   20217
    M5      764985    526759   68.86%   10756
    M6     1074400    946371   88.08%   55874
    M7     1105828    776324   70.20%   18108
    Total                              149457
    [INFO GRT-9011] Tightest area (236.0, 114.0) (238.3, 116.3) um: 168% of what detailed routing can fill; 38.2% of the die is above 100%.

The tightest area lies at the horizontal engine's west edge. M6, the only
horizontal layer over the engines, carries most of the overflow.

Nets across cuts after the tree
-------------------------------

.. list-table:: Nets across vertical cuts (``make x16-top-cuts`` on 4_cts)
   :header-rows: 1

   * - Class
     - x = 140
     - x = 181
     - x = 249
     - x = 309.5
   * - SRAM pins, wrappers, above-row and ROI stores
     - 1,008
     - 1,612
     - 1,219
     - 1,051
   * - unnamed gates only
     - 697
     - 945
     - 806
     - 736
   * - other
     - 589
     - 994
     - 64
     - 27
   * - engine pins to and from the selects
     - 509
     - 123
     - 293
     - 232
   * - above-row strips and horizontal write select
     - 1
     - 41
     - 133
     - 130
   * - all
     - 2,804
     - 3,715
     - 2,531
     - 2,292

The worst cut is at x = 175 um (3,798 nets), in the window buffer between
the engines. SRAM nets are the largest class at every cut: the wrappers'
registers and the stores' logic stand far from their SRAMs.

Engine pins
-----------

``make x16-top-pins`` on 5_1_grt gives, per engine, class and edge, the
worst slack and the mean distance between the pin and the registers of the
top that it reads or writes. The pins that face away from their registers
are the worst:

.. list-table::
   :header-rows: 1

   * - Engine, class, edge
     - pins
     - worst slack (ps)
     - distance to its registers (um)
     - facing away
   * - ``u_hedge`` samples q0-q2, east
     - 120
     - -347.6
     - 163
     - 120
   * - ``u_vedge`` samples p0-p2, west
     - 120
     - -317.2
     - 47
     - 27
   * - ``u_hedge`` results p, west
     - 160
     - -239.8
     - 166
     - 160
   * - ``u_vedge`` samples q0-q2, north
     - 72
     - -209.0
     - 160
     - 65
   * - ``u_hedge`` record, north
     - 49
     - -139.5
     - 105
     - 2
   * - ``u_vedge`` record, north
     - 49
     - -122.9
     - 62
     - 5

The registers behind each class show where its pins belong. Both engines'
Q samples come from the west (the input slots for the vertical engine, the
shared buffer for the horizontal one), the records from the sequencer and
strength unit to the west, and the results p go east (the shared buffer
for the vertical engine, the output skid for the horizontal one). The P
samples and the results q close the loop through the P strips.

Port buffers
------------

The post-tree hook kept 1,332 port buffers, and ``make
x16-top-port-buffers`` passes on 5_1_grt (1,371 signal ports, none on
logic, 30 unused inputs without a cell). The first pass's 5_1_grt fails the
same check on ``smp_in_data[284]``.

Not run
-------

Detailed routing, extraction and sign-off were not run on the baseline:
its global route does not meet the gate. The layout picture of 5_1_grt is
``runs/r18_baseline_grt.png``.
