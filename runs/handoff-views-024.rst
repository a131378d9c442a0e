Hand-off views and power table on the run 024 layout (revision 3)
=================================================================

``make rev3-views rev3-power NUM_CORES=8`` ran in a clone of commit a49fd08 whose ``build/flow`` held run 021's results and whose ``build/rev3/flow`` held run 024's, so every stage was skipped on matching input hashes. Both took 26 minutes together, with the revision 3 sign-off and the rebuild of release 1.0 sharing the cores. The views are written as for release 1.0 (``handoff-views-021.rst``), each corner's Liberty in an OpenROAD session of its own.

Views
-----

::

   views: slow_1p08V_125C, core_clk mean register clock arrival 2.211 ns
   views: slow_1p08V_125C, axi_clk mean register clock arrival 2.113 ns
   views: typ_1p20V_25C, core_clk mean register clock arrival 1.401 ns
   views: fast_1p32V_m40C, core_clk mean register clock arrival 0.938 ns
   views: TopMetal1 obstructed in 59 rectangles around 174 supply pin shapes
   views_gds: RM_IHPSG13_1P_512x64_c2_bm_bist, 784.480 x 191.565 um, 5141240 shapes, 5 placed in bestla_ilp, 5 in build/rev3/views/bestla_ilp.v
   views_gds: 0 shapes on TopMetal2 (134/0)

The LEF is byte for byte the LEF of release 1.0 (``cmp`` against the views of run 021). The mean ``axi_clk`` arrival at the slow corner is 0.092 ns later than on run 021 (2.021 ns), since it now averages over the 25 new registers as well.

Integrator check
----------------

``scripts/integrator_check.tcl`` read the LEF, one timing view and ``bestla_ilp_func.sdc`` under a top of 57 ports, at the slow and at the fast corner. All 874 LEF pins matched the layout, 0 supply pin shapes lay under an obstruction, all 10,789 supply wires and vias on TopMetal1 lay inside a LEF pin or obstruction, and TopMetal2 held nothing. Worst port slack against the budgets, in ns, with run 021's where it differs:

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
     - +0.580 (+0.581)
     - +0.263 (+0.264)
   * - north inputs
     - +2.784
     - +1.375
     - +0.564
   * - north outputs
     - +3.382
     - +1.082
     - +0.415
   * - south inputs
     - +2.195 (+2.199)
     - +0.917 (+0.851)
     - +0.349 (+0.331)
   * - south outputs
     - +1.871 (+1.872)
     - +0.539 (+0.478)
     - +0.179 (+0.159, ``irq``)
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

The table is in ``doc/spec.rst`` (Power): full load 14.184 mW (clock network 3.662 mW), idle 1.976 mW, partial load 7.519 mW with the control off and 9.946 mW with it on, and 11.972 mW at full load at the slow corner, every run with all 201,330 pins annotated. Against run 021 that is 0.075 mW more at full load and 0.083 mW more at idle.

Not checked
-----------

The views were read only by OpenROAD, OpenSTA and KLayout. The LEF was compared with the odb and not with the GDS, the netlist with supplies was not put through LVS, and no timing view was written for scan shift. The SRAM power rests on the macro's Liberty tables alone.
