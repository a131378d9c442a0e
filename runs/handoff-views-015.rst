Hand-off views and power table on the run 015 layout
====================================================

``make views`` (with its ``make views-check``) and ``make power`` ran in the run 015 work tree (commit ede3321), whose flow stages were all skipped on matching input hashes. ``make views`` took 9 minutes with its check, ``make power`` 24 minutes with two sign-off runs sharing the cores. ``handoff-views.rst`` is the record of the same steps on run 009, with what the views were changed for.

Views
-----

::

   views: slow_1p08V_125C, core_clk mean register clock arrival 2.289 ns
   views: slow_1p08V_125C, axi_clk mean register clock arrival 2.064 ns
   views: typ_1p20V_25C, core_clk mean register clock arrival 1.444 ns
   views: fast_1p32V_m40C, core_clk mean register clock arrival 0.962 ns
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
     - +0.975 (``rec_ready``)
     - +1.342
     - +0.554
   * - east outputs
     - +2.813
     - +0.572
     - +0.226
   * - north inputs
     - +2.681
     - +0.963
     - +0.395
   * - north outputs
     - +3.491
     - +1.109
     - +0.396
   * - south inputs
     - +2.581
     - +0.885
     - +0.340
   * - south outputs
     - +2.101
     - +0.489
     - +0.163 (``irq``)
   * - west inputs
     - +2.954
     - +1.337
     - +0.547
   * - west outputs
     - +2.836
     - +1.804
     - +0.645

The check failed, as it must, on each of the three broken copies of the LEF (pin ``axi_clk`` removed, width one micron too large, a TopMetal2 obstruction).

Power
-----

The table is in ``doc/spec.rst`` (Power). Every run had all 194,477 pins annotated from the simulation. ``scripts/own/power_ratio.sh``, in the sign-off of the same layout, gave 13.65 % for idle standard-cell power and 52.16 % for partial load with the control off.

Not checked
-----------

The views were read only by OpenROAD, OpenSTA and KLayout. The LEF was compared with the odb and not with the GDS, the netlist with supplies was not put through LVS, and no timing view was written for scan shift. The SRAM power rests on the macro's Liberty tables alone.
