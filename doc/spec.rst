Burbot-DBF specification
========================

Burbot-DBF is the deblocking filter of the NVR SoC's decoder subsystem. It
filters reconstructed macroblocks of two layers, a base layer and an ROI
enhancement layer, both at full resolution, with the H.264 loop filter on
8-bit 4:2:0 samples, and sends the filtered samples to the frame-store writer.
It is one flat block in ASAP7 on a seven-metal stack, clocked at 712 ps
(1.404 GHz) at the slow corner. What is seen at the ports and registers is in
the Burbot-DBF interface note; this document gives the function, the
structure and the budgets behind it.

Function
--------

Each layer is filtered on its own. A layer's picture is divided into
macroblocks of 16x16 luma and 8x8 samples of each chroma plane, and each
macroblock into 4x4 luma blocks. Luma edges lie on every fourth column and
row; chroma edges on columns and rows 0 and 4 of each macroblock. An edge is
cut into segments of four luma lines, and all lines of a segment share one
boundary strength (bS). A chroma line ``j`` (0 to 7 along the edge) belongs
to luma segment ``j / 2`` of the matching luma edge: chroma edge 0 matches
luma edge 0, and chroma edge 4 matches luma edge 8.

Edge order
~~~~~~~~~~

We filter in the order of H.264, clause 8.7. Macroblocks are taken in
increasing address. Within a macroblock the luma vertical edges are filtered
left to right, then the luma horizontal edges top to bottom, and each chroma
plane likewise. Every edge reads the samples as left by the edges before it,
those of earlier macroblocks included. Note that macroblock ``n``'s
horizontal edges change its columns 12 to 15 before macroblock ``n+1``'s left
edge reads them as ``p`` samples.

Edges on the picture boundary are not filtered.

Boundary strength
~~~~~~~~~~~~~~~~~

Motion information is for P prediction: each 4x4 block has one reference index
(0 to 7) and one motion vector (14-bit horizontal, 12-bit vertical, signed,
quarter samples). Bi-prediction is not supported. For the blocks ``p`` and
``q`` on either side of a segment:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - bS
   * - either macroblock intra, and the edge is a macroblock edge
     - 4
   * - either macroblock intra
     - 3
   * - either block has coded coefficients
     - 2
   * - reference indexes differ, or a motion component differs by 4 or more
     - 1
   * - otherwise
     - 0

Thresholds
~~~~~~~~~~

For luma, ``qPav = (QPp + QPq + 1) >> 1`` from the luma QPs of the two
macroblocks. For chroma each QP is first mapped by
``QPc = QPC[Clip3(0, 51, QPy + chroma_offset)]`` (H.264, Table 8-15), with
the chroma QP offset of the frame header, and ``qPav`` is the rounded
average of the two ``QPc``.

``indexA = Clip3(0, 51, qPav + offsetA)`` and
``indexB = Clip3(0, 51, qPav + offsetB)``, where each offset is the sum of the
frame header's slice offset, the layer's offset and the offset of the ROI
class of the macroblock that holds ``q0`` (the current macroblock). The
register offsets come from the committed set (see the interface note).
``alpha = ALPHA[indexA]``, ``beta = BETA[indexB]``, and for bS 1 to 3
``tc0 = TC0[indexA][bS - 1]``.

.. list-table:: Threshold tables (H.264, Tables 8-16 and 8-17)
   :header-rows: 1

   * - index
     - ALPHA
     - BETA
     - TC0 bS 1, 2, 3
   * - 0 to 15
     - 0
     - 0
     - 0, 0, 0
   * - 16
     - 4
     - 2
     - 0, 0, 0
   * - 17
     - 4
     - 2
     - 0, 0, 1
   * - 18
     - 5
     - 2
     - 0, 0, 1
   * - 19
     - 6
     - 3
     - 0, 0, 1
   * - 20
     - 7
     - 3
     - 0, 0, 1
   * - 21
     - 8
     - 3
     - 0, 1, 1
   * - 22
     - 9
     - 3
     - 0, 1, 1
   * - 23
     - 10
     - 4
     - 1, 1, 1
   * - 24
     - 12
     - 4
     - 1, 1, 1
   * - 25
     - 13
     - 4
     - 1, 1, 1
   * - 26
     - 15
     - 6
     - 1, 1, 1
   * - 27
     - 17
     - 6
     - 1, 1, 2
   * - 28
     - 20
     - 7
     - 1, 1, 2
   * - 29
     - 22
     - 7
     - 1, 1, 2
   * - 30
     - 25
     - 8
     - 1, 1, 2
   * - 31
     - 28
     - 8
     - 1, 2, 3
   * - 32
     - 32
     - 9
     - 1, 2, 3
   * - 33
     - 36
     - 9
     - 2, 2, 3
   * - 34
     - 40
     - 10
     - 2, 2, 4
   * - 35
     - 45
     - 10
     - 2, 3, 4
   * - 36
     - 50
     - 11
     - 2, 3, 4
   * - 37
     - 56
     - 11
     - 3, 3, 5
   * - 38
     - 63
     - 12
     - 3, 4, 6
   * - 39
     - 71
     - 12
     - 3, 4, 6
   * - 40
     - 80
     - 13
     - 4, 5, 7
   * - 41
     - 90
     - 13
     - 4, 5, 8
   * - 42
     - 101
     - 14
     - 4, 6, 9
   * - 43
     - 113
     - 14
     - 5, 7, 10
   * - 44
     - 127
     - 15
     - 6, 8, 11
   * - 45
     - 144
     - 15
     - 6, 8, 13
   * - 46
     - 162
     - 16
     - 7, 10, 14
   * - 47
     - 182
     - 16
     - 8, 11, 16
   * - 48
     - 203
     - 17
     - 9, 12, 18
   * - 49
     - 226
     - 17
     - 10, 13, 20
   * - 50
     - 255
     - 18
     - 11, 15, 23
   * - 51
     - 255
     - 18
     - 13, 17, 25

``QPC[i] = i`` for ``i`` below 30, and for ``i`` = 30 to 51 it is 29, 30,
31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39,
39.

Line filter
~~~~~~~~~~~

A line crosses the edge with samples ``p3 p2 p1 p0 | q0 q1 q2 q3``. All
arithmetic is on integers; ``>>`` rounds toward minus infinity and
``Clip1(x) = Clip3(0, 255, x)``. A line is filtered only if
``bS != 0``, ``|p0 - q0| < alpha``, ``|p1 - p0| < beta`` and
``|q1 - q0| < beta``. Let ``ap = |p2 - p0|`` and ``aq = |q2 - q0|``.

For bS 1 to 3:

* ``tc = tc0 + (ap < beta) + (aq < beta)`` for luma, ``tc0 + 1`` for chroma.
* ``delta = Clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)``,
  ``p0' = Clip1(p0 + delta)``, ``q0' = Clip1(q0 - delta)``.
* Luma only: if ``ap < beta``,
  ``p1' = p1 + Clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >> 1) - (p1 << 1)) >> 1)``,
  and ``q1'`` likewise with ``aq``, ``q2``, ``q1``.

For bS 4, luma, on the p side (the q side is symmetric):

* If ``ap < beta`` and ``|p0 - q0| < (alpha >> 2) + 2``:
  ``p0' = (p2 + 2p1 + 2p0 + 2q0 + q1 + 4) >> 3``,
  ``p1' = (p2 + p1 + p0 + q0 + 2) >> 2``,
  ``p2' = (2p3 + 3p2 + p1 + p0 + q0 + 4) >> 3``.
* Otherwise ``p0' = (2p1 + p0 + q1 + 2) >> 2``.

For bS 4, chroma: ``p0' = (2p1 + p0 + q1 + 2) >> 2`` and
``q0' = (2q1 + q0 + p1 + 2) >> 2``.

Samples that no rule names are unchanged.

ROI classes
~~~~~~~~~~~

Each layer has a map of 2-bit classes, one per macroblock, built at each
frame start from the regions of the frame header (interface note, Parameter
beats). The class selects one of four class offsets.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - input ports
     - ``dbf_in_port``
     - registered-ready skid buffers for samples and parameters
   * - sequencer
     - ``dbf_seq``
     - frame alignment, header and region decode, descriptors, sample beat tags
   * - strength unit
     - ``dbf_bs``
     - bS, alpha, beta and tc0 for every edge, left and above side information
   * - working buffer
     - ``dbf_wbuf``
     - vertical and horizontal windows of each stream, and the transposer
   * - vertical engine
     - ``dbf_vedge``
     - ``LANES`` lanes of ``dbf_filter`` at fixed taps
   * - horizontal engine
     - ``dbf_hedge``
     - the same, on columns
   * - above-row store
     - ``dbf_above``
     - 28 SRAMs with read and write staging
   * - ROI map store
     - ``dbf_roi``
     - 8 SRAMs and the rasterizer
   * - output port
     - ``dbf_out_port``
     - chroma beat assembly and skid buffer
   * - register slave
     - ``dbf_regs``
     - AXI4-Lite slave and the offset registers
   * - wrappers
     - ``dbf_sram_256x64``, ``dbf_clock_gate``, ``dbf_reset_sync``
     - one SRAM, one clock gate, one reset synchronizer

``LANES`` (4 to 16, set to 4) is the one sizing parameter: the lanes of each
engine. At 16 lanes one slot filters a whole luma edge of a macroblock (16
lines), or one chroma edge of both planes (8 lines each).

Streams and strips
~~~~~~~~~~~~~~~~~~

Both engines work on strips of 64 samples, so one datapath serves luma and
chroma. A vertical luma strip is 16 rows by 4 columns of a macroblock. A
vertical chroma strip is the same four columns of Cb (8 rows, lanes 0 to 7)
and Cr (8 rows, lanes 8 to 15). A horizontal strip is the transpose: 4 rows by
16 luma columns, or 4 rows of 8 Cb and 8 Cr columns.

A stream is one layer's luma or chroma, so there are four on each side. Each
edge of a stream takes the strip on its left (or above), ``P``, and the strip
on its right (or below), ``Q``. After the edge, ``P`` is final for this pass
and leaves, and ``Q`` becomes the next edge's ``P``. Each vertical stream
therefore sees one edge per input strip, in raster order along the row of
macroblocks. The first edge of each row is the picture's left boundary and is
not filtered; its ``P`` is the last strip of the previous row, which leaves.
One flush step at frame end lets the last strip leave.

On the horizontal side the strips of one macroblock are its four luma row
strips (two for chroma). The first ``P`` of a macroblock is the above strip,
rows -4 to -1 (chroma -4 to -1, of which only -2 and -1 are read), from the
above-row store, or zero in the top macroblock row. After the last edge, rows
12 to 15 (chroma 6 and 7) are written to the above-row store and, in the
bottom macroblock row, also leave on the output.

The engines run in slots of one cycle, repeating base luma, enhancement luma,
chroma. The chroma slot serves both chroma streams in macroblock order. An
edge's filtered samples reach the next edge of the same stream three cycles
later through three register stages: read select, filter and write select.
A window is a shift register that moves one strip per edge of its stream, past
fixed filter taps, so that a lane reads and writes fixed positions and each
select is a choice of stream. The filter's threshold compares run in the
read stage and its final choice between filtered and unfiltered values in
the write stage, so that each of the three stages fits the clock.

Segment 3 of each horizontal edge of macroblock ``n`` (luma columns 12 to
15, chroma columns 6 and 7 of each plane) must be filtered before
macroblock ``n+1``'s left edge reads those columns as ``p`` samples. At that
time they are the strip that waits as ``P`` in the vertical window, and
they are filtered there as corner segments, after ``n``'s last vertical
edge has passed over their rows and before ``n+1``'s left edge reads them,
one segment per issue on four lanes. Lane ``c`` takes column ``c`` of the
four, with the rows above the edge as ``p3`` to ``p0`` and those below as
``q0`` to ``q3``. The segments go top to bottom, so each reads the rows left
by the one above it, and the segment of the macroblock edge reads its ``p``
rows from the above register and writes them back there. The horizontal
edge records carry bS 0 on segment 3.

* At 4 lanes the horizontal engine filters the segments, in the passes that
  segment 3 of each horizontal edge would otherwise take. A horizontal edge
  takes three passes, and its segment 3 columns, final before the edge
  starts, pass beside the engine to the output and the above-row store.
  Segment ``k`` issues once the last vertical edge has passed over its rows
  (luma pass ``k``, chroma passes ``k`` and ``k + 2``), and each pass of
  ``n+1``'s left edge waits for the segments that write the rows it reads.
  On the horizontal side a chroma strip is held in the engine's order (Cb
  columns 0 to 3, Cr columns 0 to 3, Cb and Cr columns 4 and 5, then Cb
  and Cr columns 6 and 7), so that segment 3 fills one pass as in luma.
* At 16 lanes the vertical engine filters them on lanes 0 to 3, in a slot
  of their own after the last vertical edge. The corner columns of the
  above register are held in a register of their own, so that the rest of
  the above register has no path to or from the vertical engine.

Columns 13 to 15 of ``n`` are final only after ``n+1``'s left edge, so the
horizontal engine works on ``n`` while the vertical engine works on ``n+1``.
The strength unit runs at least one macroblock ahead of the vertical engine.

Slot table
~~~~~~~~~~

One slot counter in the working buffer drives both engines. It repeats base
luma, enhancement luma and chroma, one slot per cycle, and it never stalls.
At ``LANES`` below 16 each edge takes ``16 / LANES`` passes in successive
rounds of its stream's slot, and the stream's window moves after the last
pass. At 4 lanes a stream has 16 rounds per macroblock pair on each engine.
On the vertical engine a luma slot takes a macroblock's four edges of four
passes, and the chroma slot both layers' two edges of four passes. On the
horizontal engine a luma slot takes the four corner segments of ``n`` and
the four edges of ``n-1`` in three passes each, and the chroma slot the two
corner segments and the two edges of three passes of each layer. A pair
therefore takes 3 x 16 = 48 cycles, and both engines issue in every cycle.

The table is a cycle trace of one pair in the steady state at 4 lanes. It
comes from the bench's ``workload`` run (``+test=workload +seed=1``) in the
simulator at commit 3806acb, with a monitor bound into the design that
printed the slot counter and the strobes of each unit in every cycle (the
monitor is not part of the repository). The same run prints
``FIGURE pair_cycles 48.00`` and ``FIGURE frame_pair_cycles 48.31``, the
second over whole 60 x 5 frames with up to two regions per layer. Cycle 0
is the cycle in which the vertical engine issues the first base luma pass
of macroblock ``n`` (column 30 of row 2 in the second frame).

The notation is B and E for the layers, BL, EL, BC and EC for the streams,
``k`` for the edge at column or row ``4k``, ``p`` for the pass (lanes ``4p``
to ``4p + 3`` of the edge, or the engine order of a horizontal chroma strip),
``c`` for the corner segment of horizontal edge ``k`` (``c0`` to ``c3``) and
``kind`` as in the interface note (Filtered beats). A sample beat is shown
in the cycle in which the working buffer takes it, and an above-row access
in the cycle in which the working buffer requests it.

=====  ====  ============  =============  ===============  =================  ============
Cycle  Slot  Sample beat   Vertical pass  Horizontal pass  Above-row request  Output beat
=====  ====  ============  =============  ===============  =================  ============
0      BL    B n Cr        BL n k0 p0     BL n-1 c3
1      EL    E n luma 0    EL n-1 k3 p3   EL n-1 c2        wr EC n-2
2      C     E n luma 1    BC n k0 p0     EC n-1 c0                           E n-2 kind 4
3      BL    E n luma 2    BL n k0 p1     BL n-1 k0 p0                        E n-2 kind 5
4      EL    E n luma 3    EL n k0 p0     EL n-1 c3
5      C     E n Cb        BC n k0 p1     EC n-1 c1
6      BL    E n Cr        BL n k0 p2     BL n-1 k0 p1
7      EL                  EL n k0 p1     EL n-1 k0 p0
8      C                   BC n k0 p2     BC n-1 k0 p0
9      BL                  BL n k0 p3     BL n-1 k0 p2
10     EL    B n+1 luma 0  EL n k0 p2     EL n-1 k0 p1
11     C                   BC n k0 p3     BC n-1 k0 p1
12     BL                  BL n k1 p0     BL n-1 k1 p0                        B n-1 kind 0
13     EL                  EL n k0 p3     EL n-1 k0 p2
14     C                   BC n k1 p0     BC n-1 k0 p2     rd BL n
15     BL                  BL n k1 p1     BL n-1 k1 p1
16     EL                  EL n k1 p0     EL n-1 k1 p0     rd BC n            E n-1 kind 0
17     C                   BC n k1 p1     BC n-1 k1 p0
18     BL                  BL n k1 p2     BL n-1 k1 p2     rd EL n
19     EL                  EL n k1 p1     EL n-1 k1 p1
20     C                   BC n k1 p2     BC n-1 k1 p1
21     BL                  BL n k1 p3     BL n-1 k2 p0                        B n-1 kind 1
22     EL    B n+1 luma 1  EL n k1 p2     EL n-1 k1 p2
23     C                   BC n k1 p3     BC n-1 k1 p2
24     BL                  BL n k2 p0     BL n-1 k2 p1
25     EL                  EL n k1 p3     EL n-1 k2 p0     wr BC n-1          E n-1 kind 1
26     C                   EC n k0 p0     BC n c0                             B n-1 kind 4
27     BL                  BL n k2 p1     BL n-1 k2 p2                        B n-1 kind 5
28     EL                  EL n k2 p0     EL n-1 k2 p1
29     C                   EC n k0 p1     BC n c1
30     BL                  BL n k2 p2     BL n-1 k3 p0                        B n-1 kind 2
31     EL                  EL n k2 p1     EL n-1 k2 p2
32     C                   EC n k0 p2     EC n-1 k0 p0
33     BL                  BL n k2 p3     BL n-1 k3 p1
34     EL    B n+1 luma 2  EL n k2 p2     EL n-1 k3 p0                        E n-1 kind 2
35     C                   EC n k0 p3     EC n-1 k0 p1
36     BL                  BL n k3 p0     BL n-1 k3 p2
37     EL                  EL n k2 p3     EL n-1 k3 p1
38     C                   EC n k1 p0     EC n-1 k0 p2     wr BL n-1
39     BL                  BL n k3 p1     BL n c0                             B n-1 kind 3
40     EL                  EL n k3 p0     EL n-1 k3 p2     rd EC n
41     C                   EC n k1 p1     EC n-1 k1 p0
42     BL                  BL n k3 p2     BL n c1          wr EL n-1
43     EL                  EL n k3 p1     EL n c0                             E n-1 kind 3
44     C                   EC n k1 p2     EC n-1 k1 p1
45     BL                  BL n k3 p3     BL n c2
46     EL    B n+1 luma 3  EL n k3 p2     EL n c1
47     C     B n+1 Cb      EC n k1 p3     EC n-1 k1 p2
=====  ====  ============  =============  ===============  =================  ============

The trace shows where the 48 cycles go:

* Both engines issue in every cycle. Over the bench's steady-state window
  (rows 1 to 3 of the second frame, 180 pairs in 8,640 cycles) the pattern
  repeats unchanged across row ends. Only the above-row reads of the top
  row drop out.
* In each stream corner segment ``k`` of ``n`` follows the last vertical
  edge's pass over its rows by one round, and ``n+1``'s left edge follows
  the segments without a gap (base luma: edge 3 at cycles 36 to 45, the
  segments at 39 to 48, and ``n+1``'s edge 0 from cycle 48 on). The
  enhancement luma stream runs one round behind the base luma stream,
  because its sample beats enter after the base beats.
* The horizontal engine takes ``n-1``'s edges between the segments. A luma
  edge's last pass also reads the segment 3 columns, which ``n``'s left
  edge has written one round or more before. The base chroma segments of
  ``n`` come between the horizontal edges of ``n-1`` of both layers.
* The sample input waits for room. A base luma beat enters in the cycle
  after the last pass of the edge that empties its input strip (cycles 10,
  22, 34 and 46), and the chroma and enhancement beats follow in order, 12
  beats in 48 cycles. The vertical engine never waits for samples in the
  window. The tightest margin is the base Cr beat, which enters two cycles
  before the first chroma pass of its macroblock.
* A filtered beat leaves three cycles after the last pass of its edge, or
  one cycle later behind a Cr beat, and a chroma edge 1 gives its Cb and Cr
  beats in successive cycles, 12 beats in 48 cycles.
* Each above-row SRAM group (the luma or chroma rows of one layer) sees one
  read and one write per pair. Every read is requested 10 to 25 cycles
  before the corner segment that first uses it.

With ``DBF_LANES`` set to 16 the same run prints ``FIGURE pair_cycles
24.00``. The vertical engine then filters the corner segments, and is busy
in every cycle, 12 with edges and 12 with corner segments, while the
horizontal engine, the sample input and the output are busy in 12 of 24
(96-channel part, Throughput).

Window occupancy
~~~~~~~~~~~~~~~~

Per stream, in strips of 64 samples:

.. list-table::
   :header-rows: 1

   * - Store
     - Luma
     - Chroma
     - Why
   * - vertical input
     - 4
     - 2 (the Cb and Cr beats)
     - Base strips wait 38 cycles for their first pass at 4 lanes (23 at
       16 lanes), and all four are full for 44 cycles of each pair (20 of
       24 at 16 lanes). Both chroma beats are live until the second chroma
       edge.
   * - vertical ``P``
     - 1
     - 1
     - the left strip of the next edge, in which the corner segments are
       filtered
   * - tile buffer
     - 4
     - 2
     - collects a macroblock's vertically final columns and is read by the
       horizontal engine as rows; a column write waits until the row that
       shares its tiles has been read
   * - horizontal ``P``
     - 1
     - 1
     - the upper strip of the next edge
   * - above strip
     - 1
     - 1/2
     - requested 10 to 25 cycles before the corner segment that first uses
       it and writes it back at 4 lanes (7 at 16 lanes)

That is 11 strips for each luma stream and 6.5 for each chroma stream, 35
strips or 17,920 flops in all, plus the engines' stage registers and a
128-bit register for the ``p`` rows of a corner segment. At 4 lanes two
more registers per slot hold the horizontal engine's earlier passes of
``P`` until the edge's one output transfer, and a 128-bit register carries
the ``Q`` rows of the segment 3 columns beside the engine.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The strength unit drives each engine with edge records, one per edge, one
per corner segment and one per flush step, on three valid/ready streams per
engine: base luma, enhancement luma and chroma (base and enhancement chroma
in macroblock order). At 4 lanes the corner segments travel on the
horizontal streams. A horizontal luma stream sends a macroblock's four
corner segments and then its four edges. The horizontal chroma stream takes
the layers in turns of a macroblock's edges and the next macroblock's
corner segments, after a first turn of each layer's first segments, so that
it sends the base segments of ``n`` between the edges of ``n-1`` of the two
layers. At 16 lanes the corner segments travel on the vertical streams. A
vertical luma stream then sends a macroblock's four edges and then its four
corner segments, and the vertical chroma stream sends both layers' edges of
a macroblock and then both layers' corner segments.
The record type ``dbf_edge_t`` is declared in ``dbf_pkg``:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``layer``
     - 1
     - 0 base, 1 enhancement
   * - ``chroma``
     - 1
     - chroma stream
   * - ``mbx``, ``mby``
     - 8, 8
     - macroblock position
   * - ``k``
     - 2
     - strip or edge index in the macroblock (luma 0 to 3, chroma 0 and 1)
   * - ``flush``
     - 1
     - vertical: no input strip; ``P`` leaves unfiltered (frame end)
   * - ``corner``
     - 1
     - segment 3 of horizontal edge ``k``, filtered in the vertical ``P``
       strip (and the above register for ``k`` 0); no input strip, nothing
       leaves
   * - ``first``
     - 1
     - vertical: first strip of the frame in its stream; nothing leaves
   * - ``top``
     - 1
     - horizontal: top macroblock row; the above strip is zero
   * - ``bottom``
     - 1
     - horizontal: bottom macroblock row; rows 12 to 15 (chroma 6 and 7) also leave
   * - ``frame``
     - 8
     - frame number, for the output sidebands
   * - ``bs``
     - 4 x 3
     - bS of each segment, 0 where the segment is not filtered; 0 in
       segment 3 of a horizontal record, and segment 3's bS in all four of
       a corner record
   * - ``alpha``, ``beta``
     - 8, 5
     - thresholds of the edge
   * - ``tc0``
     - 4 x 5
     - tc0 of each segment

Lane ``i`` of a luma edge is line ``i`` and belongs to segment ``i / 4``.
Lane ``i`` of a chroma edge is Cb line ``i`` for ``i`` below 8 and Cr line
``i - 8`` otherwise, and belongs to segment ``(i mod 8) / 2``. A corner
record uses lanes 0 to 3 only: luma columns 12 to 15, or columns 6 and 7
of Cb (lanes 0 and 1) and of Cr (lanes 2 and 3).

The sequencer tags sample beats for the working buffer. While a frame is open
for samples, it presents the layer and the beat index (0 to 5) of the beat at
the head of the sample skid, and the working buffer takes that beat when it
has room. Outside an open frame the sequencer discards beats up to the next
frame start.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource per macroblock pair
     - Need
     - Cycles at 16 lanes
     - Busy cycles at 4 lanes, traced
   * - vertical engine
     - 128 luma and 64 chroma line filters; at 16 lanes also 12 corner
       segments
     - 24
     - 48 of 48
   * - horizontal engine
     - 96 luma and 48 chroma line filters, segment 3 excluded; at 4 lanes
       also 12 corner segments
     - 12
     - 48 of 48
   * - sample input
     - 768 bytes, 12 beats
     - 12
     - 12 of 48
   * - filtered output
     - 12 beats (16 in the bottom row)
     - 12
     - 12 of 48
   * - parameter input
     - 8 beats
     - 8
     - 8 of 48
   * - each above-row SRAM
     - one read and one write of its layer
     - 2 of 24
     - 2 of 48

At 4 lanes the horizontal engine filters the 12 corner segments of a pair
in the passes that segment 3 of its edges no longer takes, so a pair takes
48 cycles, the goal. At 16 lanes a whole edge is one issue, and a
macroblock's four vertical edges and four corner segments are a chain of
eight dependent issues of its stream three cycles apart, so a pair takes 24
cycles against the goal of 12. The last column is counted from the trace of
the workload run over the bench's steady-state window (see Slot table),
which leaves out the bottom row. The bottom macroblock row sends 16 beats
per pair, fewer than the engines' cycles at either lane count. The 16-lane
rate is derived in 96-channel part, Throughput.

``LANES`` is 4, because a lane costs about 1,500 cells at 712 ps and the
windows do not shrink with it (runs r01 and r03): 16 lanes gave 141,500
cells at the first synthesis and 4 lanes 104,600, then 96,800 after the
windows were cut. A pair then takes 48 cycles (``FIGURE pair_cycles
48.00``, Slot table), or 29.25 M pairs/s at 1.404 GHz, against the 23.3 M
pairs/s of 24 channels of 4K30 (240 x 135 macroblocks). In the workload
run's whole frames (``FIGURE frame_pair_cycles 48.31``, Slot table, a
figure rounded to 0.01) the 120 pairs of the top and bottom rows take about
5,850 of the frame's 14,490 cycles, about 93 more than at 48 cycles each.
Scaled with the frame's width, as an upper bound, a 240 x 135 frame takes
48 x 32,400 + 4 x 93 = 1,555,572 cycles, or 48.01 cycles per pair, against
the 60.19 that 24 channels allow. The part therefore serves 24 channels
with 20% of its cycles to spare for stalls at its ports.

Memories
--------

All 36 memories are ``fakeram_256x64`` (16.72 x 42.0 um), behind
``dbf_sram_256x64``. The wrapper registers the request and the read data next
to the macro, so read data is valid three cycles after the request, and the
user registers it again. The macro has no write mask.

The macro's clock passes a clock gate in the wrapper, so that the macro sees
a rising edge only in a cycle in which it reads or writes. The macro view
charges its clock pin on every edge, enabled or not, and in the ``workload``
run the above-row macros are enabled in under 4% of cycles and the ROI
macros in under 0.1%. The gate's enable is the wrapper's chip-enable
register, the same register that drives the macro's ``ce_in``. It is
launched by the edge before the one that the gate passes, and the gate's
latch is transparent only while the clock is low, so the enable settles one
register delay after that earlier edge and is steady long before the latch
closes at the rising edge. The gate's clock pin is tapped from the ungated
tree so that the macro's clock pin still leads the wrapper's input registers,
which the read path needs. In ``test_mode`` the gate is open, as every other
clock gate is. The address, write-enable and direct write-data registers of
the wrapper load through a second gate, on the request itself, since the
macro reads them only in the cycle that the chip-enable register marks.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros per layer
     - Address
     - Word
   * - luma rows
     - 8 (row 12 + ``m / 2``, half ``m mod 2``)
     - macroblock column
     - 8 pixels of one row, pixel ``i`` in byte ``i``
   * - chroma rows
     - 4 (Cb row 6, Cb row 7, Cr row 6, Cr row 7)
     - macroblock column
     - 8 pixels of one row
   * - side information
     - 2 (bits 63:0 and 127:64)
     - macroblock column
     - bottom-row side record
   * - ROI map
     - 4 (bank ``w mod 4``)
     - ``w / 4``
     - classes of macroblocks ``32w`` to ``32w + 31`` in raster order, class ``i`` in bits ``2i+1:2i``

The side record of a macroblock holds its bottom 4x4 blocks 12 to 15: bits
``[30c+29:30c]`` hold block ``12 + c`` as in the descriptor payload, bit 120
the intra flag and bits ``[126:121]`` the luma QP.

A frame must be at least 4 macroblocks wide, so the above-row write of
macroblock ``(x, y)`` always lands before the read for ``(x, y+1)``. The ROI
rasterizer builds each 32-class word in flops and writes whole words, and the
strength unit waits for the first word of each layer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port, 52 x 27 MHz
     - 712 ps
     - everything except the register slave
   * - ``axi_clk``
     - port, ``core_clk`` divided by 2 in the SoC, rising edges aligned
     - 1424 ps
     - AXI4-Lite slave and registers

The clocks are synchronous. Paths between them are single-cycle paths with no
synchronizer. The shadow offset set sits on ``core_clk`` and loads over those
paths. Core events that the register slave reads (commit done, frame start)
are held for two core cycles, so each spans exactly one ``axi_clk`` edge.

Each reset pin passes a ``dbf_reset_sync`` of two flops without asynchronous
clear, and every flop of its domain resets synchronously from the last stage.
The ready and valid outputs of the domain are ANDed with the inverse of the
same stage, so no transfer completes while the logic behind it is in reset.
Every clock gate over flops with a reset has the reset in its enable, and no
port register sits behind a clock gate. The shadow offset set resets only
while both synchronized resets are active, so a core reset alone keeps the
committed set. The reset lengths and the effect of each reset alone are in
the interface note.

Every control flop resets synchronously, and every clock gate over reset
flops opens while the reset is active, so one cycle of the synchronized
reset clears the domain, its pipelines and its handshakes. The minimum of 4
cycles of the domain's clock at the pin gives at least 3 cycles of reset
inside, whatever the pin's phase against the clock, and the SRAM contents
need no reset because every read is preceded by a write in the same
frame.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 712 ps and 1424 ps
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Floorplan
---------

The die is a 1.6:1 rectangle sized for 60% utilization from the area of
the synthesized netlist: 42,479 um2 with the SRAMs (25,281 um2) over 0.60
gives 70,800 um2 of core, or 336.6 x 210.4 um at 1.6:1. With 1.08 um
between die and core, on whole rows of 0.27 um, the die is 340 x 212 um and
the core 337.84 x 209.84 um (777 rows), which the synthesized netlist fills
to 59.9%.

* South band, two rows of six mirrored pairs: the 24 luma and chroma row
  macros, base layer west and enhancement east, luma rows on the north
  side. The two macros of a pair face each other across a 10 um pin
  channel, which holds their input registers and hold buffers.
* North band, one row of six pairs: the 4 side-information and 8 ROI
  macros, split to leave the middle of the north edge for clock, reset,
  AXI and scan pins. Pins that do not fit there lie on M5 and M7 over the
  band, above the macros' M1 to M4 obstructions.
* Both bands stop about 35 um short of the west and east edges, so that
  the 653 west pins (sample and parameter inputs) and the 542 east pins
  (filtered output) have their registers at the edge.
* The core reset synchronizer sits in a small fence at the middle of the
  west edge. The sample input's ready has 712 - 463 - 21 = 228 ps from the
  clock and the filtered output's valid 712 - 320 - 21 = 371 ps, so the gate
  copy for the west ports is short and the east one has the die's width.
* Power: followpins on M1 and M2, M5 straps 0.408 um wide every 2.7 um
  (1.2 um wide over each SRAM, down to its M4 supply bars), M6 straps
  0.416 um wide in VDD and VSS pairs every 4.1667 um straddling the bump
  rows, and M7 straps 0.544 um wide every 5.0 um. The grid takes 25.4% of
  the M6 tracks and 26.9% of the M7 tracks (run r13).

96-channel part
---------------

The 96-channel part is the same RTL at 16 lanes per engine, built with the
design define ``DBF_LANES`` set to 16 in the design description of each of its
levels. ``dbf_pkg`` keeps 4 lanes without the define, so the 24-channel part
elaborates as before. A pair then takes 24 cycles (Throughput below), on
the same clocks, modes, port names and port budgets.

At about 144,000 cells the part is over the 110,000 cells that sign-off
handles in one level, so the two edge engines are hardened blocks and the
top keeps everything else with the 36 SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instance
     - Cells at first synthesis
     - Area (um2)
   * - top ``burbot_dbf_x16``
     - ``burbot_dbf``
     - (top)
     - 82,261 with the 36 SRAMs
     - 40,585 with the SRAMs (25,281)
   * - vertical engine ``dbf_vedge``
     - ``dbf_vedge``
     - ``u_vedge``
     - 31,114
     - 3,832
   * - horizontal engine ``dbf_hedge``
     - ``dbf_hedge``
     - ``u_hedge``
     - 31,024
     - 3,804

Each engine carries one scan chain per group of four lanes (4 at 16 lanes),
whose inputs the RTL takes straight from the top's ``scan_in[3:0]`` (vertical
engine) and ``scan_in[7:4]`` (horizontal engine). Top chains 0 to 7 therefore
start inside an engine and continue through top flops from the engine's
``scan_out`` pin.

Throughput
~~~~~~~~~~

At 16 lanes the vertical engine is busy 24 of 24 cycles in the steady state,
12 with edges and 12 with corner segments, and the horizontal engine, the
sample input and the filtered output 12 of 24 each. The bench's
``workload`` run at 16 lanes (``+test=workload +seed=1``, simulator, commits
5243104 and 3806acb, whose 16-lane netlists are the same) prints ``FIGURE
pair_cycles 24.00`` over rows 1 to 3 of its frames
and ``FIGURE frame_pair_cycles 24.23`` over whole 60 x 5 frames with up to
two regions per layer. The 120 pairs of the top and bottom rows take 2,949
of the frame's 7,269 cycles, 69 more than at 24 cycles each, all in the
frame start and top row, since the bottom row's 16 output beats per pair fit
in 24 cycles. Scaled with the frame's width, as an upper bound, a 240 x 135
frame takes 24 x 32,400 + 4 x 69 = 777,876 cycles, or 24.01 cycles per
pair, against the 15.0 that 96 channels of 4K30 allow (1.404 GHz over 93.3
M pairs/s). The part therefore serves 60 channels of 4K30, and the goal of
96 is missed. The horizontal corner segments of the 4-lane part do not help
here, since at 16 lanes the rate is set by the chain of a macroblock's eight
dependent vertical issues (Throughput), not by the engines' load.

Outline
~~~~~~~

The outline is fixed from the first synthesis of all three levels: 40,585 +
3,832 + 3,804 = 48,221 um2 of cells and SRAMs over 0.60 gives 80,368 um2 of
core, or 358.6 x 224.1 um at 1.6:1. With 1.08 um between die and core the
die is 362 x 226 um and the core 359.84 x 223.84 um (80,547 um2, 829 rows),
which the three netlists fill to 59.9%. Each engine's footprint holds its
own cells at 60%, and the top starts at 60% around the engines and SRAMs.

Engine boundary
~~~~~~~~~~~~~~~

Each engine's inputs go straight into its read registers and its results
leave its result registers, so the boundary splits the read-select and
write-select paths of the window buffer. The budgets are taken from those
paths in the 24-channel part's routed layout at 4 lanes (Release 1.1),
with one mux level of about 45 ps added per factor of four in lanes for the
wider selects and their wires. They count from the mean clock arrival at
the registers, as the port budgets do.

.. list-table::
   :header-rows: 1

   * - Pins
     - Input or output delay, max (ps)
     - Min (ps)
     - Left inside the engine at SS (ps)
   * - ``edge_p``, ``edge_q``
     - 300
     - 10
     - 391 less setup
   * - edge record (``edge_valid``, and one copy for each group of four
       lanes of ``edge_chroma``, ``edge_pass``, ``edge_bs``, ``edge_tc0``,
       ``edge_alpha``, ``edge_beta``)
     - 225
     - 10
     - 466 less setup, for the lane decisions
   * - ``result_p``, ``result_q``
     - 400
     - 0
     - 291 from the clock to the pin

Lane i takes the record copy of group i / 4, and the window buffer loads
every copy with the same record from a register of its own at that
group's pins. An engine's results change only at an edge at which its
read stage holds a valid read, or while reset is asserted, when they load
the filter of the lines offered a cycle before. At every other edge they keep
their values, since the result registers load through a clock gate, so
results stay steady between reads. In shift mode every port has 4 ns, as at
the top. The top's side of the
split needs its read selects within 300 ps and its write groups, output
skid and SRAM staging within 400 ps of an engine's pins. At 1.1's figures
the write side took 446 to 520 ps behind the engine, so the flat timing run
across the hierarchy is the judge of the split.

The engine's die is 99.36 x 64.8 um (core 97.2 x 62.64 um), which its
synthesized cells (31,934 and 32,080 at 16 lanes) fill to 62.5% and
62.3% of the footprint. Its signals route on M2 to M5. Its M6 carries only
the grid's straps, which are its supply pins, so the top routes over an
engine on M6 and M7. Each of the 2,253 signal pins faces the top's
registers that it reads or writes: the Q samples come from the input
slots and the shared buffer to the west, the results P go east, and the
loop through the P strips closes north and south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Contents
     - Pins
     - Least pitch (um)
   * - west
     - M4
     - samples Q of lanes 15 to 0 (south to north), each group's record
       copy after its lanes, clock, reset, test and scan pins in the middle
     - 717
     - 0.048
   * - east
     - M4
     - results P of lanes 15 to 0
     - 512
     - 0.096
   * - north
     - M5
     - samples P and results Q of lanes 0 to 7
     - 512
     - 0.096
   * - south
     - M5
     - samples P and results Q of lanes 8 to 15
     - 512
     - 0.096

Each engine's clock pin is tapped from the top's tree early by the
engine's own insertion delay (about 126 to 129 ps at SS and 79 to 81 ps
at FF), so that its registers line up with the window registers.

Power and scan
~~~~~~~~~~~~~~

The SoC is taken to land bumps for each rail on the M7 straps on a 50 um
grid, at x = 31 + 50i (seven columns) and y = 13 + 50j (five rows), so no
core edge lies more than 12 um beyond a row. The top's grid is the
24-channel part's, its M6 straps shifted to cross those rows, and its M7
straps land on each engine's M6 supply straps. The part's static drop per
rail is the top's drop under an engine plus that engine's own worst drop,
against 3%.

The 32 scan chains stay on the same ports, one of them for the
``axi_clk`` flops. Chains 0 to 7 each start with one engine chain (about
625 flops) and continue through top flops, and every chain stays within
1,500 flops.

Test
----

Full scan with 32 chains of at most 1,500 flops, ``axi_clk`` flops on chains
of their own. Flops are swapped for scan flops after the floorplan and
stitched by location after global placement. Clock gates take ``test_mode``
on their test enable, and reset synchronizers are bypassed in ``test_mode``.
