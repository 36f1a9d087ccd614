r15 first synthesis of the 96-channel part
==========================================

The RTL of commit c177cc8 (lane count from ``DBF_LANES``, engine scan
ports) was synthesized at ``DBF_LANES=16`` at each level of the 96-channel
part: the two engines with their own constraints (``constraints/dbf_engine.sdc``
at its first budgets of 400 ps in and 380 ps out) and the top with both
engines as black boxes (``make x16-vedge-synth x16-hedge-synth
x16-top-synth``). The same RTL without the define was synthesized for the
24-channel part and gave Release 1.1's netlist byte for byte (md5
619c4a20..., ``make compare-released``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - WNS (ps)
     - Against 110,000 cells
   * - top ``burbot_dbf_x16``, with the 36 SRAMs
     - 82,261
     - 37,731
     - 40,584.9
     - -160.7
     - 75%
   * - ``dbf_vedge``
     - 31,114
     - 2,497
     - 3,831.7
     - -48.3
     - 28%
   * - ``dbf_hedge``
     - 31,024
     - 2,497
     - 3,804.2
     - -50.8
     - 28%
   * - all three
     - 144,399
     - 42,725
     - 48,220.8
     -
     -

Every level is under the 110,000 cells that sign-off handles in one level.
The part is 10,000 cells over the plan's 134,000, all of it in the top
(82,261 against 76,000): the window buffer's read and write selects grow
with the lanes. Area includes the SRAMs at their Liberty area (24,767 um2;
their footprint is 25,281 um2), as the 24-channel part's outline did.

By unit
-------

Synthesis does not keep module names on gates, so the top was synthesized
once more for this table alone, with every unit kept as a module
(85,822 cells, 4% more than flat). The engines are their own levels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``u_wbuf`` window buffer
     - 38,767
     - 20,303
     - 8,133
   * - ``u_out_port`` output port
     - 13,804
     - 5,954
     - 2,601
   * - ``u_bs`` strength unit
     - 12,376
     - 2,675
     - 1,798
   * - 36 ``dbf_sram_256x64`` wrappers, with the SRAMs
     - 10,212
     - 5,002
     - 26,485
   * - ``u_in_port`` input port
     - 3,975
     - 1,961
     - 741
   * - ``u_roi`` ROI store
     - 3,171
     - 950
     - 486
   * - ``u_seq`` sequencer
     - 1,719
     - 649
     - 264
   * - ``u_above`` above-row store (outside its SRAMs)
     - 1,167
     - 85
     - 152
   * - ``u_regs`` registers
     - 573
     - 148
     - 79
   * - reset synchronizers and top glue
     - 58
     - 4
     - 5

Worst path
----------

The top's worst path at synthesis runs from the input port's entry count
(``u_in_port.smp_count``) through the vertical window's head bypass to
``u_wbuf.vq_fetch``: ``vq_luma_hit`` selects 512 bits at 16 lanes against
128 at 4, with nets of fanout 129 and 140 (-160.7 ps, against -119.0 ps for
the 24-channel part's worst path, which was inside the vertical engine).
The placed top measured it at -18.9 ps and -21.5 ps after the tree
(``runs/x16_first_place.rst``), so the per-group copies of the slot decode
were not added.

Outline
-------

The outline is the 1.6:1 rectangle at 60% of the three levels' area:
48,220.8 um2 over 0.60 gives 80,368 um2 of core, 358.6 x 224.1 um. With
1.08 um between die and core the die is 362 x 226 um and the core
359.84 x 223.84 um (80,547 um2, 59.9%). Each engine's footprint holds its
own cells at 60% (the first engines' 70.2 x 91.26 um and the second
version's 99.36 x 64.8 um both hold about 6,400 um2). The outline is fixed
from here on.

Not run: timing of the engines' pins from the top at synthesis (black
boxes), and a synthesis of the top against the engines' models before
placement (that was tried later, ``runs/x16_top_route.rst``).
