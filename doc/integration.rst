Integration notes
=================

``bestla_ilp`` is a flat hard block of 2,193.955 x 1,572.855 um on IHP SG13G2 with five RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs inside. It has signal pins on all four edges on Metal2, Metal3 and Metal5, routes its signals on Metal1 to Metal5, takes its supply on TopMetal1 straps and leaves TopMetal2 to the chip. The ports, registers and transfer rules are in ``doc/interface.rst``, and the function and structure in ``doc/spec.rst``. The figures below are those of the run 021 layout (``runs/021-touchup-patches.rst``), which is release 1.0 (commit 8a08ab6): ``make signoff`` and ``signoff run --release`` gave SIGNOFF PASS on it (``runs/release-1.0.rst``).

Release 1.1
-----------

Release 1.1 is revision 3 of the block, made by ECO on the final database of release 1.0 (run 024, ``runs/022-rev3-eco.rst``). It adds RES_PRED_COUNT at 0x01C and reads 0x03 in ID[15:8] (``doc/interface.rst``). For you it changes the following.

.. list-table::
   :header-rows: 1

   * - View or rule
     - Release 1.1 against 1.0
   * - LEF, pins, outline, supply straps
     - unchanged, the LEF byte for byte
   * - GDS, netlists, SPEF
     - new: 167 cells added beside the register unit at the middle of the south edge, no cell moved
   * - Liberty
     - new: read data bits 7, 8 and 10 to 15 now come from registers, and bit 9 from a register of its own; every port budget is met with the same worst slacks or better (``runs/handoff-views-024.rst``)
   * - Scan chain 7
     - 119 registers instead of 94
   * - Power at the typical corner
     - 14.184 mW at full load and 1.976 mW at idle, 0.075 mW and 0.083 mW more
   * - ``axi_clk`` insertion
     - 2.145 to 2.434 ns with 0.289 ns of skew at the slow corner, against 2.087 to 2.337 ns and 0.250 ns (limits 2.7 ns and 0.6 ns); ``core_clk`` 2.137 to 2.645 ns, 3 ps later

Build the views of release 1.1 with ``make rev3-views`` into ``build/rev3/views/``. The rest of this document gives the figures of release 1.0, and they hold for 1.1 unless the table above says otherwise.

Release 2.0
-----------

Release 2.0 is the compact derivative: revision 3's function, registers and ID (0x03 in ID[15:8], as release 1.1) in a smaller block, 1,972.80 x 1,417.50 um. Its layout is run 029 (``runs/029-compact-final.rst``) and its sign-off is in ``runs/release-2.0.rst``. For you it changes the following against release 1.1.

.. list-table::
   :header-rows: 1

   * - View or rule
     - Release 2.0 against 1.1
   * - LEF: outline and pin positions
     - new: 1,972.80 x 1,417.50 um instead of 2,193.955 x 1,572.855 um, and every pin at a new position
   * - LEF: pin names, layers, edges and order
     - unchanged: the same 874 signal pins on the same edges and layers, in release 1.0's order along each edge (sign-off ``frozen``, ``pin_order``, against release 1.0's final database), so the chip's buses keep their order
   * - Supply and keep-out
     - the same rule: VDD and VSS on TopMetal1 straps at a pitch of 75.6 um from the core's origin, TopMetal2 left to the chip
   * - GDS, netlists, Liberty, SPEF
     - new, from the new layout; the same function and registers as 1.1
   * - Port budgets
     - the same budgets by edge; the integrator check of run 029's views met every one at both corners, the least setup slack +1.396 ns at ``rec_ready`` (east, slow corner) and the least hold slack +0.194 ns at ``irq`` (south output, fast corner)
   * - Scan chains
     - unchanged: eight chains, 1,655 or 1,656 registers in chains 0 to 6 and 119 in chain 7, the same lengths as 1.1
   * - Clock insertion at the slow corner
     - ``core_clk`` 2.106 to 2.619 ns with 0.513 ns of skew, against 2.137 to 2.645 ns and 0.508 ns; ``axi_clk`` 2.055 to 2.211 ns with 0.156 ns, against 2.145 to 2.434 ns and 0.289 ns (limits 2.7 ns and 0.6 ns)
   * - Power at the typical corner
     - 14.168 mW at full load and 1.975 mW at idle, against 14.184 mW and 1.976 mW (``make compact-power``)
   * - Static drop of the block's grid
     - 1.51 mV (0.13 %) on VDD and 1.47 mV (0.12 %) on VSS, within the block's 0.5 % share as before

Build its views with ``make compact-views`` into ``build/compact/views/``.

Release 2.1
-----------

Release 2.1 is release 2.0 with the BIST mode change mended, made by ECO on release 2.0's final database (run 033, ``runs/033-bist-eco.rst``). Every access presented four or more cycles after a rise of ``bist_en`` reaches the macros, however short the low level before it (SRAM BIST, below). For you it changes the following against release 2.0.

.. list-table::
   :header-rows: 1

   * - View or rule
     - Release 2.1 against 2.0
   * - LEF, pins, outline, supply straps
     - unchanged, the LEF byte for byte
   * - GDS, netlists, SPEF
     - new: 16 gates of the BIST unit removed and 5 added beside its registers, no cell moved
   * - Liberty
     - new, with port timing within a few picoseconds of 2.0's; the integrator check of run 033's views met every budget at both corners with release 2.0's worst slacks, +1.396 ns of setup at ``rec_ready`` and +0.194 ns of hold at ``irq``
   * - Scan chains, registers, ID
     - unchanged

Build its views with ``make bist-views`` into ``build/bist/views/``.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/views/`` and then runs ``make views-check``, which uses them as you would. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``bestla_ilp.gds``
     - the flow's final GDS, with the SRAM layouts merged in
   * - abstract
     - ``bestla_ilp.lef``
     - outline, signal pins, VDD and VSS pins on TopMetal1, obstructions on Metal1 to TopMetal1
   * - timing, one file a corner
     - ``bestla_ilp_slow_1p08V_125C.lib``, ``bestla_ilp_typ_1p20V_25C.lib``, ``bestla_ilp_fast_1p32V_m40C.lib``
     - the functional mode, with the extracted parasitics of the same corner
   * - netlist
     - ``bestla_ilp.v``
     - every logic cell and SRAM, without fill, decap and antenna cells, for simulation and timing
   * - netlist with supplies
     - ``bestla_ilp_supplies.v``
     - every cell with its VDD and VSS pins, for LVS and power-aware simulation
   * - parasitics, one file a corner
     - ``bestla_ilp_slow_1p08V_125C.spef``, ``bestla_ilp_typ_1p20V_25C.spef``, ``bestla_ilp_fast_1p32V_m40C.spef``
     - the flow's extraction, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off does
   * - constraints, one file a mode
     - ``bestla_ilp_func.sdc``, ``bestla_ilp_scan_shift.sdc``
     - clocks, port budgets, case settings, drive and load, as the block's users read them

Each timing view is written in an OpenROAD session with only its own corner loaded, because with several corners loaded the fast view takes the slow corner's delays and hides hold misses at the top. The SRAM's fast view is characterized at -55 C and stands in for -40 C. The timing views cover the functional mode only, so time scan shift at the top with the netlist, the parasitics and ``bestla_ilp_scan_shift.sdc``.

``make views-check`` reads the LEF, one Liberty view and the functional SDC into OpenROAD under a small top that instantiates the block, and times every port against its budget at the slow and the fast corner. It compares the LEF's size and every pin with the layout, holds the supply pins to TopMetal1 and allows nothing on TopMetal2. It also checks that the GDS holds the SRAM layouts and no TopMetal2 shape. It then breaks three copies of the LEF, with a pin removed, the width changed and a TopMetal2 obstruction added, and expects the check to fail on each.

Pins
----

The signal pins are 0.2 um wide and 0.72 um deep on the die edge. Positions are along the edge, from the south-west corner, in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - Metal3
     - ``base_mv_*``
     - 217 to 392
   * - west
     - Metal3 and Metal5 (24 bits of ``base_res_data``)
     - ``base_res_*``
     - 1,181 to 1,285
   * - north
     - Metal2
     - ``enh_*``
     - 1,194 to 1,397
   * - east
     - Metal3
     - ``mv_*``
     - 387 to 833
   * - east
     - Metal3
     - ``rec_*``
     - 559 to 599
   * - south
     - Metal2
     - ``s_axi_*``, ``irq``
     - 797 to 1,072
   * - south
     - Metal2
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``, ``test_mode``
     - 1,073 to 1,122
   * - south
     - Metal2
     - ``bist_*``
     - 1,123 to 1,397

The SRAMs sit in the four corners and at the middle of the west edge, so the pins are grouped in the gaps between them.

Supply and keep-out
-------------------

VDD and VSS are TopMetal1 straps that run the full height of the block, 2.2 um wide, 29 of each, alternating every 37.8 um. The first VSS strap starts at x = 22.58 um and the first VDD strap at x = 60.38 um. Each strap is a pin shape in the LEF, and TopMetal1 between the straps is an obstruction. Run your TopMetal2 straps across the block and join them to the straps by TopVia2 vias. TopMetal1 is the top supply layer of the block, and it contains no signal.

TopMetal2 is free over the whole block. The block has no shape there, and the LEF has no pin or obstruction on it.

The static drop may be at most 3 % of the supply on each rail, and the drops of your grid and the block's grid add within it. The block's share is 0.5 % on each rail, counted from ideal supplies at its TopMetal1 pins, so your grid must deliver VDD and VSS to those pins with at most 2.5 % of static drop. On run 021 the block's drop was 1.55 mV (0.13 %) on VDD and 1.35 mV (0.11 %) on VSS (sign-off ``ir``). The share is close to four times that drop, which leaves margin for a denser workload or a different supply entry. At the typical corner the block takes 14.11 mW at full load, about 11.8 mA from VDD, and 1.89 mW at idle (run 021, ``make power``).

Clocks and resets
-----------------

Drive ``clk`` (SDC ``core_clk``, 8.333 ns) and ``axi_clk`` (16.666 ns) from one source with rising edges aligned. Both enter in the middle of the south edge. Your clock tree must deliver each clock to the block's pin one insertion delay before your own registers see it, so that the registers on both sides of a port are clocked together. The insertion delay is specified at most 2.7 ns at the slow corner on both clocks, with skew within 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at the slow corner, late (run 021)
     - Skew (run 021)
   * - ``core_clk``
     - 2.134 to 2.642 ns
     - 0.508 ns
   * - ``axi_clk``
     - 2.087 to 2.337 ns
     - 0.250 ns

The figures are the late arrivals at every flop and SRAM clock pin, with the 5 % late derate on clock cells and wires, from ``scripts/own/clock_tree.tcl`` on sign-off's slow-corner parasitics. Both clocks meet both limits, read on the parasitics that sign-off's timing uses; the flow's own extraction reads every pin about 0.1 ns earlier (``runs/016-clock-estimate.rst``). Budget your tree for the late edge of 2.642 ns and the spread of 0.508 ns on ``core_clk``. The timing views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, at their own corner, so a clock tree tool that reads them can balance the block against your registers.

Both resets are active low and asynchronous, and each is synchronized inside the block in its own domain. Hold each low for at least four cycles of its own clock (33.3 ns for ``rst_n``, 66.7 ns for ``axi_rst_n``). The two may overlap in any way. Their wires at the top need no timing beyond the bound of 8.333 ns that the SDC sets from each reset pin.

Port budgets
------------

Every input goes straight to a register and every output comes straight from one, except ``rec_ready``, ``s_axi_bready`` and ``s_axi_rready``, which control their output registers directly. The budget is the part of the cycle that your logic and wires outside the block may take. It counts from the clock edge at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, inputs and outputs (ns)
   * - ``base_*``
     - ``core_clk``
     - 3.3
   * - ``enh_*``
     - ``core_clk``
     - 3.7
   * - ``rec_*``, ``mv_*``
     - ``core_clk``
     - 4.2
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 8.3
   * - ``bist_*``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 4.2
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 4.2

The minimum delay is 0 on every port. In scan shift every port has 10 ns at 40 ns. The SDC drives each input from an ``sg13g2_buf_4`` and loads each output with 20 fF. Both clocks have 0.25 ns of setup and 0.05 ns of hold uncertainty, and ``scan_en`` and ``test_mode`` are held at 0 in the functional mode.

The clocks in ``bestla_ilp_func.sdc`` are ideal. With ideal clocks the timer takes the block's clock tree path off the timing view's arcs, so the budgets are met as stated. With propagated clocks, the timing view's arcs count from the block's clock pin, and your tree must then meet the insertion delay above. On run 021 the views meet every budget with at least 1.01 ns of setup slack (``rec_ready``) and 0.48 ns of hold slack at the slow corner, and 0.16 ns of hold slack at the fast corner (``runs/handoff-views-021.rst``). The views carry no driving cell on any port, so your own drivers' delay is counted once.

Driver sequence
---------------

A picture is run by the driver over the AXI4-Lite port, and the sources stream its data on the base and north ports:

1. Write SIZE with the base picture's WIDTH and HEIGHT in macroblocks.
2. Write PICTURE.RES_PRED: 0 when no enhancement slice of the picture can use residual prediction (its adaptive and default residual prediction flags are 0), else 1 (``doc/interface.rst``, Residual prediction control). The base source still sends every residual block of a picture with RES_PRED at 0.
3. Enable the DONE interrupt in IRQ_ENABLE, and FRAME_ERROR, SIZE_ERROR and RES_PRED_ERROR if you want them.
4. Write START to CTRL. STATUS.BUSY reads 1 from one ``axi_clk`` cycle after the write.
5. Wait for DONE, by ``irq`` or by reading IRQ_STATUS, then clear it by writing 1 to it.

A START with an illegal size sets SIZE_ERROR and starts nothing. A START while the core is busy, in reset or in BIST mode is dropped. The size and PICTURE.RES_PRED are copied at START, so a later write affects only the next picture. A register-domain reset returns RES_PRED to 1.

SRAM BIST
---------

The chip's BIST controller tests the five SRAMs through the ``bist_*`` pins, on ``clk``. Every pin is registered at the boundary, and ``bist_men[4:0]`` selects the macros (0 to 3 the residual line buffers LB0 to LB3, 4 the motion line buffer LBM). A session runs as follows:

1. Raise ``bist_en``. The block enters BIST mode within two cycles if no picture runs, and otherwise when the running picture ends, if ``bist_en`` is still high then. A ``bist_en`` that falls first withdraws the request. No picture can start while ``bist_en`` is high.
2. Wait at least four cycles of ``clk`` after ``bist_en`` rises, or after STATUS.BIST reads 1 if a picture was running.
3. Present each access for one cycle, with ``bist_men`` and ``bist_addr`` and either ``bist_wen``, ``bist_din`` and ``bist_bm`` for a write or ``bist_ren`` for a read, never both. The data of a read presented in cycle ``t`` appear on ``bist_dout`` in cycle ``t`` + 4, from the lowest-numbered macro whose ``bist_men`` bit was set.
4. Wait at least four cycles after the last access, then lower ``bist_en``.

The next session may start as soon as the cycle after ``bist_en`` falls. Releases 1.0, 1.1 and 2.0 drop the first accesses of a session whose ``bist_en`` was low for fewer than four cycles before it, so with those releases keep ``bist_en`` low for at least four cycles between sessions (release notes, Release 2.1).

The macros take no access in the cycles around a change of their BIST enable, which is why the waits in steps 2 and 4 are needed. A core reset ends BIST mode. If ``bist_en`` is high as the core leaves reset, the block enters BIST mode again, and you must wait four cycles after STATUS.BIST reads 1 before the first access.

Scan
----

Scan is full, with eight chains. In scan shift both clock ports carry the 25 MHz test clock (40 ns) with ``scan_en`` and ``test_mode`` high. ``test_mode`` holds every SRAM disabled and hands both resets to their pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Length (runs 015 to 021, same scan netlist)
   * - 0, 1, 3, 5
     - ``core_clk``
     - 1,655 each
   * - 2, 4, 6
     - ``core_clk``
     - 1,656 each
   * - 7
     - ``axi_clk``
     - 94 in release 1.0, 119 in release 1.1 (revision 3 adds 25 registers)

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. To leave scan test, hold both resets low while ``test_mode`` falls and for at least four cycles of each clock after it, because scan leaves arbitrary values in every register, the SRAMs' BIST enables and the reset synchronizers included.
