Run 010: the residual prediction control and the decoded row selects, routed without ECO
=========================================================================================

Run 010 is the first layout of the RTL change after freeze (commit 10f2545): the per-picture residual prediction control, prediction-only beats leaving the pipeline at stage 1, the gated line-buffer flags and the row selects of stage 1 decoded to one bit for each line of each block. The outline was set directly (``DIE_AREA``, ``CORE_AREA``), and the clock tree scripts were those of run 009. The run stopped after detailed routing, because it was meant to judge the select path and the new logic before the ECO.

Synthesis and placement
-----------------------

Synthesis gave 41,865 cells, 7,061 of them ABC buffers that the floorplan removes, and the floorplan counted 1,772,865 um2 of cells and macros (52.6 % of the fixed core, against 52.1 % for the frozen netlist). Scan stitching put 11,680 registers on eight chains, and the floorplan and scan check passed (62 items).

Route
-----

Global route had no overflow (37.0 % usage), and detailed routing ended with 0 violations and 0 antenna nets after 40 minutes at eight threads: 5.10 m of wire and 422,892 vias. The routed database was extracted with the kit's rules and timed as the ECO times it (capacitance scaled 1.12 for the slow corner and 0.88 for the fast one).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009, base route
     - Run 010, base route
   * - Setup, slow corner
     - -0.309 ns (``select_b1`` to ``row_b``)
     - +0.025 ns (``u_write.u_fifo.input_open``)
   * - Hold, slow corner
     - -0.238 ns
     - -0.180 ns
   * - Hold, fast corner
     - -0.151 ns
     - -0.128 ns (``u_lb1.u_macro/A_DIN[47]``)

::

   routed slow: setup 0.025 hold -0.180
   routed fast: setup 2.697 hold -0.128
   u_write.u_fifo.input_open$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.87    9.85    0.03 (MET)
   u_write.u_fifo.in_drop$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.96    9.71    0.25 (MET)

The decoded selects left the list of worst paths: the select path that missed by 0.093 ns at sign-off in run 009 now has more than 0.36 ns of slack before any ECO. The new worst path runs through the 19-bit block count of a picture without residual prediction, its subtraction and the compare into the drop mark. Commit c1aed56 compares the count before the cycle's removals against a 4-bit sum instead, and marks nothing in a picture's first cycle. The hold misses are the SRAM data inputs and scan paths that the ECO repairs with its 0.1 ns margin, as in run 009.

Power on the synthesized netlist
--------------------------------

``scripts/own/power_ratio.sh`` ran on the synthesized netlist (typical corner, no parasitics, no clock tree) with the partial-load run at RES_PRED 0. The testbench was a scratch copy of the landed one with two edits (the ID version 0x02, and a PICTURE write of 0 before the partial-load picture), since the testbench for the control was still being written; the same copy passed all 12 runs on the RTL. A per-instance split of that run showed the 96 decoded selects clocked in every cycle (0.62 mW of 5.91 mW), and the picture position and AXI capture registers clocked in every cycle as well. Commit 22b802b gives each of them a gate.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Full load
     - Partial / full
     - Idle / full (standard cells)
   * - commit 10f2545
     - 11.486 mW
     - 51.43 %
     - 10.56 %
   * - commit 22b802b
     - 11.321 mW
     - 44.71 %
     - 9.99 %

These figures leave out the clock tree and the wires, which took half of the power of run 009's layout (clock group 9.61 of 20.00 mW at full load), so they only rank the RTL changes. The limits are judged on the final netlist with its parasitics.

What followed
-------------

The next placement, at commit 22b802b, stopped in scan stitching::

   [ERROR FLW-0960] chain 5 holds no register with a reset

A band of block-buffer registers, which have no reset, filled the whole of chain 5 in the snake order. Commit fe6b344 lets such a chain end on the nearest reset register of its neighbour.
