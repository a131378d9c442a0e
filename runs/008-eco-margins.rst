Run 008: ECO with margins for the second route
==============================================

Run 007 showed that routing every net again after the ECO undoes part of the repair. This run, at commit f01dd35, repeats the ECO on the same base route with a setup margin of 0.3 ns, a hold margin of 0.1 ns, a second slew repair after hold repair with 25 % margin, and a ``buf_4`` beside the driver of any net still over its slew limit. ``make signoff`` ran from a fresh clone at the same commit, whose ``build/flow`` was a link to the cache, so the flow stages were skipped on matching input hashes and every check ran anew. ``make views`` wrote every hand-off view from this layout, each timing view in a session of its own.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - base route, extracted
     - -0.309
     - -0.238
     - -0.151
   * - after repair, before routing again (ECO's own view)
     - +0.302
     - +0.234
     - +0.100
   * - sign-off on the routed ECO
     - -0.332
     - met
     - -0.021

The repair added 109 slew and capacitance buffers, 906 hold buffers and one slew buffer, and resized 5 cells (1,022 new or resized cells). Global route had no overflow (35.4 %), and detailed routing ended with 0 violations and 0 antenna nets: 4.88 m of wire and 413,746 vias. The ECO stage took 44 minutes, most of it in detailed routing, and the final report and GDS 4 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench, coverage, placement, corners, grid, antenna, macros, exceptions, clocks, constrained, sdc, routing, mutants, lvs
   * - pass, but a stale pending row
     - structure, equiv, crossings, parasitics, gatesim, power, ir, rtl, drc (no marker in any deck, main and extra rules, 108 minutes), goals, record (17 figures written to ``runs/signoff.csv``)
   * - open
     - electrical, slack
   * - N/A
     - frozen, rebuilt, levels, faults (nothing listed)

::

   fail setup/func/slow_1p08V_125C: -0.33189 ns (at least 0), u_upsampler.select_b1[11]$_DFFE_PN0P_/Q to u_upsampler.row_b[24]$_DFF_P_/D; 4 of 24616 endpoints miss, by 0.9185 ns in all
   fail hold/func/fast_1p32V_m40C: -0.020516 ns (at least 0), u_write.u_stage.g_slot[1].g_word[6].data[77]$_DFF_P_/Q to u_write.u_stage.g_slot[1].g_word[9].data[82]$_DFF_P_/SCD; 4 of 24612 endpoints miss
   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_lb3.u_macro/A_BIST_BM[32] 1.423 ns (at most 0.5952)

The ECO's view was optimistic, and the cause is in its parasitics: the extracted SPEF covers only nets that existed when it was written, and OpenROAD times every net that the repair creates or changes with wire-load models (``EST-0027 no estimated parasitics``). The new buffers were therefore sized for almost no wire. ``u_lb3`` ``A_BIST_BM[32]`` is driven by a ``buf_1`` that ``repair_design`` put on a long wire. The select path was repaired to +0.302 ns in that view and came out at -0.332 ns.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation of the final netlist
     - pass
   * - scan shift through all eight chains (1,641 to 1,642 and 91 registers)
     - pass
   * - clock tree, slow corner
     - fail: ``core_clk`` 2.264 to 2.746 ns (limit 2.7 ns), skew 0.482 ns; ``axi_clk`` 2.413 to 2.428 ns
   * - utilization
     - pass: 52.12 % at floorplan, 54.24 % placed
   * - TopMetal2 spacing
     - pass: no TopMetal2 shape
   * - power ratios, typical corner, final netlist and SPEF
     - fail: full load 20.027 mW, partial 16.525 mW (82.52 %, limit 55 %), idle standard cells 3.018 mW (15.17 %, limit 15 %)

Next steps
----------

- Time the ECO's new nets from placement estimates instead of wire-load models: estimate every net first, then read the extracted SPEF over the nets that it covers, so that only changed nets keep an estimate.
- Repair after the tree against slower wires. Run 006 to 008 show the routed select path 0.5 to 0.6 ns slower than its placement estimate, which a pessimistic wire RC at that step would absorb before routing.
- Route the ECO's changes incrementally. The incremental route of run 007 stopped with ``DRT-1010`` in a session that had extracted parasitics first. In a session without extraction, an incremental route of two changed nets on this database started without that error (its result was not used).
- Balance the tree against routed delays, and move the padding below the first-level gates with smaller buffers on the ungated branch, which lowers the insertion delay and the idle power together.
