Run 015: the balance window below the latest sink
==================================================

Run 014 left the latest padded registers 0.016 ns inside the 2.7 ns insertion limit at global route. Commit b18ddf1 ends the balance window 0.1 ns below the latest sink, so that padded branches aim lower. The flow ran every stage from synthesis at ``NUM_CORES=8``, and ``make signoff`` ran from a clean clone of commit ede3321 (flow inputs equal to those of b18ddf1) with ``build/flow`` linked to the run's cache, so every flow stage was skipped on matching hashes and every check ran anew.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - window 1.988 to 2.238 ns, 217 delay cells; after the tree, setup +0.314 ns, hold +0.053 ns
   * - global route
     - 0 overflow (35.39 %); ``core_clk`` 2.121 to 2.589 ns, skew 0.468 ns, with global-route parasitics
   * - route
     - 0 violations; the antenna repair inserted 662, 29 and 2 diodes in three rounds; 74 minutes, with run 014 sharing the cores
   * - ECO
     - routed setup -0.340 ns and hold -0.078 ns (fast corner) before repair; 974 cells new or resized; routed again with 0 violations, then 260 and 24 diodes; 5.03 m of wire, 413,914 vias; 60 minutes

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, equiv, crossings, bench, coverage, placement, parasitics, electrical, corners, antenna, grid, power, macros, gatesim, exceptions, routing, constrained, sdc, mutants, ir, rtl, lvs, and clocks (every clock pin within 150 ps at the typical corner; it failed only on its stale pending row)
   * - fail
     - slack: hold at the fast corner, -0.008 ns at one endpoint in each mode

::

   fail hold/func/fast_1p32V_m40C: -0.008327 ns (at least 0), u_upsampler.g_set[0].g_segment[1].segment[162]$_DFF_P_/Q to u_upsampler.g_set[1].g_segment[1].segment[162]$_DFF_P_/SCD; 1 of 24826 endpoints miss
   fail pending/*: nothing fails under the pending row bestla_ilp:clocks: remove the row

``signoff run signoff/bestla_ilp.toml --release`` ran at the same time from a second clean clone of the same commit, in 40 minutes. It gave the same slack and clocks results, DRC with no marker over the kit's 590 main rules (its extra rules are left out of a release of over 10,000 cells), and ``record`` failed on three figures that moved from run 011, whose figures ``runs/signoff.csv`` held: setup slack (0.220 against 0.515 ns), power (13.632 against 14.047 mW) and excepted endpoints (2,250 against 2,236). Its verdict was SIGNOFF FAIL. The worst clock pin slew was 106.63 ps of 11,682 pins, and the static drop 1.52 mV on VDD and 1.33 mV on VSS.

The DRC of ``make signoff``, main and extra rules, was still running when these results were landed, and so was the ``--record`` step that writes ``runs/signoff.csv``, which therefore still holds run 011's figures.

The hold miss is a scan connection from one upsampler segment register straight to the next register of the chain, whose clock arrives 0.25 ns later at the fast corner (1.141 against 0.895 ns), through the other set's segment gate and a branch buffer stage of 0.25 ns (cell and the wire before it). The ECO repaired hold to +0.100 ns on its own extraction before routing again, and the second route took the rest.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 015
   * - ``core_clk`` insertion, skew
     - 2.040 to 2.498 ns, 0.458 ns
     - 2.072 to 2.673 ns, 0.600 ns (fail: over 0.6 ns by less than 0.001 ns)
   * - ``axi_clk`` insertion, skew
     - 2.080 to 2.186 ns, 0.107 ns
     - 2.066 to 2.286 ns, 0.220 ns
   * - four-state, scan shift (8 chains), utilization, TopMetal2
     - pass
     - pass
   * - full load, typical corner
     - 14.396 mW
     - 13.970 mW
   * - partial load (control off) / full load
     - 53.55 %
     - 52.16 % (pass)
   * - idle / full load, standard cells
     - 15.17 % (fail)
     - 13.65 % (pass, idle 1.888 mW)

The clock pin slew and idle power misses of run 012 are closed. The clock network at idle fell from 1.453 mW (run 011) to 1.054 mW: the ungated registers' branch is now small buffers at cluster centroids instead of the tree builder's buf_16 levels.

The routed insertion came out 0.08 ns later than the global-route estimate, on the stage words of ``u_write``, which are not padded: the latest registers are at 2.673 ns, 0.027 ns inside the limit, with no room left for the difference between the flow's extraction and sign-off's. The earliest pin is an SRAM clock pin (``u_lb3``, 2.072 ns), which the balance step leads by design, and the window moved down with the margin while the unpadded stage words did not, so the skew grew from 0.468 ns at global route to 0.600 ns. The margin of 0.1 ns lowered the padded branches as intended, but the latest sinks are now unpadded, so a smaller margin, or faster branches for the ``u_write`` stage words, is the next step; neither was run.
