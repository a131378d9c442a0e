Runs 022 and 023: the revision 3 ECO
====================================

Revision 3 adds RES_PRED_COUNT and sets the ID revision to 0x03 (``eco/rev3/README.rst``). ``eco/rev3/eco.tcl`` makes the change on a copy of release 1.0's final database (run 021's layout), so that the pins, outline and placement of 1.0 stay. Before the first full run the change was estimated at 180 cells, and the sign-off goal ``cells_added`` is twice that.

Run 022 (commit 7ea140b's script, run by hand as the flow variant ``rev3``) built, placed and routed the change, but the script had given each new cell the name of its output net. Yosys then refused the netlist ("Cannot add cell ``rev3_aw_present`` because a signal with the same name was already created"), and OpenSTA misread the SPEF of those nets (STA-1652, pin ``rev3_select_count:16`` not found). Commit 83432af names the cells ``eco_*`` and their nets ``rev3_*``.

Run 023 is ``make rev3 NUM_CORES=8`` at commit 83432af, with ``build/flow`` on run 021's cache. The patched RTL was synthesized in 91 s, and the ECO stage took 1,764 s, its final report and GDS included. It went as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Register unit
     - 92 registers, centred at (1,039, 60) um, beside the south edge
   * - Free sites
     - 2,345 fill cells freed in a 150 um window around that centre
   * - Cells written by the script
     - 153: 24 registers, 8 output buffers, the count and decode logic, the event buffers, and the clock, reset and scan-enable buffers
   * - Clock
     - the 16 count registers on the 8 leaves of the register unit's ungated ``axi_clk`` tree, each filled to 8 loads at most; the 8 new read data registers on a third buf_2 branch below the read data gate's driver
   * - Scan
     - chain 7 takes the 24 registers ahead of ``u_regs.cfg_width[2]``, 118 registers instead of 94
   * - Repair before routing
     - 5 buffers on the 3 new nets over the fanout limit of 8 (``rev3_clear`` 16 loads, ``rev3_select_count`` 9, ``rev3_read_go`` 9); no cell of release 1.0 touched
   * - Detailed route
     - 206 nets freed and routed, 528 violations in the first iteration, 0 after the fourth, in about 10 minutes
   * - Timing repair on the routed change
     - nothing to do: no setup violation, and the one hold endpoint under the 0.05 ns margin is release 1.0's own (``u_lb2.u_macro/A_BIST_BM[42]``, +0.045 ns), which the held cells keep
   * - Antennas
     - 0 violations, no diode added
   * - Count
     - 158 cells added, 0 resized, 0 removed, 206 nets rerouted; 1,527 fill cells placed again in the window

The ECO's own extraction read the same slack as release 1.0's final layout, since no new path is near a limit.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Release 1.0 (run 021)
     - Revision 3 (run 023)
   * - Setup, slow corner
     - +0.350 ns
     - +0.350 ns
   * - Hold, slow corner
     - +0.257 ns
     - +0.257 ns
   * - Hold, fast corner
     - +0.045 ns
     - +0.045 ns
   * - Pins over a slew or capacitance limit
     - 0
     - 0

The picture shows the whole layout with the changed region outlined at the middle of the south edge, and that region (964 to 1,114 um by 0 to 140 um) with each new cell outlined in red. It was drawn by ``scripts/layout_picture.py`` from the GDS of run 023, the outlines listed by ``scripts/eco_cells.py`` from the DEFs of runs 021 and 023, and the two joined by ImageMagick's ``montage``.

.. image:: rev3-layout.png
