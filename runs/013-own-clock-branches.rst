Run 013: the clock branches clustered by the project
====================================================

Run 012 missed the clock pin slew limit at one stage-word register (204.59 ps against 150 ps at the typical corner). Its leaves came from the tree builder (TritonCTS), which halves a gate's sinks at the median; 196 of its leaf nets had a sink more than 150 um from the driver, since the ungated registers and the stage words' registers lie in a few groups far apart. Commit 6c69919 builds every branch below the gates with the project's own clusters in ``flow/cts.tcl``: at most eight sinks each, as few clusters as can be, cut where the halves' spans are least, a buffer at each cluster's centroid. The tree builder keeps only ``axi_clk``. The run reached the clock tree stage and was stopped during detailed routing, after the reading below.

Clock tree
----------

The flow's balance window was 2.048 to 2.298 ns with 222 delay cells, worst slack +0.274 ns (setup) and +0.050 ns (hold) after the tree. The leaf spans were read from ``4_cts.odb`` with the placement estimate (clock wires on Metal4 and Metal5, as the balance step sets them):

.. list-table::
   :header-rows: 1

   * - Half-perimeter of a leaf's sinks and driver
     - Leaves
   * - below 300 um
     - 1,286
   * - 300 to 1,200 um
     - 197

The widest leaves, up to 1,202 um, are buffers that drive eight registers of a stage word, which lie near their consumers across the upsampler. The estimate gave 50 register clock pins over 150 ps at the typical corner, the worst 261 ps at ``u_write.u_stage.g_slot[1].g_word[3].data[75]``, on a buf_16 leaf whose wire held 0.345 pF.

The fewest clusters bound the leaf count, not the leaf's size, so run 014 also cuts a leaf while its sinks' box is wider than a bound. The route of this run was stopped, because its clock pins would fail sign-off for the same cause as run 012.
