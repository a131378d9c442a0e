Hand-off views and power table on the run 021 layout
====================================================

``make power`` and then ``make views`` (with its ``make views-check``) ran in the run's worktree at commit ff612be, whose ``build/flow`` held run 021's results, so every flow stage was skipped on matching input hashes. ``make power`` took 15 minutes and ``make views`` 6 minutes with its check, with run 021's sign-off sharing the cores. Since commit 15e5e81 the timing views are written without the constraints' driving cells, which ``write_timing_model`` had counted into every arc (on run 017's layout at the fast corner, 19 ps on the mean ``core_clk`` arrival, and 21 ps at the median over 7,106 table values). ``handoff-views.rst`` is the record of the same steps on run 009, with what the views were changed for; ``handoff-views-015.rst`` and ``handoff-views-017.rst`` the ones on runs 015 and 017.

Views
-----

::

   views: slow_1p08V_125C, core_clk mean register clock arrival 2.209 ns
   views: slow_1p08V_125C, axi_clk mean register clock arrival 2.021 ns
   views: typ_1p20V_25C, core_clk mean register clock arrival 1.399 ns
   views: fast_1p32V_m40C, core_clk mean register clock arrival 0.936 ns
   views: TopMetal1 obstructed in 59 rectangles around 174 supply pin shapes
   views_gds: RM_IHPSG13_1P_512x64_c2_bm_bist, 784.480 x 191.565 um, 5141240 shapes, 5 placed in bestla_ilp, 5 in build/views/bestla_ilp.v
   views_gds: 0 shapes on TopMetal2 (134/0)

Each corner's Liberty was written in an OpenROAD session of its own (``scripts/views.sh``), with that corner's SPEF.

Integrator check
----------------

``scripts/integrator_check.tcl`` read the LEF, one timing view and ``bestla_ilp_func.sdc`` under a top of 57 ports that instantiates the block, at the slow and at the fast corner. All 874 LEF pins matched the layout, 0 supply pin shapes lay under an obstruction, all 10,789 supply wires and vias on TopMetal1 lay inside a LEF pin or obstruction, and TopMetal2 held nothing. Worst port slack against the budgets, in ns:

.. list-table::
   :header-rows: 1

   * - Edge and direction
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - east inputs
     - +1.011 (``rec_ready``)
     - +1.199
     - +0.485
   * - east outputs
     - +2.519
     - +0.581
     - +0.264
   * - north inputs
     - +2.784
     - +1.375
     - +0.564
   * - north outputs
     - +3.382
     - +1.082
     - +0.415
   * - south inputs
     - +2.199
     - +0.851
     - +0.331
   * - south outputs
     - +1.872
     - +0.478
     - +0.159 (``irq``)
   * - west inputs
     - +2.484
     - +1.125
     - +0.458
   * - west outputs
     - +2.641
     - +1.643
     - +0.613

The check failed, as it must, on each of the three broken copies of the LEF (pin ``axi_clk`` removed, width one micron too large, a TopMetal2 obstruction).

Power
-----

The table is in ``doc/spec.rst`` (Power): full load 14.109 mW (clock network 3.638 mW), idle 1.893 mW, partial load 7.440 mW with the control off and 9.868 mW with it on, and 11.911 mW at full load at the slow corner. Every run had all 200,743 pins annotated from the simulation. ``scripts/own/power_ratio.sh``, run with the project's own checks on the same layout, gave 13.53 % for idle standard-cell power and 52.73 % for partial load with the control off.

Not checked
-----------

The views were read only by OpenROAD, OpenSTA and KLayout. The LEF was compared with the odb and not with the GDS, the netlist with supplies was not put through LVS, and no timing view was written for scan shift. The SRAM power rests on the macro's Liberty tables alone. The layout is not signed off: DRC was not run on it (``runs/021-touchup-patches.rst``).
