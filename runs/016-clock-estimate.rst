Run 016: where the clock estimate and the routed tree part
==========================================================

Run 015 met the insertion limit by 0.027 ns on the project's own check, which read the flow's nominal extraction. This record measures the run 015 tree against sign-off's parasitics, finds which nets the estimates misjudge, and tries two tree changes at the clock tree stage only (no routing). Every figure is at the slow corner in the ``func`` mode with the constraints' 5 % late derate, ``arrival_max_rise`` at each register and SRAM clock pin of ``core_clk``, from scratch OpenROAD sessions on run 015's databases; the sessions are not part of the flow.

Sign-off's parasitics
---------------------

Sign-off's slow-corner SPEF (``build/signoff/bestla_ilp/parasitics/slow_1p08V_125C.spef``, capacitance scaled by 1.12) puts every clock pin later than the flow's nominal ``6_final.spef`` that ``scripts/own/clock_tree.tcl`` read until now:

.. list-table::
   :header-rows: 1

   * - Parasitics of the run 015 layout
     - Earliest pin
     - Latest pin
     - Skew
   * - flow's ``6_final.spef`` (own check, run 015)
     - 2.072 ns (``u_lb3`` ``A_BIST_CLK``)
     - 2.673 ns
     - 0.600 ns
   * - sign-off's slow SPEF
     - 2.119 ns (``u_lb3`` ``A_BIST_CLK``)
     - 2.777 ns
     - 0.658 ns

Read from the parasitics that sign-off's timing uses, run 015 misses both limits: insertion by 0.077 ns and skew by 0.058 ns. ``make signoff`` now runs the clock tree check after sign-off, on sign-off's SPEF of each corner. The latest pin is ``u_write.u_stage.g_slot[0].g_word[7].data[30]``; run 015's record called these stage words unpadded, but their path has one delay cell stage of 0.17 ns (``clk_skew49498``) above the stage words' split buffer, placed because the estimate put the branch early.

Estimate against routed
-----------------------

.. list-table::
   :header-rows: 1

   * - Reading of the same tree
     - Range
     - Routed minus reading, mean and standard deviation
   * - placement estimate after the tree (``4_cts.odb``)
     - 2.012 to 2.345 ns
     - +0.252 ns, 0.078 ns
   * - global-route estimate (fresh ``global_route`` on ``4_cts.odb``)
     - 2.149 to 2.544 ns
     - +0.071 ns, 0.085 ns
   * - first route, ECO's own extraction
     - 2.100 to 2.701 ns
     - +0.009 ns, 0.029 ns (largest +0.144 ns)
   * - second route, sign-off's SPEF
     - 2.119 to 2.777 ns
     - 

The error is not uniform. By unit, the routed tree is later than the placement estimate by 0.366 ns on average in ``u_upsampler.g_set[1]``, 0.319 ns in ``u_write.u_stage`` and 0.305 ns in ``u_upsampler.g_set[0]``, against about 0.27 ns elsewhere, so the balance pads these branches as if they were early. By net, the wire delay from driver to load against the placement estimate:

.. list-table::
   :header-rows: 1

   * - Clock net half-perimeter
     - Nets
     - Mean error
     - Largest error
   * - below 200 um
     - 3,101
     - 0.001 ns
     - 0.010 ns
   * - 200 to 400 um
     - 121
     - 0.005 ns
     - 0.016 ns
   * - 400 to 700 um
     - 228
     - 0.009 ns
     - 0.033 ns
   * - over 700 um
     - 98
     - 0.034 ns
     - 0.147 ns

The nets over 700 um with three or more loads are the gate drivers and first branch levels of scattered groups (the branch buffers of one ``u_write`` stage word's registers spread over about 1,000 x 700 um). The worst, ``clknet_gate_driver47324`` (848 um, five loads), has 0.024 ns of wire delay in the estimate and 0.158 ns in sign-off's SPEF, with 643 ohm along the routed path from its driver to one of its loads. Their drivers slow down as well, from the larger load, so a sink below two such nets is up to 0.44 ns later than estimated. Long nets of one or two loads are misjudged much less (0.001 to 0.067 ns at 700 to 1,400 um). The global-route estimate has the same pattern (0.134 ns on the worst net).

Trials at the clock tree stage
------------------------------

Each trial ran ``make cts`` from run 015's placement at ``NUM_CORES=8``, and was then read with the placement estimate and a fresh global route as above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Placement estimate
     - Global-route estimate
   * - run 015 (as landed)
     - 3,203 buffers, up to 2 levels below a gate
     - 2.012 to 2.345 ns
     - 2.149 to 2.544 ns, skew 0.396 ns
   * - every level cut at 400 um half-perimeter
     - 4,599 buffers, up to 6 levels; window 2.512 to 2.762 ns
     - stopped after the first balance round
     - 
   * - a star of buffers at the driver of each top net over 400 um
     - 3,555 buffers, 63 stars
     - 2.060 to 2.534 ns
     - 2.091 to 2.668 ns, skew 0.577 ns
   * - delay cells legalized in each balance round
     - 3,203 buffers
     - 1.960 to 2.283 ns
     - 2.071 to 2.458 ns, skew 0.388 ns

The bound at every level stacked levels on the scattered groups and raised the whole window by 0.5 ns. The star removed most top nets over 700 um (40 nets of three or more loads left, against 83 in run 015's routed tree, diodes counted there) but added a buffer level to the latest branches. Its trial also showed a fault of the balance step: the delay cells are inserted beside the gates in the crowded core centre and were legalized only after the last round. A replay of the star trial printed one ``u_lb1`` branch at 2.330 ns after the third round and at 2.565 ns after that legalization. A change to ``flow/cts_balance.tcl`` that legalizes the new cells in every round before they are estimated lowers the latest pin of the landed tree at global route by 0.086 ns. Run 018 routed it (``runs/018-legalized-balance.rst``): the latest pin fell by 0.035 ns and the skew stayed, so it did not land.

A clock buffer step-up on the routed database was also tried in a scratch session on run 015's first route with the ECO's extraction: each register whose clock came after 2.6 ns had its leaf buffer stepped up (or the next one up where the leaf was at drive 16), four rounds. The latest pin went from 2.701 to 2.661 ns, not below, because the time is in the wide nets above the leaves, whose drivers are already at drive 16. It is not in the flow. A second scratch re-balance on the same database took delay cells out of the chains above branches with a pin after 2.6 ns, as far as the branch's earliest pin allowed (not below the earliest register, 2.143 ns). It found no chain to shorten: the latest branch, below ``clk_skew49498`` (one buffer, 0.157 ns), spreads from 2.246 to 2.701 ns by itself, so the spread is inside the branch, on its wide nets, and no delay above it can close it.

Hold and the second route
-------------------------

Between the first and the second route of the same tree, clock arrivals moved by 0.029 ns (standard deviation) and by up to 0.144 ns. The hold miss of run 015 is of that kind: its capture clock passes ``clknet_gate_driver47324``, the worst net above, and the ECO's repair to +0.100 ns became -0.008 ns after the second route. Commit a0484c6 repairs hold with the clock paths derated to 0.90 early and 1.10 late (the constraints have 0.95 and 1.05); with common path pessimism removed, that adds margin only where launch and capture clocks part. On run 015's final layout with sign-off's fast SPEF, in ``scan_shift``, the worst hold slack reads -0.030 ns with the constraints' derates and -0.081 ns (TNS -4.19 ns) with the repair's; run 017 applies it.

Not done
--------

The wide nets are not removed: a tree whose upper levels stay within 700 um without extra levels, or a balance that adds the routed error of wide nets to its estimate, was not tried. The SRAM clock lead (0.2 ns ahead of the middle of the window) was not changed; the earliest register of ``core_clk`` was 2.178 ns in sign-off's SPEF, 0.059 ns after ``u_lb3``.
