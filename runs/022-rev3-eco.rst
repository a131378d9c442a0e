Runs 022 to 024: the revision 3 ECO
===================================

Revision 3 adds RES_PRED_COUNT and sets the ID revision to 0x03 (``eco/rev3/README.rst``). ``eco/rev3/eco.tcl`` makes the change on a copy of release 1.0's final database (run 021's layout), so that the pins, outline and placement of 1.0 stay. Before the first full run the change was estimated at 180 cells, and the sign-off goal ``cells_added`` is twice that.

Run 022 (commit 7ea140b's script, run by hand as the flow variant ``rev3``) built, placed and routed the change, but the script had given each new cell the name of its output net. Yosys then refused the netlist ("Cannot add cell ``rev3_aw_present`` because a signal with the same name was already created"), and OpenSTA misread the SPEF of those nets (STA-1652, pin ``rev3_select_count:16`` not found). Commit 83432af names the cells ``eco_*`` and their nets ``rev3_*``.

Run 023 (``make rev3 NUM_CORES=8`` at commit 83432af) added 158 cells and routed 206 nets in 1,764 s. A sign-off run without DRC on its layout passed frozen, crossings, placement, antenna, grid, parasitics, electrical, slack, corners, macros, power, gate-level simulation, static drop and LVS, and failed on four points, each mended in the script (commits c595366 and 4ded127):

.. list-table::
   :header-rows: 1

   * - Check
     - Failure on run 023
     - Cause and fix
   * - ``equiv``, ``rtl``
     - ``s_axi_rdata[9]`` differs from the patched synthesis and the RTL
     - Release 1.0 drove read data bit 9 from the register of ID bits 24, 27 and 30, since synthesis had merged them. In revision 3 bit 9 also carries the count's bit 9, so it needs a register of its own, which the script now adds. The testbench's counts stay below 16, so every gate-level run had passed (review finding C9).
   * - ``clocks``
     - clock pin slew 200.1 ps at the typical corner (limit 150 ps), 15 pins, at ``u_regs.res_pred_count[3]``
     - The count's registers had filled the buf_2 leaves of the register unit's tree to eight loads. They now hang from a branch of their own: a copy of that tree's root buffer on the same net and two buf_4 leaves at their registers' centroids, the same depth of clock as IRQ_STATUS.
   * - ``routing``
     - 8,126 Metal2, 1,319 Metal3 and 431 Metal4 wires under the minimum area, and 5 Metal2 spacing errors; ``nets_rerouted`` 40,063
     - The script wrote the database after the extraction that times it, which drops the detailed router's patch wires, as in run 020. It now writes the database first.
   * - ``goals``
     - ``cells_removed`` 8
     - The eight tie cells that had held read data bits 7, 8 and 10 to 15 low were left with no connection and dropped out of the netlist. Each now keeps a net of its own without loads. On run 023's database with that change alone, the frozen check gave 0.

Run 024 is ``make rev3 NUM_CORES=8`` at commit 4ded127, with ``build/flow`` on run 021's cache: 97 s of synthesis and 1,555 s for the ECO stage, its final report and GDS included. It is the layout of revision 3.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 024
   * - Register unit
     - 92 registers, centred at (1,039, 60) um, beside the south edge
   * - Free sites
     - 2,345 fill cells freed in a 150 um window around that centre, 1,483 placed again at the end
   * - Cells written by the script
     - 162: 25 registers, 8 output buffers, the count and decode logic, the event buffers, and the clock, reset and scan-enable buffers
   * - Clock
     - the 16 count registers on a copy of ``clkbuf_0_axi_clk_regs`` on net ``axi_clk_regs`` with two buf_4 leaves; the 9 new read data registers on two buf_2 branches below the read data gate's driver
   * - Scan
     - chain 7 takes the 25 registers ahead of ``u_regs.cfg_width[6]``, 119 registers instead of 94
   * - Repair before routing
     - 5 buffers on the 3 new nets over the fanout limit of 8 (``rev3_clear``, ``rev3_select_count`` and ``rev3_read_go``), with every cell and untouched net of 1.0 held
   * - Detailed route
     - 210 nets freed and routed, 374 violations in the first iteration, 0 after the fifth
   * - Antennas
     - 0 violations, no diode added
   * - Timing on the extracted route
     - no setup violation; the one hold endpoint under the 0.05 ns margin is release 1.0's own (``u_lb2.u_macro/A_BIST_BM[42]``, +0.045 ns), which the held cells keep, so nothing was repaired
   * - Count
     - 167 cells added, 0 resized, 0 removed, 210 nets rerouted (the script's own count)

The ECO's own extraction read the same slack as release 1.0's final layout, since no new path is near a limit.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Release 1.0 (run 021)
     - Revision 3 (run 024)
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

The picture shows the whole layout with the changed region outlined at the middle of the south edge, and that region (964 to 1,114 um by 0 to 140 um) with each new cell outlined in red. It was drawn by ``scripts/layout_picture.py`` from the GDS of run 024, the outlines listed by ``scripts/eco_cells.py`` from the DEFs of runs 021 and 024, and the two joined by ImageMagick's ``montage``.

.. image:: rev3-layout.png
