Run 011: the clock tree sized by load, with the gated selects and the drop mark fixed
====================================================================================

Run 011 is the first complete layout after the RTL change of run 010. Its commit e7d8338 adds, over run 010, the gates of the row selects, the picture position and the AXI capture registers (commit 22b802b), the drop mark's shorter path (c1aed56), the scan chain that borrows a reset register (fe6b344) and the clock tree sized by load with padding below the first-level gates (e7d8338). The complete ``make signoff`` ran from a clean clone of commit 59a7bb5, whose flow inputs equal those of e7d8338, with ``build/flow`` linked to the run's cache, so every flow stage was skipped on matching hashes and every check ran anew.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan
     - 52.63 % utilization of the fixed outline at the floorplan, 54.78 % placed
   * - clock tree
     - 3,220 buffers sized by load (482 buf_1, 1,480 buf_2, 723 buf_4, 294 buf_8, 241 buf_16), padding into a window of 1.978 to 2.228 ns; post-tree setup +0.186 ns, hold +0.030 ns
   * - route
     - 0 overflow (36.9 %), 0 violations, 32 minutes at eight threads
   * - ECO
     - routed setup -0.225 ns and hold -0.101 ns before repair (the setup path is ``scan_en`` into a clock gate's test enable, which sign-off holds at 0 in ``func``), 718 cells new or resized, routed again with 0 violations in 31 minutes: 5.10 m of wire, 419,871 vias

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, placement, bench, equiv, crossings, antenna, grid, coverage, macros, parasitics, corners, gatesim, power, routing, exceptions, constrained, sdc, ir, rtl, mutants, lvs
   * - open
     - slack (setup met; hold -0.010 ns at 2 scan endpoints, fast corner)
   * - fail
     - electrical (3 pins of one net over their slew limit), clocks (one clock pin over 150 ps of slew at the typical corner)

::

   fail hold/func/fast_1p32V_m40C: -0.010319 ns (at least 0), u_write.u_stage.g_slot[0].g_word[5].data[41]$_DFF_P_/Q to u_write.u_stage.g_slot[1].g_word[2].data[38]$_DFF_P_/SCD; 2 of 24826 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst _32930_/A 2.54 ns (at most 2.507), ANTENNA_4/A 2.54 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 162.69 ps (at most 150), u_write.u_stage.g_slot[1].g_word[4].data[45]$_DFF_P_/CLK; 1 of 11682 pins over

Setup is met at every endpoint, so the select path of run 009 is closed. The slew miss is one net of an a221oi_1 whose load lies 380 um away. It was within its limit in the ECO's view of the first route and was routed longer after the repair.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009
     - Run 011
   * - ``core_clk`` insertion, skew
     - 2.254 to 2.701 ns, 0.447 ns
     - 1.913 to 2.757 ns, 0.844 ns (fail)
   * - ``axi_clk`` insertion, skew
     - 2.416 to 2.424 ns
     - 2.054 to 2.170 ns, 0.116 ns
   * - full load, typical
     - 20.000 mW
     - 14.415 mW
   * - partial load (control off) / full load
     - 82.47 %
     - 54.36 % (pass)
   * - idle / full load, standard cells
     - 15.13 %
     - 16.01 % (fail)
   * - scan shift, utilization, TopMetal2
     - pass
     - pass
   * - four-state
     - pass
     - fail on the ID version that the test expected (0x01); fixed in commit 6070342, not run again on this layout

The clock tree fell from 9.61 to 4.15 mW at full load, so full load fell by 28 % and idle power (3.01 to 2.29 mW) by 24 %, and the idle ratio rose. The late sinks are the 213 registers below the select, stage-1 and beat gates of the upsampler, which sat below the unit gate and fanned out over the block buffer: their branch came in 0.5 ns later than the tree's estimate. Run 012 hangs those gates from the root clock.

DRC
---

See the table of runs for the DRC result of this layout.
