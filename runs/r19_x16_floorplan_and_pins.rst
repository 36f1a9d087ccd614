r19 engine pins, RTL copies and floorplan of the 96-channel top, judged at global route
=====================================================================================

Starting from the baseline of r18 (-347.6 ps after global route, 149,457
overflow), we changed the engines' pin plan, the RTL at 16 lanes and the
top's floorplan, and judged each candidate after global route with its own
parasitics. Every trial ran ``make x16-top-grt`` with ``make
x16-top-timing X16_TOP_TIMING_STAGE=5_1_grt``, ``make x16-top-pins`` and
``make x16-top-cuts``. A rebuild of commit 10b0dc9 from empty top results
at 8 threads gave a global-route database identical to trial P7's (same
digest), so P7's figures are those of the commit.

Candidates
----------

Trials P1 to P6 ran on the engines' record ports per lane group with the
top driving every group from the one record (the RTL before eca7e67),
in a separate worktree at 8 threads. P7 onwards ran on the committed RTL.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Setup after global route (ps)
     - Worst cut (nets)
     - SRAM nets at x = 181
     - Kept
   * - P0 (r18)
     - baseline
     - 149,457
     - -347.6
     - 3,798 at x = 175
     - 1,612
     - 
   * - P1
     - pin plan: Q samples, records and control west, results P east,
       loop pins north (lanes 0 to 7) and south (8 to 15)
     - 47,838
     - -114.8
     - 3,551 at x = 180
     - 1,470
     - yes
   * - P2
     - P1, SRAM wrappers fenced in their pin channels, SLVT clock leads
     - 36,627
     - -136.9
     - 3,461 at x = 185
     - 608
     - yes
   * - P3
     - P2 with fences that admit other cells
     - 38,660
     - -221.9
     - 3,464
     - 649
     - no
   * - P4
     - P2, horizontal engine against the north band with all loop pins
       south (24 um channel)
     - 45,941
     - -144.9
     - 3,495
     - 539
     - no
   * - P5
     - P2, each south-band pair one SRAM index of both layers
     - 8,869
     - -309.4
     - 2,988 at x = 210
     - 287
     - yes
   * - P6
     - P5 and P4's engine placement
     - 15,863
     - -319.5
     - 3,073
     - 264
     - no
   * - P7
     - P5 on the RTL of eca7e67 and b6abdc9 (copies per lane group,
       registered results for the skid and the above-row store)
     - 62,921
     - -80.7
     - 3,092 at x = 185
     - 439
     - yes (commit 10b0dc9)
   * - P8a
     - P7 at placement density 0.55
     - 54,309
     - -112.0
     - 
     - 
     - no
   * - P8b
     - P7 at density 0.50 (3 threads)
     - 58,736
     - -86.0
     - 
     - 
     - no
   * - P9
     - P7 with the vertical engine 10 um into the west margin
     - 69,391
     - -110.6
     - 
     - 
     - no
   * - P10
     - P7 with every cell padded by one site in global placement
     - 72,024
     - -95.7
     - 
     - 
     - no

Why each was kept or dropped:

- P1: the registers behind every pin class showed where its pins belong
  (r18). No pin faces away from its registers any more except some of the
  horizontal engine's results Q, which also feed the output skid.
- P2: the wrappers had drifted into the middle band. Fenced, the SRAM
  class across the cuts fell by 60%. Setup got worse on the above-row
  write from the horizontal engine to the wrappers at the band's west
  end, which the RTL's registered copy and write stage then took.
- P3: repair buffers of the wrapper nets were allowed into the channels,
  which spread the wrappers and cost timing.
- P4, P6: a 24 um channel under the horizontal engine for all its loop
  pins crowded the strip above the luma row more than it helped.
- P5: the horizontal engine's result bytes 8k to 8k+7 go to luma SRAMs
  k of both layers (and a chroma pair for k of 4 to 7). With the layers
  at opposite ends of the band each result bit ran to two channels about
  150 um apart, over M6 across the SRAM rows. Pairing the two layers of
  one index cut overflow fourfold. Setup got worse in many classes at
  once (strength unit, reset fanout, window buffer), on placement alone.
- P7: the RTL's copies took setup from -309 to -81 ps, and overflow rose
  to 62,921. The new overflow sits in the window buffer's block between
  the engines (x 140 to 200 um, y 80 to 160 um), on M2 to M4 as much as
  M6. The nets there are the shared buffer's own tile-to-tile wiring
  (630 of the 3,000 worst), the vertical engine's results into it (378)
  and the selects into the horizontal engine (267).
- P8a, P8b: a lower density spread little of that block and cost setup.
- P9: the block widened by 10 um, and overflow rose. Moving both engines
  out would overfill the output skid's fence (107% of it).
- P10: padding spread the whole die and not the block, and overflow rose.

The committed layout (P7)
-------------------------

Setup at SS by class after global route (``make x16-top-timing``)::

    slow setup WNS -80.7 ps, hold WNS -3.1 ps; fast setup WNS 92.5 ps, hold WNS 2.4 ps
    setup TNS -13094.8 ps, 828 endpoints failing setup, 4 hold
    read select (to engine pins)    -80.7  u_wbuf.hp_pick[14][0] -> u_hedge/edge_p[502]
    reset fanout                    -66.3  u_core_rst_sync/stage2 -> u_wbuf.g_above_state[2].u_above_gate
    fetch (window buffer)           -51.3  u_seq.smp_beat_q[0] -> u_wbuf.vq_fetch[188]
    strength unit                   -50.2  u_seq.g_assembly[0].beat[37] -> u_bs.stage_bs_h[15]
    window buffer, other            -33.8
    output ports                    -34.0
    write select (from engine pins) +122.8

Engine pins by class after global route (``make x16-top-pins``; slack in
ps against the signed-off budgets, distance from the pin to its registers
in um):

.. list-table::
   :header-rows: 1

   * - Engine, class, edge
     - P0 slack
     - P7 slack
     - P7 distance
   * - horizontal, samples P0-P2, south
     - -158.7
     - -80.7
     - 38
   * - horizontal, samples P0-P2, north
     - -136.4
     - -61.9
     - 50
   * - horizontal, samples Q0-Q2, west
     - -347.6 (east edge)
     - -76.6
     - 73
   * - horizontal, record, west
     - -139.5 (north edge)
     - +24.8
     - 16
   * - horizontal, results Q, north and south
     - -158.8 (west edge)
     - +144.8
     - 54
   * - vertical, record, west
     - -122.9 (north edge)
     - -50.6
     - 24
   * - vertical, control (edge_valid), west
     - +15.5 (north edge)
     - -67.7
     - 45
   * - vertical, samples P0-P2, north
     - -129.6
     - -16.6
     - 13
   * - vertical, samples Q0-Q2, west
     - -7.9
     - +14.1
     - 62

The engine clock leads set at the tree read 36.0 and 35.2 ps too long at
SS on this global route (15.9 and 17.6 ps at FF), by the ECO stage's lead
check run on the global route's parasitics: each engine's registers are
clocked about 36 ps early, which the sample and record inputs lose. The
ECO stage now resizes the leads (+16.1 and +14.7 ps left at SS with
BUFx8), but it has not run on a routed layout.

Static drop on the placed estimate (``make x16-top-ir`` at 166 mW of
cells, which is about twice sign-off's figure) at the engines, before and
after the four added bumps per net over the engines' centre line: 20.4 to
16.2 mV under the horizontal engine and 25.4 to 23.3 mV under the
vertical one (VDD). The worst point of that estimate, 56.4 mV at the east
core edge by the output skid, was not traced.

The picture of the global route is ``runs/r19_top_grt.png``.

Gate
----

The gate for detailed routing is not met: overflow is 62,921 against the
24-channel part's 10,636, and setup after global route is -80.7 ps against
about -36 ps (5% of the period). Detailed routing, extraction, the ECO
stage and sign-off were therefore not run on the top in this record, and
the first pass's routed top is no longer built by the committed files.

Open causes, in order: the density of the shared buffer's block between
the engines, the engines' clock leads (36 ps early at SS), the horizontal
engine's P select (``hp_pick``) and Q samples, ``edge_valid`` of the
vertical engine (still an OR of five terms at the pin), the reset fanout,
and the sequencer to strength-unit paths across the band.
