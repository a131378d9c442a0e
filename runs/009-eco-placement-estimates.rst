Run 009: ECO with placement estimates under the routed parasitics
=================================================================

Run 008 showed that the ECO timed every net it created or changed with wire-load models, because those nets are not in the extracted SPEF. Commit 49fa528 estimates every net from placement before the SPEF is read, so that only changed nets keep an estimate. Everything else is as in run 008: the same base route, 0.3 ns setup and 0.1 ns hold margins, slew repair after hold repair. The sign-off ran at that commit from a fresh clone whose ``build/flow`` was a link to the cache (every flow stage skipped on matching input hashes), with every check but DRC. This is the layout that ``runs/layout.png`` shows, drawn from its GDS by ``scripts/layout_picture.py``.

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
     - +0.368
     - +0.234
     - +0.100
   * - sign-off on the routed ECO
     - -0.093
     - met
     - +0.001

The repair added 110 slew and capacitance buffers and 509 hold buffers (906 in run 008) and resized 7 cells. No net was left over its slew limit. Global route had no overflow (35.4 %), and detailed routing ended with 0 violations and 0 antenna nets: 4.88 m of wire and 413,281 vias. The stage took 66 minutes, 61 of them in detailed routing, which ran beside run 008's DRC.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, equiv, bench, crossings, coverage, placement, parasitics, corners, antenna, grid, macros, gatesim, power, routing, ir, exceptions, clocks, constrained, sdc, mutants, rtl, lvs
   * - open
     - slack
   * - failed only on a stale pending row
     - electrical (every slew, capacitance, fan-out and port-buffer item passes), goals
   * - not run
     - drc, which takes over 90 minutes on this die, and the project checks levels, faults and record

::

   fail setup/func/slow_1p08V_125C: -0.092847 ns (at least 0), u_upsampler.select_b1[11]$_DFFE_PN0P_/Q to u_upsampler.row_b[10]$_DFF_P_/D; 2 of 24616 endpoints miss, by 0.1106 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.092847 hold_slack_ns=0.001249

The remaining setup miss is the select path of run 006 to 008. Its nets are long, so their routed delay exceeds any estimate that the repair works from. The fix is structural: duplicate ``select_b1`` per group of taps in ``ilp_res_upsampler``, or repair after the tree against slower wires so that the path's drivers are sized for its routed length.

Own checks on this layout: ``core_clk`` 2.254 to 2.701 ns, skew 0.447 ns, which misses the 2.7 ns limit by 1 ps; ``axi_clk`` 2.416 to 2.424 ns. Four-state simulation, scan shift through all eight chains, utilization (52.12 % at floorplan) and TopMetal2 spacing pass. The power ratios on this netlist with its parasitics, at the typical corner: full load 20.000 mW, partial load 16.495 mW (82.47 %, limit 55 %), idle 3.006 mW of standard cells (15.13 %, limit 15 %).

DRC was started on this layout after the other checks and had not finished when this record was written. Run 008's layout, from the same flow up to the ECO's parasitics, passed DRC with no marker in 108 minutes.
