Run 012: the upsampler's wide gates from the root clock
========================================================

Run 011 missed the ``core_clk`` insertion (2.757 ns) because the row-select, stage-1 and beat-data gates of the upsampler sat below its unit gate, and their registers spread over the block buffer. Commit 92127d1 hangs these three gates from ``clk``, and commit f2e5db6 lets the SRAM clock pins lead the middle of the register window rather than its floor. The complete ``make signoff`` ran from a clean clone of commit eeccab0 (flow inputs equal to those of 9bfeb46), with ``build/flow`` linked to the run's cache, so every flow stage was skipped on matching hashes and every check ran anew.

Global route stopped twice
--------------------------

::

   [INFO GRT-0015] Inserted 419 diodes.
   [ERROR GRT-0183] Net u_write.u_stage.g_slot\[1\].g_word\[9\].u_gate.gated_clk: heap underflow during 3D maze routing.

The antenna repair after global routing failed inside the router on one clock net, the same way in a second run. ``flow/global_route.tcl`` (commit 2a069ae, passed to the flow in 9bfeb46) skips that repair, and the repair after detailed routing inserted 659 and 23 diodes in two rounds, ending with 0 violations and 0 antenna nets. The first attempt of the fix did not reach the flow's command line and failed the same way.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - padding into 1.979 to 2.229 ns; post-tree setup +0.374 ns, hold +0.066 ns
   * - route
     - 0 overflow (37.1 %), 0 violations, 33 minutes with the antenna rounds
   * - ECO
     - routed setup -0.219 ns (``scan_en`` into a clock gate's test enable) and hold -0.040 ns before repair, 784 cells new or resized, routed again with 0 violations in 34 minutes: 5.13 m of wire, 422,141 vias

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, placement, antenna, equiv, bench, crossings, grid, coverage, macros, gatesim, parasitics, electrical, corners, power, routing, exceptions, constrained, sdc, ir, mutants, rtl, lvs, and slack (setup +0.341 ns at the slow corner, hold +0.007 ns at the fast corner, both modes; it failed only on its stale pending row)
   * - fail
     - clocks (one clock pin over 150 ps of slew at the typical corner)
   * - not judged
     - drc, which was still running when the results were landed

::

   fail slew/func/typ_1p20V_25C: 204.59 ps (at most 150), u_write.u_stage.g_slot[1].g_word[8].data[81]$_DFF_P_/CLK; 1 of 11682 pins over
   fail pending/*: nothing fails under the pending row bestla_ilp:slack: remove the row

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 011
     - Run 012
   * - ``core_clk`` insertion, skew
     - 1.913 to 2.757 ns, 0.844 ns (fail)
     - 2.040 to 2.498 ns, 0.458 ns (pass)
   * - ``axi_clk`` insertion, skew
     - 2.054 to 2.170 ns, 0.116 ns
     - 2.080 to 2.186 ns, 0.107 ns
   * - four-state, scan shift, utilization, TopMetal2
     - four-state failed on the expected ID only
     - pass (52.63 % at the floorplan)
   * - full load, typical corner
     - 14.415 mW
     - 14.396 mW
   * - partial load (control off) / full load
     - 54.36 %
     - 53.55 % (pass)
   * - idle / full load, standard cells
     - 16.01 %
     - 15.17 % (fail, idle 2.166 mW)

The setup miss of run 009 and the insertion miss of run 011 are closed. Idle power fell from 2.288 to 2.166 mW, for a cause that was not analysed, and is still 0.17 points over its limit. The partial-load run of this sign-off was the 8 x 3 picture of commit eeccab0; the testbench of commit 56593cf measures it on the 8 x 2 picture of the workload. The clock pin slew miss moved from one stage word (162.69 ps in run 011) to another (204.59 ps), both leaves of a stage-word gate of ``u_write``, so the leaf sizing of the tree does not yet bound the slew of a gate that drives its registers directly at the typical corner. DRC on this layout was not judged. Run 011's layout, from the same flow but for the clock tree below the three gates and the antenna repair, passed DRC with no marker (main and extra rules) in 108 minutes.
