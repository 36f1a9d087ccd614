Burbot-DBF integration notes
============================

Burbot-DBF is delivered as one hardened block, ``burbot_dbf``, on the
seven-metal ASAP7 stack (M1 to M7). These notes list what the SoC must provide
around it. Port behaviour is in the Burbot-DBF interface note.

Clocks
------

* ``core_clk`` runs at 1.404 GHz (712 ps), 52 times the 27 MHz video
  reference.
* ``axi_clk`` is ``core_clk`` divided by 2 in the SoC, with its rising edges
  aligned to those of ``core_clk``. Paths between the two clocks are timed as
  ordinary single-cycle paths and carry no synchronizer, so the SoC must keep
  the two clocks phase aligned at the block's clock pins within the clock
  uncertainty of the constraints (21 ps setup, 8 ps hold).
* Both clocks enter on the north edge. The block's own trees balance
  ``axi_clk`` to the insertion delay of ``core_clk`` at the registers that
  cross between them.
* In scan shift both clock pins run at 10 ns.

Resets
------

* ``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each
  passes a two-flop synchronizer. The clocks must run while a reset is low.
* Minimum low time is 4 ``core_clk`` cycles for ``core_rst_n`` and 4
  ``axi_clk`` cycles for ``axi_rst_n``. At power-up both must be low together
  for at least 4 ``axi_clk`` cycles, because the committed offset set is
  cleared only then.
* A core reset alone abandons the frame in progress. Both inputs then discard
  beats up to their next frame start and realign by frame number, so the
  decoder does not need to stop. The committed offsets are kept.
* An AXI reset alone restores the register defaults and drops a transaction
  in flight. Filtering goes on with the committed offsets.

Power
-----

* The grid has followpins on M1 and M2 and straps on M5, M6 and M7. The
  straps take at most 30% of the M6 and M7 tracks.
* We assume the SoC feeds each rail from bumps on a 50 um grid that land on
  the block's M7 straps. Static IR drop is held within 3% per rail at the
  typical corner with 1.5 mW per SRAM, all 36 active. A hierarchy above the
  block shares the same 3% between its levels, since the drops add.

Open question: edge order
-------------------------

The block filters all vertical edges of a picture before any horizontal edge,
as HEVC does, because H.264's per-macroblock order cannot reach one
macroblock pair per 12 cycles with the fixed three-cycle loop between
dependent edges. The two orders give different samples near macroblock
corners. The filter is in the decoding loop, so a stream whose encoder used
H.264's order drifts until its next IDR picture. Whether SVAC streams are
encoded for picture order is open with the owner of the requirements.
