Hand-off views and power table on the run 017 layout
====================================================

``make power`` and then ``make views`` (with its ``make views-check``) ran in a clean clone of commit a0484c6 whose ``build/flow`` was linked to run 017's cache, so every flow stage was skipped on matching input hashes. ``make power`` took 15 minutes and ``make views`` 8 minutes with its check, with run 017's sign-off and run 018's ECO sharing the cores. ``handoff-views.rst`` is the record of the same steps on run 009, with what the views were changed for; ``handoff-views-015.rst`` the one on run 015.

Views
-----

::

   views: slow_1p08V_125C, core_clk mean register clock arrival 2.303 ns
   views: slow_1p08V_125C, axi_clk mean register clock arrival 2.066 ns
   views: typ_1p20V_25C, core_clk mean register clock arrival 1.455 ns
   views: fast_1p32V_m40C, core_clk mean register clock arrival 0.970 ns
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
     - +0.951 (``rec_ready``)
     - +1.327
     - +0.506
   * - east outputs
     - +2.667
     - +0.550
     - +0.214
   * - north inputs
     - +2.698
     - +1.516
     - +0.525
   * - north outputs
     - +3.363
     - +1.209
     - +0.478
   * - south inputs
     - +2.103
     - +0.883
     - +0.340
   * - south outputs
     - +1.953
     - +0.502
     - +0.168 (``irq``)
   * - west inputs
     - +2.027
     - +1.333
     - +0.507
   * - west outputs
     - +2.724
     - +1.821
     - +0.678

The check failed, as it must, on each of the three broken copies of the LEF (pin ``axi_clk`` removed, width one micron too large, a TopMetal2 obstruction).

Power
-----

The table is in ``doc/spec.rst`` (Power): full load 14.185 mW (clock network 3.709 mW), idle 1.929 mW, partial load 7.476 mW with the control off and 9.945 mW with it on, and 11.976 mW at full load at the slow corner. Every run had all 200,493 pins annotated from the simulation. ``scripts/own/power_ratio.sh``, in the sign-off of the same layout, gave 13.71 % for idle standard-cell power and 52.71 % for partial load with the control off.

Not checked
-----------

The views were read only by OpenROAD, OpenSTA and KLayout. The LEF was compared with the odb and not with the GDS, the netlist with supplies was not put through LVS, and no timing view was written for scan shift. The SRAM power rests on the macro's Liberty tables alone. The insertion delay that the timing views carry is that of run 017's tree, which misses the 2.7 ns limit on sign-off's parasitics (``runs/017-hold-clock-derate.rst``).
