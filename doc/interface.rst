Burbot-DBF interface
====================

Burbot-DBF takes reconstructed macroblocks of a base layer and an ROI
enhancement layer on the sample input, their coding parameters on the
parameter input, and returns deblocked samples on the filtered output. Software
sets the filter offsets over an AXI4-Lite slave. This note gives what is seen
at the ports and registers. The filter itself, the unit structure and the
timing budgets are in the Burbot-DBF specification.

All data ports are on ``core_clk``. A transfer happens on a rising edge of
``core_clk`` where valid and ready are both 1. Once ``flt_out_valid`` is 1,
it and the beat with its sidebands stay unchanged until the transfer, unless a
core reset intervenes. Bytes are packed little end
first: byte ``b`` of a beat is ``data[8*b+7:8*b]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.404 GHz (712 ps)
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, ``core_clk`` divided by 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Register slave reset, active low
   * - ``smp_in_data``
     - in
     - 512
     - core
     - Sample beat
   * - ``smp_in_sof``
     - in
     - 1
     - core
     - First beat of a frame
   * - ``smp_in_frame``
     - in
     - 8
     - core
     - Frame number, read on the beat with ``smp_in_sof``
   * - ``smp_in_valid``
     - in
     - 1
     - core
     - Sample beat valid
   * - ``smp_in_ready``
     - out
     - 1
     - core
     - Sample beat accepted
   * - ``prm_in_data``
     - in
     - 128
     - core
     - Parameter beat
   * - ``prm_in_valid``
     - in
     - 1
     - core
     - Parameter beat valid
   * - ``prm_in_ready``
     - out
     - 1
     - core
     - Parameter beat accepted
   * - ``flt_out_data``
     - out
     - 512
     - core
     - Filtered beat
   * - ``flt_out_layer``
     - out
     - 1
     - core
     - 0 base layer, 1 enhancement layer
   * - ``flt_out_kind``
     - out
     - 3
     - core
     - Beat kind (see below)
   * - ``flt_out_mbx``
     - out
     - 8
     - core
     - Macroblock column
   * - ``flt_out_mby``
     - out
     - 8
     - core
     - Macroblock row
   * - ``flt_out_frame``
     - out
     - 8
     - core
     - Frame number
   * - ``flt_out_valid``
     - out
     - 1
     - core
     - Filtered beat valid
   * - ``flt_out_ready``
     - in
     - 1
     - core
     - Filtered beat accepted
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi
     - Write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi
     - Write strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi
     - Write response (OKAY 0, SLVERR 2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - axi
     - Read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi
     - Read response (OKAY 0, SLVERR 2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs (0 in the RTL, chains are stitched in layout)

Every output comes from a flop. The ready and valid outputs are the only
exception: each is the AND of its flop and the inverted reset of its domain,
so no transfer completes while the logic behind the port is in reset. The
sample and parameter inputs, with their valid, load capture flops directly,
and the AXI address and data inputs go straight into flops that the handshake
enables. Six inputs pass through handshake
logic first: ``flt_out_ready`` selects hold or load in every bit of the
output register and in its valid and skid flags, and ``s_axi_awvalid``,
``s_axi_wvalid``, ``s_axi_arvalid``, ``s_axi_bready`` and ``s_axi_rready``
pass through the slave's handshake logic into enables and ready flops. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0 in functional use.

Frame sequence
--------------

A frame is a pair of pictures of the same size, one per layer. Macroblocks are
sent in raster order, and for each macroblock position the base layer comes
first. Width is 4 to 240 macroblocks and height 1 to 135.

On the parameter input a frame is one frame header beat, then the region beats
of both layers, then one macroblock descriptor of
four beats for each macroblock, base before enhancement at each position.

On the sample input a frame is six beats for each macroblock, base before
enhancement at each position, so twelve beats per macroblock pair. The first
beat of a frame has ``smp_in_sof`` set and carries the frame number.

The two inputs are independent. Either may run ahead of the other by any
amount; the block stalls the one that is ahead.

Frame alignment
~~~~~~~~~~~~~~~

A frame starts when the head of the parameter input is a frame header, the
head of the sample input is a beat with ``smp_in_sof``, and their frame
numbers are equal. If the numbers differ, no frame starts, and the input
whose number is behind discards beats up to its next frame start, and the
comparison is made again.
With ``s`` the sample frame number and ``p`` the header's, the parameter
input is behind when ``(s - p) mod 256`` is 1 to 127, and the sample input is
behind when it is 128 to 255. A new frame starts only once the strength unit
has finished the previous one.

Within an open frame the sample input counts beats, so ``smp_in_sof`` on a
beat inside the frame is not read. The frame's sample part ends with the
last beat of the last macroblock pair.

Beats that arrive on either input while no frame is open, and that are not a
frame start, are discarded. Each input's part of a frame closes with its own
last beat, and from then on that input discards every beat that is not a
frame start. After a core reset both inputs therefore discard until their
next frame start, and the frame numbers bring them back to the same frame
even if one input had already moved into the next one, provided that both
inputs carry the same frames, each frame's number is 1 to 127 above the
previous frame's (modulo 256), and ``smp_in_sof`` is set only on the first
beat of a frame.

Sample beats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat in the macroblock
     - Contents
     - Byte ``b``
   * - 0 to 3
     - luma columns ``4k`` to ``4k+3``, rows 0 to 15 (column strip ``k``)
     - row ``b / 4``, column ``4k + b mod 4``
   * - 4
     - Cb, rows 0 to 7, columns 0 to 7
     - row ``b / 8``, column ``b mod 8``
   * - 5
     - Cr, rows 0 to 7, columns 0 to 7
     - row ``b / 8``, column ``b mod 8``

Parameter beats
~~~~~~~~~~~~~~~

Bits ``[1:0]`` give the beat type.

.. list-table:: Frame header (type 0)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:2]``
     - frame number
   * - ``[17:10]``
     - width in macroblocks, 4 to 240
   * - ``[25:18]``
     - height in macroblocks, 1 to 135
   * - ``[30:26]``
     - slice alpha offset (FilterOffsetA), signed, -12 to 12
   * - ``[35:31]``
     - slice beta offset (FilterOffsetB), signed, -12 to 12
   * - ``[40:36]``
     - chroma QP offset, signed, -12 to 12
   * - ``[44:41]``
     - number of base layer regions, 0 to 8
   * - ``[48:45]``
     - number of enhancement layer regions, 0 to 8 (the block keeps at most the last 8 regions of each layer)
   * - ``[127:49]``
     - 0

.. list-table:: Region (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2]``
     - layer
   * - ``[4:3]``
     - ROI class, 0 to 3
   * - ``[12:5]``
     - first column ``x0``
   * - ``[20:13]``
     - first row ``y0``
   * - ``[28:21]``
     - last column ``x1`` (inclusive)
   * - ``[36:29]``
     - last row ``y1`` (inclusive)
   * - ``[127:37]``
     - 0

The region beats follow the header in one list, whose length is the sum of
the two counts. Bit 2 of each region gives its layer. The counts give only
the list's length. Regions of the two layers may come in any order, and the
block keeps the last 8 of each layer. A macroblock's class is
that of the last region of its layer, in list order, that contains it, and 0
if none does. A region with ``x0 > x1`` or ``y0 > y1`` contains nothing, and
a region may reach past the frame, where it has no effect.

A macroblock descriptor is four beats, the first of type 2 and the next three
of type 3. Its 504-bit payload ``P`` is
``{beat3[127:2], beat2[127:2], beat1[127:2], beat0[127:2]}``.

.. list-table:: Macroblock descriptor payload
   :header-rows: 1

   * - Bits of ``P``
     - Field
   * - ``[30j+0]``
     - 4x4 block ``j`` has coded coefficients (``j`` = 4 x block row + block column)
   * - ``[30j+3:30j+1]``
     - block ``j`` reference index, 0 to 7
   * - ``[30j+17:30j+4]``
     - block ``j`` horizontal motion, signed, quarter samples
   * - ``[30j+29:30j+18]``
     - block ``j`` vertical motion, signed, quarter samples
   * - ``[480]``
     - intra macroblock
   * - ``[486:481]``
     - luma QP, 0 to 51
   * - ``[503:487]``
     - 0

For an intra macroblock the block fields are not read.

A beat whose type is not the one expected at its place in the frame sequence
is discarded. Outside a frame the input then waits for the next frame header.
Inside a frame the rest of that frame's descriptors are taken as intra
macroblocks with QP 0, so that the frame's samples still leave as a whole
(their values are then not specified), and the parameter input discards up
to the next frame header.

Filtered beats
~~~~~~~~~~~~~~

Each macroblock leaves as six beats per layer. Rows are counted from the
macroblock's top row. A row above the picture is sent as zero samples.

.. list-table::
   :header-rows: 1

   * - ``flt_out_kind``
     - Contents
     - Byte ``b``
   * - 0
     - luma rows -4 to -1
     - row ``b / 16 - 4``, column ``b mod 16``
   * - 1
     - luma rows 0 to 3
     - row ``b / 16``, column ``b mod 16``
   * - 2
     - luma rows 4 to 7
     - row ``b / 16 + 4``, column ``b mod 16``
   * - 3
     - luma rows 8 to 11
     - row ``b / 16 + 8``, column ``b mod 16``
   * - 4
     - Cb rows -2 to 5
     - row ``b / 8 - 2``, column ``b mod 8``
   * - 5
     - Cr rows -2 to 5
     - row ``b / 8 - 2``, column ``b mod 8``
   * - 6
     - luma rows 12 to 15, bottom macroblock row only
     - row ``b / 16 + 12``, column ``b mod 16``
   * - 7
     - Cb and Cr rows 6 and 7, bottom macroblock row only
     - bytes 0 to 15 Cb, 16 to 31 Cr, row ``(b mod 16) / 8 + 6``, column ``b mod 8``; bytes 32 to 63 are 0

So a macroblock of the bottom row leaves eight beats per layer. Every beat
carries its layer, kind, macroblock position and frame number on the
sidebands, which are valid with ``flt_out_valid``.

Within one layer, luma beats leave in frame order, then raster order of
macroblocks and by kind (0, 1, 2, 3, then 6), and chroma beats likewise (4,
5, then 7). The
interleaving of luma and chroma beats and of the two layers is free, and a
receiver must place each beat by its sidebands.

Registers
---------

The register slave decodes ``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``.
Write strobes are ignored: every write replaces the whole register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44424631
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` commit: write 1 to request a copy of the offset set. Writing 0 has no effect.
   * - 0x008
     - ``FRAMES``
     - RO
     - 0
     - ``[15:0]`` frames started (with matching frame numbers) since the last AXI reset, modulo 65536
   * - 0x010
     - ``BASE_OFFSET``
     - RW
     - 0
     - ``[4:0]`` alpha offset, ``[12:8]`` beta offset, signed, base layer
   * - 0x014
     - ``ENH_OFFSET``
     - RW
     - 0
     - the same for the enhancement layer
   * - 0x020 + 4c
     - ``CLASS_OFFSET[c]``
     - RW
     - 0
     - the same for ROI class ``c``, 0 to 3, both layers

Writes to ``ID`` and ``FRAMES`` are ignored with OKAY. Other offsets read 0
with OKAY and ignore writes with OKAY. Unused bits read 0.

Offset set and commit
~~~~~~~~~~~~~~~~~~~~~

The six offset registers form the offset set. The core filters with shadow
copies of the set. Software writes the set and then writes 1 to
``CTRL.commit``. At the next frame start, the core copies all six registers
in one cycle and clears ``CTRL.commit``. Every frame is therefore filtered with
one whole set.

While ``CTRL.commit`` is 1, a write to an offset register or to ``CTRL`` is
answered SLVERR and changes nothing. Software polls ``CTRL`` until commit reads
0 before it writes the next set. A read is always OKAY.

Collisions
~~~~~~~~~~

* A write and a read that are both waiting in one cycle: the write is taken
  first and the read returns the value after the write (the old value if the
  write was answered SLVERR). A write is waiting once both its address and
  its data have been taken.
* A write to ``CTRL`` in the cycle in which the core's copy clears commit is
  answered SLVERR, since commit was still 1 when it was decoded.
* A reset while commit is 1: a core reset alone leaves ``CTRL.commit`` set,
  and the copy happens at the first frame start after the reset. An AXI reset
  clears commit on the third ``axi_clk`` edge after the pin falls; a frame
  start before that edge still copies the pending set, and a later one
  does not. Either way every frame uses one whole set.
* A read of ``CTRL`` or ``FRAMES`` in the cycle in which the core clears
  commit or counts a frame: the order is free, and the read returns either
  value.
* A core reset that cuts short the two-cycle frame-start event may leave
  that frame uncounted in ``FRAMES``.
* A write of commit and a frame start in one cycle: the commit bit is set by
  the write and the frame start sees it one ``axi_clk`` cycle later, so that
  frame uses the old set and the copy happens at the next frame start.
* The slave has one write and one read in flight at most: it takes a new
  address only once the previous response has been accepted.

Resets
------

Both resets are asynchronous at the pins and act synchronously inside. Each
passes a two-flop synchronizer without asynchronous clear, and the domain's
logic and its port gates follow the synchronizer's output together. In
``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - The frame in progress is abandoned. No transfer completes on the
       sample, parameter or filtered ports from the third rising edge after
       the pin falls up to and including the third rising edge after it
       rises; the ready and valid flops reset to 0, so the first transfer
       can complete on the fourth edge after the rise. A pin that changes
       within the setup window of the first edge moves either end by one
       edge. Afterwards both inputs discard up to their next frame start.
       The shadow offset set is kept.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Registers return to their reset values, and any transaction in flight
       is dropped. No AXI handshake completes from the third ``axi_clk``
       edge after the pin falls up to and including the third after it
       rises. The core keeps its shadow copies and goes on filtering.

The shadow offset set returns to zero only while both resets are active in
the same cycle, so both must be low together for at least 4 ``axi_clk``
cycles at power-up. A transfer may be offered in any cycle after a reset ends;
it completes once the port's ready output is 1.
