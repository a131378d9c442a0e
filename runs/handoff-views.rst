Hand-off views and power table on the run 009 layout
====================================================

``make views``, ``make views-check`` and ``make power`` ran on the run 009 layout (commit 49fa528), with ``build/flow`` a link to the cache, so every flow stage was skipped on matching input hashes. The views were written in 103 s, ``make views-check`` took 70 s, and ``make views`` took 2 min 41 s with its check. ``make power`` ran with ``POWER_RUNS="workload idle partial"``, because the testbench has no ``partial_on`` run yet. It took 6 min with a fresh gate-level build and 2 min when Verilator found its build up to date.

Views
-----

The views written before this change had three faults that an integrator would have met. The LEF covered TopMetal1 with one obstruction over the whole block, so every supply pin lay under an obstruction of its own layer, where the chip's TopVia2 vias would have had to land. The parasitics were one nominal extraction for every corner, and the timing views were timed on it, so the slow view lacked the 12 % capacitance that sign-off adds. The SDC was the project's own, which needs ``SIGNOFF_MODE`` and the sign-off command's SDC procedures and names inner register pins in its port budgets. ``scripts/views.tcl`` now cuts the supply pins out of the TopMetal1 obstruction and reads each corner's SPEF, and ``scripts/views_sdc.tcl`` writes each mode's constraints as read before the tree, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - LEF, TopMetal1
     - one obstruction over 174 supply pin shapes
     - 59 obstructions between the straps, 0 pin shapes covered
   * - SPEF
     - one file, nominal
     - one a corner, capacitance times 1.12, 1 and 0.88
   * - netlist
     - without supplies
     - without and with supplies
   * - SDC
     - the project's, both modes in one file
     - one file a mode, no inner pin, no sign-off procedure

::

   views: slow_1p08V_125C, core_clk mean register clock arrival 2.386 ns
   views: slow_1p08V_125C, axi_clk mean register clock arrival 2.298 ns
   views: wrote bestla_ilp.v without 7 physical-only cell types, and bestla_ilp_supplies.v
   views: TopMetal1 obstructed in 59 rectangles around 174 supply pin shapes
   views_gds: RM_IHPSG13_1P_512x64_c2_bm_bist, 784.480 x 191.565 um, 5141240 shapes, 5 placed in bestla_ilp, 5 in build/views/bestla_ilp.v
   views_gds: 0 shapes on TopMetal2 (134/0)

Integrator check
----------------

``scripts/integrator_check.tcl`` read the LEF, one timing view and ``bestla_ilp_func.sdc`` under a top of 57 ports that instantiates the block, at the slow and at the fast corner. All 874 LEF pins matched the layout in name, direction, layer and shape, every signal pin lies on an edge, both supply pins have their 87 shapes on TopMetal1, all 10,789 supply wires and vias of the layout on TopMetal1 lie inside a LEF pin or obstruction, and TopMetal2 holds nothing in either view. The 40 ports without logic (17 tied outputs, 23 unread inputs) have no timing arc, and ``scan_en`` and ``test_mode`` are held by case analysis. Every other port met its budget:

.. list-table::
   :header-rows: 1

   * - Edge and direction
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - west inputs
     - +2.527
     - +1.045
     - +0.488
   * - west outputs
     - +2.971
     - +1.276
     - +0.473
   * - north inputs
     - +2.972
     - +1.181
     - +0.550
   * - north outputs
     - +2.602
     - +1.673
     - +0.583
   * - east inputs
     - +1.667 (``rec_ready``)
     - +1.056
     - +0.475
   * - east outputs
     - +2.569
     - +0.568
     - +0.227
   * - south inputs
     - +2.424
     - +0.909
     - +0.348
   * - south outputs
     - +2.163
     - +0.407 (``irq``)
     - +0.138 (``irq``)

The check was then run on three broken copies of the LEF, and it failed on each, as ``make views-check`` requires:

::

   views_check: integrator check on a LEF with pin axi_clk removed, which must fail
     axi_clk is missing from the LEF
   integrator_check: failed: 1 pins differ between the LEF and the layout
   views_check: integrator check on a LEF with its width one micron too large, which must fail
   integrator_check: failed: the LEF's size is 2194.955 x 1572.855 um, the layout's die 2193.955 x 1572.855 um
   integrator_check: failed: 281 signal pins lie off the block's edges, among them mv_ans_entry[0], mv_ans_entry[100], mv_ans_entry[101]
   views_check: integrator check on a LEF with a TopMetal2 obstruction of 1 x 1 um, which must fail
   integrator_check: failed: 1 LEF shapes on TopMetal2 are not the block's own wires or pins

Power
-----

``scripts/power_table.sh`` shares the gate-level build, the simulation and the report with ``scripts/own/power_ratio.sh`` through ``scripts/own/power_runs.sh``. The ratio check still gives 15.13 % idle and 82.47 % partial load on this netlist and still fails on both, as before. Every run had all 191,574 pins annotated from the simulation, against the 95 % that the table requires. The table gives the power with the flow's ``6_final.spef`` at the typical corner, and at the slow corner for full load with every capacitance scaled by 1.12, in mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock network
     - Registers
     - Combinational
     - SRAMs (estimate)
     - Leakage
     - Total
   * - full load (``workload``)
     - 9.570
     - 8.087
     - 2.190
     - 0.132
     - 0.021
     - 20.000
   * - idle (``idle``)
     - 2.130
     - 0.825
     - 0.033
     - 0.000
     - 0.020
     - 3.008
   * - partial load, control off (``partial``)
     - 8.108
     - 6.988
     - 1.256
     - 0.121
     - 0.021
     - 16.495
   * - full load, slow corner
     - 7.707
     - 6.915
     - 1.796
     - 0.099
     - 0.100
     - 16.617

The clock network takes 48 % of full load and 71 % of idle. From full to partial load it falls only from 9.57 to 8.11 mW and the registers from 8.09 to 6.99 mW, so partial load stays at 82 % of full load.

Not checked
-----------

The row for partial load with the residual prediction control on is missing, because the control and its ``partial_on`` run are not in the RTL and testbench yet. ``make power`` with its default run list stops there:

::

   FAIL: the testbench has no run partial_on (see build/power/partial_on.sim.log)

The views were read only by OpenROAD, OpenSTA and KLayout. The LEF was compared with the odb and not with the GDS, the netlist with supplies was not put through LVS, and no timing view was written for scan shift. The SRAM power rests on the macro's Liberty tables alone. DRC of the run 009 layout was still not judged.
