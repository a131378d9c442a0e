Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and worked only from the requirements and the plan. A second review of the plan added four cases (S1 to S4). The per-picture residual prediction control was reviewed from its specification before its RTL, by an engineer who had no part in it (P1 to P12). Revision 3's RES_PRED_COUNT was attacked from the requirements and the changed interface by an engineer who had no part in it, with a unit testbench of the register unit written from the interface (C1 to C8, ``tests/unit/run_rev3.sh``, named tests in quotes). The compact derivative of release 2.0 was reviewed from the requirements and its plan in the specification (Floorplan, Power grid and Clock structure, compact variant) before its first full run, by an engineer who had no part in the plan (D1 to D7). The mended BIST mode change of release 2.1 was reviewed against the interface and the integration notes by an engineer who had no part in the change, who also searched every other RTL file for the same fault (B1 to B4). Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run (``+test=NAME``) or flow run that covers it. Run names are those of ``design.json`` (a run may hold several tests, such as ``motion,late``), and flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Odd-row requests n to n+3 in four consecutive cycles each need four LBM reads, so answer n+3 would come 14 cycles after its request.
     - serious
     - Prefetch buffer of two macroblocks, ``mv_req_ready`` only when the requested entries are in it, prefetch reads win on LBM, answer time fixed at 4 cycles from acceptance.
     - ``motion,late``
   * - R2
     - Staging one base macroblock ties motion to north beats, so a requester two macroblocks ahead of the north stream deadlocks.
     - serious
     - Stage of two base macroblocks, motion path separate from the residual path, independent base ports.
     - ``motion,late``
   * - R3
     - In a picture one base macroblock wide an odd-row read overtakes the write of its own slot and returns the previous row.
     - serious
     - Full flag on every residual and motion slot, set by the writer when the last write has landed and awaited by every reader.
     - ``width``
   * - R4
     - Slots released by a read never free under partial load, and output stops after row 1.
     - serious
     - Residual slots are released by the north-stream position, read or not.
     - ``partial``
   * - R5
     - One domain's asynchronous reset changes what the other domain samples between its edges.
     - serious
     - The core copies size at picture start, both resets are synchronized on assertion and release, and the interface document lists what each domain sees while the other is in reset.
     - ``resets``
   * - R6
     - A change of the BIST enable meets functional accesses, and scan shift drives the macros' enables at random.
     - serious
     - BIST only while no picture runs, macro enables held low around every change of A_BIST_EN, ``test_mode`` holds A_BIST_EN, A_MEN and A_BIST_MEN at 0.
     - ``bist``; scan shift simulation
   * - R7
     - A registered ``rec_ready`` overwrites a refused beat.
     - serious
     - Input FIFOs drop ready with room for the beat in flight, and ``rec_ready`` controls the output registers directly (see S3).
     - ``stalls``
   * - R8
     - The rotated motion macro's Metal4 supply stripes run parallel to the Metal5 straps and connect to nothing.
     - serious
     - LBM has a macro grid of its own, made of via stacks from the core's vertical TopMetal1 straps down to its horizontal Metal4 stripes. A separate strap grid over LBM left the standard cells unconnected (PSM-0069 in run 002), so none is drawn.
     - run 002; the flow through placement fails CI on an unconnected supply
   * - R9
     - Far sinks behind two gates exceed the 2.7 ns insertion limit.
     - serious
     - Placed trunk of strong buffers with the first-level gates at its taps, and a derated estimate from placed positions before the tree (2.80 ns as placed, 2.46 ns with the gates moved). The ECO balances the tree again on the routed wires (run 019).
     - run 003 (estimate); run 021, the layout of release 1.0 (commit 8a08ab6), on which the clock tree check of ``make signoff`` (``scripts/own/clock_tree.tcl``) passed on sign-off's slow-corner parasitics with ``core_clk`` at 2.134 to 2.642 ns and 0.508 ns of skew. The finding is closed, and ``signoff/pending`` is empty.
   * - R10
     - Choosing lanes nearest 32,000 cells could add logic only to reach a size.
     - serious
     - ``LANES`` must also meet 245 cycles and placed timing, and nothing but lanes is added.
     - run 001 (two lanes chosen)
   * - R11
     - One open assembly word is too few for the line-buffer writer, which deadlocks after Cb3.
     - minor
     - Blocks are written straight into the line buffer with bit masks, one or two words each.
     - ``workload``
   * - R12
     - A base source paced at its real-time rate gives 309 cycles a macroblock.
     - minor
     - The interface document states the required base rate, and a run paces the source at it.
     - ``paced``
   * - S1
     - Motion slots released by the north-stream position let a lagging requester read the next base row, and a requester running ahead read the previous one.
     - serious
     - Motion slots are released when the prefetch has read their second macroblock.
     - ``motion,late``
   * - S2
     - The reset synchronizer delays only release, so a reset asserted just before an edge violates the setup of synchronously reset crossing registers.
     - serious
     - Reset assertion is synchronized too, and every register of a domain changes only at its clock edge.
     - ``resets``; timing sign-off
   * - S3
     - A registered ``rec_ready``, ``s_axi_bready`` or ``s_axi_rready`` loses or repeats a beat or response.
     - serious
     - These three readies control their output registers directly, within their port budgets.
     - ``stalls``, ``registers``
   * - S4
     - Clearing the input FIFOs at a picture boundary discards a base block that the source sent early.
     - serious
     - The FIFOs keep early beats, nothing is taken for a picture before its start, and only a core reset empties them.
     - ``motion,late``
   * - P1
     - The rule for the drop mark, read literally, leaves the mark high one cycle after the last block that it should drop, so the next picture's first block is discarded and every later picture is shifted by a block.
     - serious
     - The mark compares the blocks still due with the FIFO's entries, the current ready and this cycle's removals, so a seen drop counts before the next mark; the interface defines a picture's blocks as exactly the first 24 x WIDTH x HEIGHT transferred.
     - ``drop_depth4`` FIFO proof; ``partial`` (576 blocks of 576 dropped at the port)
   * - P2
     - A count of handshakes would end the picture while its last block still sits in the FIFO, and the next picture would use it.
     - serious
     - The count covers blocks popped unread or dropped, not transfers, and the picture ends only when it reaches 0.
     - ``drop_depth4`` FIFO proof (``dropped_exact``, ``count_matches``); ``partial``
   * - P3
     - A base source that stops short leaves BUSY high with every output delivered, and nothing says so.
     - serious
     - The interface states that such a picture does not end, that START is dropped and BIST not entered until the last block arrives or the core is reset, and that a core reset ends it without DONE.
     - ``paced`` (the last base block held back: BUSY high, START dropped, BIST waits, DONE within 8 cycles of the block; a short picture ended only by core reset)
   * - P4
     - RES_PRED_ERROR as a one-cycle event is missed by axi_clk half the time.
     - serious
     - The event is stretched to two core cycles like DONE and FRAME_ERROR, and the specification lists it with them.
     - ``idle``, ``registers`` (RES_PRED_ERROR set, masked, enabled and cleared mid-picture); ``tb_ilp_axi_regs``
   * - P5
     - The texts disagree on what is stored and which gates stay shut in a picture without residual prediction.
     - minor
     - The specification names the gates that stay shut and the registers that keep running.
     - ``partial`` (no block register load, no line-buffer access, no stage-2 data clock)
   * - P6
     - ``base_res_ready`` "can stay high" gives no rule a testbench can check.
     - minor
     - The interface gives the rule: high within 8 core cycles of the start until the picture's last block has been transferred.
     - testbench check of ``base_res_ready`` from 8 cycles after the start to the last block, in every picture without residual prediction
   * - P7
     - The reset paragraphs name only the size and DONE.
     - minor
     - The core's copy of RES_PRED and every event are named, with the copy's reset value.
     - ``resets`` (control at 1)
   * - P8
     - RES_PRED_ERROR has no first-beat rule and no order against DONE.
     - minor
     - The first beat is the block's own count, and the bit is set when that beat leaves the north FIFO, always before DONE. No latency bound is given, since it depends on the fill of the north FIFO.
     - ``registers`` (bit set by a first beat with ``enh_res_pred`` at 1, before DONE)
   * - P9
     - The base input rules still say that the residual port stalls in odd rows and that early blocks are used by the next picture.
     - minor
     - Both rules name the exception of a picture without residual prediction.
     - ``partial``
   * - P10
     - The count needs 19 bits, and no simulation reaches its upper bits.
     - minor
     - The width and the load value (24 x WIDTH x HEIGHT, at most 391,680) are in the specification.
     - not covered: the largest picture takes 14.6 million cycles; the bench covers small pictures only
   * - P11
     - The testbench and model cannot see the change as they stood.
     - minor
     - The model carries each picture's control, and the testbench writes PICTURE only when it differs, so a lost write or a wrong reset value shows in the output.
     - the model's per-picture control; ``registers``, ``resets``, ``width``, ``motion,late`` (control switched between pictures of different sizes with the base source a picture ahead)
   * - P12
     - The power measurement was not fully defined.
     - minor
     - ``partial`` (control off) and ``partial_on`` (control on) are both held to the 55 % bound, each with the base source offering every block. ``partial_on`` misses it at about 70 % in every release, and ``signoff/pending`` lists it.
     - ``scripts/own/power_ratio.sh`` (fails on ``partial_on``), ``make power``
   * - C1
     - An event in the cycle of the write that clears RES_PRED_ERROR must leave the count at 1, as it leaves the bit set, or the count and the bit part.
     - serious
     - The clear loads the event itself into the count. The interface states the rule.
     - unit test "event in the cycle of the clearing write", in three bus orders and both pulse phases; ``registers`` (the clearing write swept over 24 cycles around a lone event, a count of 1 at the event's cycle)
   * - C2
     - The interface said that a read in an event's cycle returns the count from before it, but not the bit.
     - minor
     - A read in the cycle of an event returns IRQ_STATUS and RES_PRED_COUNT from before it.
     - unit tests "event in the cycle of a read of the count" and "read, clearing write and event in one cycle"; ``registers`` (a read swept over 24 cycles around a lone event)
   * - C3
     - An event pulse of two core cycles can span two ``axi_clk`` cycles, so "the cycle of an event" was not defined.
     - minor
     - An event belongs to the ``axi_clk`` cycle that ends at the one edge at which its pulse is high.
     - unit test "two-core-cycle event at each phase counted once" (both phases, five output delays, 40 events two core cycles apart)
   * - C4
     - The interface claimed that no event is lost, but a core reset that cuts a pulse to one core cycle can drop it.
     - minor
     - The interface says that such an event may be dropped, and the bit and the count then stay as they were.
     - unit test "event pulse cut to one core cycle" (dropped at one phase, counted once at the other, the bit always agreeing); not shown at the top level, since ``resets`` does not place a core reset on an event's cycle
   * - C5
     - An event at the edge at which the register domain leaves reset had no stated outcome for the count.
     - minor
     - It may be kept or dropped, and every later event is counted.
     - unit test "first event after register reset"; ``resets`` (a register reset over the events of two macroblocks, the count cleared and only later events counted)
   * - C6
     - At the end of a scan test the reset synchronizers hold scan values, so a domain can leave reset for a cycle as ``test_mode`` falls if the resets are released with it.
     - medium
     - The interface and the integration notes ask for both resets to be held low for at least four cycles of each clock after ``test_mode`` falls. This applies to release 1.0 as well, whose RTL is unchanged.
     - ``scripts/own/scan_exit.sh`` on the final netlists of release 1.0 (run 021) and revision 3 (run 024): with every register loaded with ones and then zeros through the chains, and both resets held low as ``test_mode`` falls and for four ``axi_clk`` cycles after it, the outputs and every register read their reset values and a register write works; with the resets high as ``test_mode`` falls, the check fails on the scan values left in IRQ_STATUS, SIZE and the AXI handshakes (10 problems in 1.0, 11 in revision 3, whose count reads 0xFFFF). A release shorter than four cycles was not simulated.
   * - C7
     - Saturation at 0xFFFF needs 65,535 events, about 480 s of simulation, so the top-level testbench cannot reach it.
     - minor
     - The count saturates, and the rule is in the interface.
     - unit test "saturation at 0xFFFF, no wrap, then clear" (0xFFFE to 0xFFFF, six more events, clear with and without an event); the reference model's self-test; not at the top level
   * - C8
     - Two macroblocks' events closer than two core cycles would merge into one pulse.
     - minor
     - None needed: first beats are at least ``BEATS`` core cycles apart (48 at eight lanes), and the pulse stretcher needs three.
     - ``stalls`` (seven events behind random stalls, the count polled during the picture)
   * - C9
     - The testbench's counts stay below 16, so a gate-level run cannot show a wrong connection of count bits 4 to 15 in the ECO's netlist. Run 023's layout returned ID bit 9 for the count's bit 9 and passed every gate-level run.
     - serious
     - Equivalence of the ECO layout with the patched synthesis is the check for these bits. It failed on ``s_axi_rdata[9]`` and the ECO was mended (``runs/022-rev3-eco.rst``).
     - sign-off ``equiv`` and ``rtl`` of the revision 3 layout; the unit test "saturation at 0xFFFF, no wrap, then clear" on the RTL
   * - D1
     - The plan let the balance pad a critical launch branch only to 0.5 ns below the latest sink. In release 1.0 the skew grew by 0.158 ns from the tree's estimate to sign-off (1.988 to 2.338 ns at the tree, 2.134 to 2.642 ns at sign-off, run 021), so a branch left 0.5 ns early at the tree could end over the 0.6 ns limit.
     - serious
     - The launch branches are padded to 0.4 ns below the latest sink (``BALANCE_LAUNCH_SKEW`` in ``flow/compact.mk``), which leaves 0.2 ns for the growth, and a register counts as a critical launch only where its own data input has 0.1 ns more setup slack than its output, so that no register that ends a critical path loses the later clock its capture needs (``flow/cts_balance.tcl``).
     - run 029: ``make compact-own-clock-tree`` on sign-off's parasitics, ``core_clk`` 2.106 to 2.619 ns with 0.513 ns of skew, ``axi_clk`` 2.055 to 2.211 ns with 0.156 ns (``runs/029-compact-final.rst``); the same figures in ``make compact-signoff`` from a clean clone of commit 9768533, which gave SIGNOFF PASS (``runs/release-2.0.rst``)
   * - D2
     - With LBM at the middle of the west edge, the channel above it carries 239 wires east (123 ``base_res_`` pins on Metal3, 24 on Metal5, and LB0's 92 west data pins over LBM's halo) in 115 um, about 66 % of the router's tracks there against 46 % below, and its pins have 8.7 um to spare against 52.5 um below.
     - minor
     - ``flow/compact_macros.tcl`` moves LBM seven rows (26.46 um) down, which gives 141.6 um above it and 84.6 um below. Five or six rows would put two Metal5 ``base_res_`` pins on a VSS strap, so ``scripts/check_floorplan.tcl`` now checks that no signal pin touches a supply wire on its layer, for both outlines.
     - run 026: ``make compact-check-floorplan`` and the congestion map of its global route (``runs/026-compact-placement.rst``)
   * - D3
     - The plan raised the placement density target from 0.62 to 0.66 because the cells fill about 58 % of the band. The cells fill 55.0 % of the rows outside the halos at the floorplan, and about 69 % once the tree and repairs add release 1.0's growth, so the figure does not follow from the argument given.
     - minor
     - The argument is corrected in the specification, and the target was chosen by placing and globally routing the same floorplan at 0.62 and 0.66: 0.66 gave less congestion, less routing demand and more slack, and stays.
     - run 026 and its placement at 0.62 (``runs/026-compact-placement.rst``)
   * - D4
     - Hold buffers go into rows with about 32 % free area instead of 50 %, and the ECO legalizes them without timing hold again; release 1.0 lost 0.079 ns of hold slack from the ECO to sign-off.
     - minor
     - None: the ECO's 1,146 hold buffers were legalized without a further hold pass, and sign-off's hold slack came out at +0.057 ns (``func``) and +0.065 ns (``scan_shift``) at the fast corner, above release 1.1's +0.045 and +0.060 ns.
     - run 029: sign-off ``slack`` without DRC (``runs/029-compact-final.rst``), and the full sign-off of commit 9768533 with the same figures (``runs/release-2.0.rst``)
   * - D5
     - The specification said that three VDD and two VSS TopMetal1 straps cross LBM; two VDD (x 60.38 and 135.98 um) and three VSS straps do. LBM's 64 ``VDD!`` pin stubs at x 162.6 to 201.4 um get no via from the macro grid, in release 1.0 as well.
     - minor
     - The specification is corrected. The grid is left as in release 1.0, where sign-off's ``ir``, ``grid`` and ``lvs`` passed with the same stubs left without vias (the macro joins its ``VDD!`` pins inside); changing ``flow/pdn.tcl`` would change release 1.0's layout.
     - run 029: sign-off ``ir`` (0.126 %), ``grid`` and ``lvs`` passed on the compact layout (``runs/029-compact-final.rst``), again in the full sign-off of commit 9768533 (``runs/release-2.0.rst``)
   * - D6
     - The die is 1.3917 times as wide as it is high, not 1.4.
     - minor
     - None: the requirement's 1.4 applies to the core (1.3999), and the die adds the same 10 um margin on each side; the own check holds the die to 1.4 within 0.01.
     - ``scripts/own/utilization.tcl`` (core 1.4 within 0.005, die within 0.01); run 026's floorplan check
   * - D7
     - The plan gave the rows outside the halos as 1.77 mm2, the cells as 58 % of them and release 1.0's as 42 %; the figures are 1.862 mm2, 55.0 % and 40.1 %.
     - minor
     - The specification is corrected. The comment in ``flow/compact.mk`` that gives the old figures is corrected with the next change of its settings, since any change of that file reruns the compact flow from its floorplan.
     - read from run 026's floorplan
   * - B1
     - Releases 1.0 to 2.0 act on a change of ``bist_en`` only outside the three blocked cycles of the change before it. With ``bist_en`` low for one, two or three cycles between sessions, the macros drop the accesses of cycles ``t`` + 4 to ``t`` + 6, ``t`` + 5 or ``t`` + 4 after the rise, and STATUS.BIST misses the interface's figures.
     - major
     - Release 2.1 (``eco/bist/``): the mode follows the wanted mode through a fixed two-register delay, and ``access_block`` is 1 unless the wanted mode held one value in the four cycles before. The release notes of 1.0, 1.1 and 2.0 name the fault.
     - ``+test=bist,bist_levels`` (21 failures on revision 3's RTL, none on release 2.1's), ``tests/unit`` ``tb_ilp_sram`` on release 2.1's RTL, and a random simulation of ``ilp_bist`` alone by the review
   * - B2
     - Another unit might lose or delay an input that changes back within a busy window in the same way.
     - none
     - None needed: every other place that samples an input only while idle either drops it as the documents say (a START while busy, in reset or in BIST mode) or holds it as a level or behind a handshake until it is taken.
     - review of every file in ``rtl/``
   * - B3
     - If ``bist_en`` rises in the cycle in which a START is accepted, the START wins and BIST mode waits for the picture's end, although the interface says that no picture can start while ``bist_en`` is high.
     - minor
     - None: every release behaves so, and a controller that raises ``bist_en`` while software may start a picture must read STATUS.BIST before its first access anyway (integration notes, SRAM BIST, step 2).
     - not tested
   * - B4
     - A core reset drops A_BIST_EN at once, so an access presented in the cycle before the core enters reset reaches the macro in the cycle before that change.
     - minor
     - None: every release behaves so, and the macro clock stops with the reset. The documents neither allow nor forbid an access just before a core reset.
     - not tested
