Run 007: timing ECO on routed parasitics and the first complete sign-off
========================================================================

The design was built again from synthesis at commit 64e7ae8 in ``build/flow`` (eight threads): the tree-net naming fix of commit c07898c, port buffers on every scan input, SRAM clock pins balanced 0.2 ns ahead of the registers, and the new ``make eco`` stage. The RTL is that of commit 7e7edbb and did not change in this run. ``make signoff`` then ran at commit eca816e from a fresh clone whose ``build`` link pointed at the same cache, so every flow stage was skipped on matching input hashes and every check ran anew.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 1 min
     - 36,024 cells, 1,529,906 um2 with the macros; core 2,173.44 x 1,549.80 um at 52.1 %
   * - placement
     - 9 min
     - scan chains of 1,641 to 1,642 and 91 registers, every chain ending on a register with a reset
   * - clock tree and repair
     - 2.5 min
     - 140 fan-out splits, 90 delay cells; 1,716 hold buffers; flow slack +0.257 ns setup, +0.060 ns hold
   * - global and detailed route
     - 41 min
     - no overflow (35.2 %), 0 violations, 0 antenna nets
   * - ECO on the base route
     - 5 min
     - routed slack -0.309 ns setup and -0.238 ns hold at the slow corner; repaired to +0.167 and +0.141 before routing again (173 hold buffers, 40 slew buffers, 3 cells resized)
   * - ECO route, fill, GDS
     - 41 min
     - no overflow, 0 violations, 0 antenna nets, 4.87 m of wire, 410,158 vias

The SRAM clock lead did not survive routing. ``u_lb1`` ``A_CLK`` arrived at 2.684 ns against 2.272 ns at its request registers, because the macro clock branch (a gate driver on a long wire to two tree buffers) is 0.44 ns slower on extracted wires than on the placement estimate that the balance uses. The ECO's hold repair covers it.

An incremental detailed route after the ECO, with only the 506 changed nets unrouted, stopped with ``DRT-1010 Unsupported non-orthogonal wire`` on new nets to SRAM and port pins. The ECO therefore removes every signal wire and hands the design to the flow's global and detailed routing again.

Sign-off
--------

``signoff run signoff/bestla_ilp.toml`` in both modes:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench, coverage, placement, corners, grid, antenna, macros, exceptions, clocks, constrained, sdc, routing, mutants, lvs
   * - pass, but a stale pending row
     - structure, equiv, crossings, parasitics, gatesim, power, ir, rtl (each failed only on ``nothing fails under the pending row``)
   * - open
     - electrical, slack
   * - not judged
     - drc, goals, record: the run was stopped 56 minutes into DRC once run 008's layout was ready
   * - N/A
     - frozen, rebuilt (nothing listed)

::

   fail setup/func/slow_1p08V_125C: -0.40876 ns (at least 0), u_upsampler.select_b1[11]$_DFFE_PN0P_/Q to u_upsampler.row_b[10]$_DFF_P_/D; 4 of 24616 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.018964 ns (at least 0), u_bist.bist_bm[10]$_DFF_P_/Q to u_lbm.u_macro/A_BIST_BM[10]; 4 of 24612 endpoints miss
   fail hold/scan_shift/fast_1p32V_m40C: -0.006554 ns (at least 0), ...g_word[11].data[138]$_DFF_P_/Q to ...g_word[8].data[30]$_DFF_P_/SCD; 1 of 23265 endpoints miss
   fail slew/func/slow_1p08V_125C: 8 pins over; worst _25279_/A 3.094 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_lb3.u_macro/A_BIST_DIN[31] 0.6144 ns (at most 0.476)

The ECO had repaired the select path to +0.167 ns, and routing every net again cost it 0.58 ns. The path runs from ``select_b1`` (a scan flop of drive 1 with 190 fF) through four buffers of drive 1 with 110 to 160 fF each. The 3.09 ns slew is a 400 um net from an ``a221oi_1`` in the BIST read mux, which the ECO's ``repair_design`` left alone. The typical corner holds the SRAM inputs to 0.476 ns, tighter than the slow corner's 0.595 ns, and the flow loads only the slow and fast corners.

The project's own checks on this layout: four-state PASS, scan shift through all eight chains PASS, TopMetal2 spacing PASS, utilization PASS (52.12 % at floorplan). The clock check failed by 16 ps: ``core_clk`` 2.264 to 2.716 ns (skew 0.452 ns), ``axi_clk`` 2.411 to 2.420 ns. The power ratios on the final netlist with parasitics, at the typical corner: full load 20.006 mW, partial load 16.509 mW (82.52 %, limit 55 %), idle 3.017 mW (15.17 % of full load, limit 15 %).

Idle power on this netlist is mostly clock. Per-instance power on the idle run gives 0.817 mW in the tree that the builder made for the 107 ungated core registers (every tree buffer is a ``buf_16``), 0.644 mW in the 90 padding cells, which sit ahead of the first-level gates and so toggle in every cycle, 0.191 mW in the ``axi_clk`` tree and 0.820 mW in flip-flops, mostly the FIFO input registers and the register file.

What followed: run 008 repeats the ECO with a 0.3 ns setup margin against the change of wiring, a 0.1 ns hold margin, a second slew repair after hold repair with 25 % margin, and a strong buffer beside the driver of any net that is still over its slew limit.
