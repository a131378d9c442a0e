Run 018: delay cells legalized in each balance round
====================================================

Run 016 found that the clock balance step inserts its delay cells beside the gates, in the crowded core centre, and legalizes them only after its last round, so the branches it pads can end later than it estimated. This run adds one ``detailed_placement`` to each of the three balance rounds of ``flow/cts_balance.tcl``, before the new cells are estimated, with the ECO and clock tree check of commit a0484c6. The change is not on main: it was made on a branch (commit 2b5a798 there) and is described here so that it can be made again.

The flow ran from run 015's placement (its stage stamps and results up to placement) at ``NUM_CORES=8``: clock tree, route, ECO and GDS. Sign-off's ``parasitics`` and ``slack`` checks ran alone (``signoff run --only parasitics,slack --out build/signoff-018``) from a clean clone of the branch commit with ``build/flow`` linked to the run's cache, and ``scripts/own/clock_tree.tcl`` read their SPEF. No other check ran on this layout.

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 017 (run 015's tree)
     - Run 018
   * - balance window
     - 1.988 to 2.238 ns
     - 1.988 to 2.238 ns (196 delay cells)
   * - global-route estimate of ``core_clk`` (scratch session, ``runs/016-clock-estimate.rst``)
     - 2.149 to 2.544 ns
     - 2.071 to 2.458 ns
   * - first route, ECO's extraction
     - 2.120 to 2.742 ns
     - 2.082 to 2.663 ns
   * - routed before the ECO, setup (slow) and hold (fast)
     - -0.340 ns, -0.078 ns
     - -0.536 ns, -0.032 ns
   * - hold buffers in the ECO
     - 1,711
     - 388
   * - final route
     - 0 violations, 5.06 m, 426,446 vias
     - 0 violations, 5.07 m, 426,561 vias
   * - sign-off setup (slow) and hold (fast)
     - +0.165 ns, +0.050 ns
     - +0.051 ns, +0.043 ns
   * - ``core_clk`` on sign-off's slow SPEF
     - 2.132 to 2.773 ns, skew 0.640 ns
     - 2.100 to 2.738 ns, skew 0.638 ns
   * - ``axi_clk`` on sign-off's slow SPEF
     - 2.094 to 2.340 ns, skew 0.246 ns
     - 2.078 to 2.262 ns, skew 0.183 ns

The first-route ranges count registers and SRAM pins of ``core_clk`` without ``u_regs`` and the reset synchronizers, as in run 016's comparison.

The legalized balance lowered the latest pin by 0.035 ns and left the skew where it was: the earliest pin (the SRAM ``u_lbm`` ``A_BIST_CLK``) fell with the window, and the latest moved from the ``u_write`` stage words to ``u_upsampler.g_set[0].g_segment[2]``, both below wide clock nets. Both limits are still missed, and setup kept only 0.051 ns, so the change did not land and run 017 stays the project's layout. The spread inside the scattered branches, which run 016 measured, is what is left to close; moving the window does not close it.
