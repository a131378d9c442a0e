Bestla-ILP specification
========================

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams, each with a 960x540 base layer and a 1920x1080 enhancement layer, at a spatial ratio of 2:1 only. The block is ``bestla_ilp``, one flat block on IHP SG13G2 at 120 MHz with five 512x64 single-port SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist).

Ports, transfers and registers are in ``doc/interface.rst``. The untimed reference model is ``tb/ilp_model.sv``, and it follows this document. Where the two disagree, this document is right and the model is wrong.

Rate and size
-------------

Two streams need 2 x 30 x 120 x 68 = 489,600 enhancement macroblocks a second, one every 245 cycles of the 120 MHz core clock. The upsampler and combiner produce ``LANES`` samples a cycle, and a macroblock costs at most 384/``LANES`` + 32 cycles: 224 at two lanes, 128 at four and 80 at eight. ``LANES`` takes 2, 4 or 8, so that a chroma row of 8 samples splits evenly into beats. It was set once, at the first synthesis, to the legal value whose cell count comes nearest 32,000 while it still meets 245 cycles and placed timing. Two lanes gave 33,369 logic cells, four 34,900 and eight 38,996 (``runs/001-lane-count.rst``), so ``LANES`` is 2 and a macroblock takes at most 224 cycles.

The testbench's workload run prints two figures, which the sign-off limits hold as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Meaning
   * - ``FIGURE cycles_per_mb N``
     - at most 245
     - core cycles from the first accepted north beat to the last reconstructed beat, divided by the enhancement macroblocks and rounded up, with no back-pressure
   * - ``FIGURE motion_latency N``
     - at most 10
     - the largest delay in core cycles from an accepted motion request to its answer

Function
--------

Picture geometry
~~~~~~~~~~~~~~~~

A base macroblock (``bx``, ``by``) covers the enhancement macroblocks (2 ``bx`` + ``i``, 2 ``by`` + ``j``) for ``i`` and ``j`` in 0 and 1. Enhancement macroblock (``ex``, ``ey``) takes the luma quadrant ``q`` = 2 (``ey`` mod 2) + (``ex`` mod 2) of base macroblock (``ex`` div 2, ``ey`` div 2), with the quadrants numbered in z-order. Its six base blocks are the four luma blocks 4 ``q`` to 4 ``q`` + 3, the Cb block 16 + ``q`` and the Cr block 20 + ``q``, numbered as they arrive (``doc/interface.rst``, Base input). So the upper half of a base macroblock (luma blocks 0 to 7, Cb 16 and 17, Cr 20 and 21) serves the even enhancement row, and the lower half serves the odd row.

Residual upsampling
~~~~~~~~~~~~~~~~~~~

Let ``R(r, c)`` be the base samples of one plane of the enhancement macroblock's base area: the 8x8 luma quadrant (rows and columns 0 to 7, block 2 (``r`` div 4) + (``c`` div 4) of the quadrant, sample (``r`` mod 4, ``c`` mod 4)), or the 4x4 chroma block. For the enhancement sample at row ``Y`` and column ``X`` of that plane:

- ``c`` = ``X`` div 2 and ``r`` = ``Y`` div 2.
- The transform block containing (``r``, ``c``) is the whole quadrant for luma with the 8x8 transform, and otherwise the 4x4 block. Chroma always uses 4x4 blocks.
- The neighbour column is ``cn`` = ``c`` - 1 for even ``X`` and ``c`` + 1 for odd ``X``. If ``cn`` lies outside the transform block, ``cn`` = ``c``. The neighbour row ``rn`` follows from ``Y`` and ``r`` in the same way.
- The horizontal pass gives ``h(r') = 3 R(r', c) + R(r', cn)`` for ``r'`` in ``r`` and ``rn``. The vertical pass gives ``v = 3 h(r) + h(rn)``. The only rounding is ``up = (v + 8) >>> 4``, an arithmetic shift that rounds toward minus infinity.

The sum ``v`` equals 9 ``R(r,c)`` + 3 ``R(r,cn)`` + 3 ``R(rn,c)`` + ``R(rn,cn)``, so it needs 14 bits, and ``up`` always lies in -256 to 255. The filter never reaches outside one transform block, so one enhancement macroblock depends only on its six base blocks and the flag of its quadrant.

Combiner
~~~~~~~~

For each sample, with ``e`` the 10-bit enhancement residual and ``p`` the 8-bit prediction, ``s = sat10(up' + e)`` where ``up'`` is ``up`` when the macroblock's ``enh_res_pred`` is 1 and 0 otherwise, and ``sat10`` limits to -512 to 511. The output is ``clip8(p + s)``, limited to 0 to 255.

Motion upsampling
~~~~~~~~~~~~~~~~~

Enhancement macroblock (``ex``, ``ey``) takes the four base entries 4 ``q`` to 4 ``q`` + 3, which are the top left, top right, bottom left and bottom right 8x8 blocks of the enhancement macroblock. Each answered entry is its base entry with both horizontal vectors doubled and limited to -8192 to 8191, both vertical vectors doubled and limited to -4096 to 4095, and the reference indices and use flags unchanged. This applies to intra entries too.

The partition is judged on the four answered entries ``A0`` to ``A3``, compared as 64-bit words: 16x16 when all four are equal, else 16x8 when ``A0`` = ``A1`` and ``A2`` = ``A3``, else 8x16 when ``A0`` = ``A2`` and ``A1`` = ``A3``, else 8x8. ``mv_ans_intra`` is 1 when all four answered entries are intra.

Picture control
~~~~~~~~~~~~~~~

A picture starts with a START write and ends when its last reconstructed beat has been taken and its last motion answer given (``doc/interface.rst``, Register interface). At the start the core copies WIDTH, HEIGHT and PICTURE.RES_PRED and empties the line-buffer and stage slots. A picture without residual prediction also ends only when its last base residual block has been taken. Only the contents of the memories survive a picture, and they are never read before they are written again. The input FIFOs keep whatever the sources sent early.

Revisions
~~~~~~~~~

ID[15:8] gives the revision of the block. Release 1.0 is revision 0x02. Revision 0x03 (release 1.1) adds RES_PRED_COUNT, which counts the macroblocks that have raised RES_PRED_ERROR since the driver last cleared the bit, so that the driver can tell one stray macroblock from a picture whose slice flags were wrong (``doc/interface.rst``, Residual prediction control). The count sits in ``ilp_axi_regs`` on ``axi_clk``. It takes the same event as IRQ_STATUS.RES_PRED_ERROR and is cleared by the same write and reset, so the bit is set exactly while the count is above 0. Revision 3 is made by ECO on the final database of release 1.0 and keeps its pins, outline and placement (``eco/rev3/README.rst``).

Design
------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``bestla_ilp``
     - the top: port registers, unit instances, the five SRAM wrappers
   * - ``ilp_fifo``
     - input FIFO in the style of the block-RAM FIFO of the Verification Reports (fifo_bram): read data one cycle after the read, with a valid flag, full and empty exact; three instances (base residual depth 4, base motion depth 4, north depth 8, 38 bits wide at two lanes); the base residual instance can also drop a marked beat at the handshake and pop a word unread
   * - ``ilp_stage``
     - two slots of upper-half data, one instance for residual (12 blocks a slot) and one for motion (8 entries a slot)
   * - ``ilp_lb_write``
     - writes upper residual blocks to the stage and packs lower blocks into the residual line buffer with masked writes
   * - ``ilp_lb_read``
     - reads and unpacks a lower-half set from the residual line buffer in odd rows
   * - ``ilp_res_upsampler``
     - block buffer of two sets of six blocks, and ``LANES`` lanes of the two-pass filter
   * - ``ilp_combiner``
     - ``LANES`` lanes of sum, saturation and clip, and the output skid buffer
   * - ``ilp_seq``
     - picture control, north-stream position and residual slot ownership
   * - ``ilp_motion``
     - the motion path: base motion FIFO, motion stage, ``ilp_mv_write``, ``ilp_mv_prefetch`` and ``ilp_mv_upsampler``
   * - ``ilp_mv_write``
     - writes upper motion entries to the stage and lower ones to the motion line buffer
   * - ``ilp_mv_prefetch``
     - reads the next two enhancement macroblocks' entries into the prefetch buffer and drives ``mv_req_ready``
   * - ``ilp_mv_upsampler``
     - doubling, saturation, partition and mode, with a fixed answer time
   * - ``ilp_sram_512x64``
     - one macro with its clock gate, input registers, read capture register and BIST pins; five instances
   * - ``ilp_axi_regs``
     - AXI4-Lite slave and registers on ``axi_clk``, with RES_PRED_COUNT from revision 3
   * - ``ilp_bist``
     - BIST boundary registers, mode changes and read-data select
   * - ``ilp_clock_gate``, ``ilp_reset_sync``
     - wrappers of sg13g2_slgcp_1 and of the reset synchronizer

Residual path
~~~~~~~~~~~~~

``ilp_lb_write`` takes base blocks from the base residual FIFO in arrival order, but only while a picture runs and until the picture's base macroblocks are all taken. Upper blocks go to the residual stage, slot (``n`` mod 2) for the ``n``-th base macroblock of the picture, one word a block with its transform flag. Lower blocks go to the residual line buffer. Base macroblock ``bx`` owns words 8 ``bx`` to 8 ``bx`` + 7 of the four residual macros, which act as one 512 x 256 memory (macro ``m`` holds bits 64 ``m`` to 64 ``m`` + 63 of a word). Words 8 ``bx`` to 8 ``bx`` + 3 hold the set of enhancement macroblock 2 ``bx`` and the next four words that of 2 ``bx`` + 1. In a set of 1024 bits, block ``j`` (0 to 3 luma, 4 Cb, 5 Cr) takes bits 144 ``j`` to 144 ``j`` + 143 and bit 864 is the quadrant's transform flag. A block that spans two words is written in two cycles with bit masks, so no assembly word is needed (review finding R11). A 64-macroblock row fills all 512 words.

For each enhancement macroblock in raster order, ``ilp_seq`` waits until its slot is full: the stage slot in an even row, the line-buffer slot ``bx`` in an odd row. It then lets ``ilp_res_upsampler`` take the first north beat. If ``enh_res_pred`` is 1 on that beat, the upsampler loads the six blocks, from the stage in one cycle or through ``ilp_lb_read`` in four reads, into the free half of its block buffer. If it is 0, nothing is read and the upsampler's clock gate stays shut. Either way the slot is released when the macroblock's second enhancement macroblock (2 ``bx`` + 1) has passed the load step, whether or not it read the slot (review finding R4). The writer waits for an empty slot before it writes the first block that belongs to it, and sets the slot full when the slot's last write has landed (review finding R3).

A picture started with PICTURE.RES_PRED at 0 (``doc/interface.rst``, Residual prediction control) uses no base residual. At its start ``ilp_lb_write`` loads a 19-bit count of the picture's blocks still due with 24 x ``WIDTH`` x ``HEIGHT`` (at most 391,680), and takes one off for each block that it pops from the base residual FIFO unread and for each block that the FIFO drops. A block is marked for dropping before it arrives: the FIFO then takes it at the handshake but neither loads its input register nor stores it. The mark for the transfer of cycle ``t`` + 1 is set in cycle ``t`` only while the count after this cycle exceeds the FIFO's entries after this cycle plus the current ``base_res_ready``, which stands for a transfer not yet seen, so a block of the next picture is never dropped. No block is marked in the first cycle of the picture. The last block or two of a picture can therefore be stored and popped unread. The count covers blocks popped or dropped, not transfers, and ``ilp_seq`` ends the picture only when it reaches 0.

For the whole picture the gates of the residual stage, the writer's block register and write path, ``ilp_lb_read``, LB0 to LB3 and the upsampler's block buffer and filter stay shut, and every macroblock starts without a slot and is combined with ``up'`` at 0. Only the count, the mark, the FIFO's capture registers and its words for a stored block keep running. A first beat with ``enh_res_pred`` at 1 raises a RES_PRED_ERROR event instead.

In a picture with residual prediction, a macroblock with ``enh_res_pred`` at 0 costs little as well. Its beats leave the pipeline at stage 1: the combiner takes a beat without residual prediction straight from stage 1 once no older beat is in stages 2 to 4, so the data registers of those stages and the upsampler stay still. Such a beat waits in stage 1 while older beats drain, which costs three cycles where a macroblock without residual prediction follows one with it. ``ilp_seq`` clocks the line-buffer slot flags only in a cycle that can change one.

The row selects of stage 1 are decoded to one bit for each line of each block of the block buffer (48 bits for each of the two rows), so that a select bit drives only the 36 bits of its line and is placed beside them. Run 009 missed setup on a select bit that drove a line of every block across the block buffer.

The filter works on one north beat a cycle in a pipeline of registered steps: select the two base rows, horizontal pass, vertical pass and rounding, combine and clip, output register. Operand isolation holds the upsampler's operands at 0 behind the line-buffer capture registers, and the combiner's upsampled input at 0, from a registered flag, while a macroblock has ``enh_res_pred`` at 0. The output stage is a skid buffer of at least two beats whose output registers take ``rec_ready`` directly (review finding R7, second review case 3).

Motion path
~~~~~~~~~~~

``ilp_mv_write`` takes entries from the base motion FIFO in arrival order under the same picture rule. Entries 0 to 7 go to the motion stage, slot (``n`` mod 2), and entries 8 to 15 go to words 8 ``bx`` to 8 ``bx`` + 7 of the motion line buffer LBM. ``ilp_mv_prefetch`` walks the enhancement macroblocks in raster order, independent of the north stream. For each it waits until the slot is full and the prefetch buffer has room, then reads the four entries (from the stage in one cycle, or four LBM reads in an odd row) into the two-macroblock prefetch buffer. A motion slot is released when the prefetch has read its second enhancement macroblock, and never by the north stream's position. Released by position, a lagging requester would find its slot refilled by the next base row, and one running ahead would read the previous row's entries (second review case 1). On LBM, prefetch reads win over writes.

``mv_req_ready`` is a register. It is high when the prefetch buffer holds an unclaimed macroblock, and after an accepted request only if a second one is there, because the acceptance in the current cycle is not known until the next. The answer is a fixed pipeline from the accepted request: read the buffer head and double and saturate (cycle ``t`` + 2), the four 64-bit compares (``t`` + 3), inference and the output register (``t`` + 4). The fixed answer time leaves no room to spread the compares further, and no SRAM read lies on this path (review finding R1).

Line-buffer access rules
~~~~~~~~~~~~~~~~~~~~~~~~

A macro never reads and writes in one cycle. On the residual macros a read wins over a write, and on LBM a prefetch read wins over a write. A read of a slot never starts before the slot is full, and a write into a slot never starts before it is empty, so a read never overtakes the write of its own slot, even in a picture one base macroblock wide.

SRAM wrapper
~~~~~~~~~~~~

The wrapper registers the request next to the macro, so the macro acts at the end of the cycle after the request. The macro's read data arrive 6.4 to 6.6 ns after its clock at the slow corner, so after uncertainty and derating only about 1 ns remains. The capture register therefore sits at the data pins with nothing before it. Its load enable is a clock gate, and unpacking, bank selection and the isolation gates follow it. A read requested in cycle ``t`` is in the capture register from cycle ``t`` + 3. ``A_DLY`` is tied high as the macro's datasheet asks.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period
     - Drives
   * - ``core_clk``
     - ``clk``
     - 8.333 ns
     - every datapath register and all five SRAMs
   * - ``axi_clk``
     - ``axi_clk``
     - 16.666 ns
     - the AXI4-Lite slave and the register file

Both clocks come from one source with rising edges aligned, so they are timed together and no path between them has a synchronizer. Every register-domain output that the core reads holds for two core cycles. The start request is one ``axi_clk`` cycle long, and the core acts on its rising edge once, through an edge-detect register whose reset value is 1, so a request that is still high as the core leaves reset starts nothing. Each core event (DONE, FRAME_ERROR, RES_PRED_ERROR) is a pulse of exactly two core cycles, so one ``axi_clk`` edge samples it once.

Each reset is synchronized in its own domain by ``ilp_reset_sync``, assertion as well as release, and the synchronizer's output drives the asynchronous reset pins of every register of the domain. Every register of a domain therefore changes only at an edge of its clock, also when the reset asserts, and every path into the other domain is timed. An asynchronously asserted reset would change a register that the other domain samples between its edges (second review case 2). A reset clears only its own domain. The minimum length of four cycles of the domain's clock covers the two synchronizer stages, a metastable first stage and one cycle in reset. No handshake crosses the domains, so nothing else must be cleared. ``doc/interface.rst`` (Clocks and resets) lists what each domain sees while the other is in reset.

Modes and test
~~~~~~~~~~~~~~

The modes are ``func`` and ``scan_shift``. In scan shift both clock ports carry a 25 MHz test clock (40 ns), with ``scan_en`` and ``test_mode`` high. Scan is full, with eight chains declared in the RTL, each of one clock domain, and no chain ends on a synchronizer's first stage. ``test_mode`` hands both resets to their pins and holds each macro's A_MEN, A_BIST_MEN and A_BIST_EN at 0, because scan shifts random values through the registers that drive them. Every clock gate's test enable is ``scan_en``.

BIST mode is entered only while no picture runs, and A_MEN and A_BIST_MEN are held low in the cycle before, the cycle of and the cycle after every change of A_BIST_EN, as the macro's datasheet asks (review finding R6).

Clock gating and isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit has a coarse clock gate near the root of the tree, so that an idle block toggles little more than the trunk. Register banks (FIFO words, stage words, block-buffer halves, capture registers) have fine gates below it, and each SRAM has its own gate, enabled by an access or by BIST mode. Every gate is an ``ilp_clock_gate`` instance, and its enable comes straight from a register, because a gate's clock arrives earlier than its registers' clocks and that difference is taken from the enable path.

Full load is the workload: back-to-back macroblocks with residual prediction and a motion request in every macroblock. Partial load is the same traffic with motion inheritance on and residual prediction off in every macroblock (``enh_res_pred`` at 0), while the base source still offers every residual block, so that the saving is the block's own. It is measured with PICTURE.RES_PRED at 0 and at 1, because the driver must leave the control at 1 for a picture whose slices use adaptive residual prediction, even when every macroblock then sends ``enh_res_pred`` at 0 (``doc/interface.rst``, Residual prediction control). Idle is both clocks running with no traffic, after configuration. The targets are idle standard-cell power at most 15 % of full-load standard-cell power, and partial-load power at most 55 % of full-load power with the control at 0 and at 1, all from the final netlist with extracted parasitics, at the typical corner and with the testbench's activity. With the control at 1 the block still takes every base residual block into its line buffers, since it cannot know that no later macroblock will use it, and partial load then misses the target (about 70 % of full load in every release, listed in ``signoff/pending``).

Power
~~~~~

The table gives the measured power of the run 021 layout (commit ff612be) at the typical corner, and full load at the slow corner, from the final netlist with the flow's extracted parasitics and the testbench's activity over each run's traffic window. ``make power`` generated it (``scripts/power_table.sh``) in the run's worktree at that commit. ``make power`` in a clean clone of the release commit 8a08ab6, whose layout is the same, gave the same figures (``runs/release-1.0.rst``). The clock network column is OpenSTA's Clock group (tree buffers and clock gates), registers its Sequential group, combinational logic its Combinational group and SRAMs its Macro group, each as internal plus switching power, and leakage is that of every group. The SRAM figures are estimates, because they rest on the macro's own Liberty power tables and the macro has no parasitics of its own. The slow corner uses the same activity with every capacitance scaled by 1.12. Partial load is 52.7 % of full load with the control off and 69.9 % with it on, against the limit of 55 %, which the second misses. Idle power is 13.4 % (13.53 % of standard-cell power, as ``scripts/own/power_ratio.sh`` counts it against the limit of 15 %). Against run 017 (commit a0484c6), whose table this one replaces, full load fell from 14.185 to 14.109 mW and idle from 1.929 to 1.893 mW, nearly all in the clock network (3.709 to 3.638 mW at full load, 1.090 to 1.054 mW at idle), with the three padding buffers that the ECO's clock balance took out above the stage words and two segment groups (``runs/019-routed-clock-balance.rst``). Against run 011 (commit e7d8338), the clock network fell from 4.150 to 3.638 mW at full load and from 1.453 to 1.054 mW at idle, when the tree builder's branches, buf_16 buffers on the ungated registers among them, gave way to the project's own clusters with buffers sized by load (``runs/015-balance-margin.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Clock network
     - Registers
     - Combinational logic
     - SRAMs (estimate)
     - Leakage
     - Total
     - Of full load
     - Pins annotated
   * - Full load
     - typ_1p20V_25C
     - 3.638
     - 7.968
     - 2.352
     - 0.132
     - 0.018
     - 14.109
     - 100.0 %
     - 100.00 %
   * - Idle
     - typ_1p20V_25C
     - 1.054
     - 0.812
     - 0.010
     - 0.000
     - 0.018
     - 1.893
     - 13.4 %
     - 100.00 %
   * - Partial load, residual prediction control off
     - typ_1p20V_25C
     - 2.104
     - 4.085
     - 1.224
     - 0.009
     - 0.018
     - 7.440
     - 52.7 %
     - 100.00 %
   * - Partial load, residual prediction control on
     - typ_1p20V_25C
     - 2.821
     - 5.482
     - 1.426
     - 0.120
     - 0.018
     - 9.868
     - 69.9 %
     - 100.00 %
   * - Full load
     - slow_1p08V_125C
     - 2.987
     - 6.815
     - 1.923
     - 0.099
     - 0.085
     - 11.911
     - 84.4 %
     - 100.00 %


Revision 3 (release 1.1, run 024) adds 167 cells, 25 of them registers on ``axi_clk`` that the ECO leaves ungated, since a clock gate would be a second gated branch to balance by hand for a register that changes a few times a picture. ``make rev3-power`` generated the table below in a clone of commit a49fd08 (``runs/022-rev3-eco.rst``). Full load rises by 0.075 mW to 14.184 mW and idle by 0.083 mW to 1.976 mW, nearly all in the clock network and the registers. Partial load comes to 53.01 % of full load with the control off (``scripts/own/power_ratio.sh`` in ``make rev3-signoff``) and to 70.1 % with it on, against the limit of 55 %, which the second misses. Idle standard-cell power comes to 14.05 %, against the limit of 15 %.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Clock network
     - Registers
     - Combinational logic
     - SRAMs (estimate)
     - Leakage
     - Total
     - Of full load
     - Pins annotated
   * - Full load
     - typ_1p20V_25C
     - 3.662
     - 8.020
     - 2.351
     - 0.132
     - 0.018
     - 14.184
     - 100.0 %
     - 100.00 %
   * - Idle
     - typ_1p20V_25C
     - 1.080
     - 0.869
     - 0.010
     - 0.000
     - 0.018
     - 1.976
     - 13.9 %
     - 100.00 %
   * - Partial load, residual prediction control off
     - typ_1p20V_25C
     - 2.129
     - 4.140
     - 1.223
     - 0.009
     - 0.018
     - 7.519
     - 53.0 %
     - 100.00 %
   * - Partial load, residual prediction control on
     - typ_1p20V_25C
     - 2.846
     - 5.536
     - 1.426
     - 0.120
     - 0.018
     - 9.946
     - 70.1 %
     - 100.00 %
   * - Full load
     - slow_1p08V_125C
     - 3.008
     - 6.857
     - 1.922
     - 0.099
     - 0.085
     - 11.972
     - 84.4 %
     - 100.00 %

The columns come from OpenSTA's report_power groups. Clock network is the Clock group (tree buffers and
clock gates), Registers the Sequential group, Combinational logic the Combinational group and SRAMs the
Macro group, each as internal plus switching power. Leakage is the leakage of every group, the SRAMs' included.
The Pad group is empty, and the script stops if it is not. The SRAM figures are estimates, because they rest
on the macro's own Liberty power tables and the macro has no parasitics of its own.
The slow corner uses the same activity with every capacitance scaled by 1.12.

Timing
~~~~~~

At the slow corner a stage has 8.333 ns less 0.25 ns of uncertainty, 5 % derating, clock-to-output and setup, which leaves about 6.5 ns for logic and wire. Every input port goes straight to a register and every output comes straight from one. The exceptions are ``rec_ready``, ``s_axi_bready`` and ``s_axi_rready``, which control their output registers directly within their port budgets, because a registered ready cannot serve a standard valid/ready neighbour (second review case 3). The paths expected to bind are the SRAM read capture, the 64-bit compares and partition inference, the unpack and tap selects, the FIFO read multiplexers and the clock-gate enables.

Floorplan
~~~~~~~~~

The outline is a rectangle whose width is 1.4 times its height, sized for 52 % utilization at the floorplan: core area = (standard-cell area + macro area) / 0.52, counted as OpenROAD's CORE_UTILIZATION and the sign-off utilization figure count it. The five macros take 5 x 784.48 x 191.34 = 750,512 um2. The outline was fixed at RTL freeze from the frozen netlist (run 007):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells after synthesis
     - 779,394 um2 (36,024 cells with the macros)
   * - Standard cells after scan replacement, as the floorplan counts them
     - 1,004,929 um2
   * - Macros
     - 750,512 um2
   * - Core
     - 2,173.44 x 1,549.80 um (3,368,397 um2, 52.1 %)
   * - Die
     - 2,193.96 x 1,572.86 um

The core is placed 10 um inside the die, snapped to the site and row grid.

Each macro has all its signal pins on one long edge in Metal2 and its supplies in Metal4 stripes. The macros are placed from the data flow:

- LB0 and LB1 sit in the north-west and north-east corners with their pins facing south, LB2 and LB3 in the south-west and south-east corners, mirrored, with their pins facing north. Between the two rows lies a band of 1,550 - 2 x 191 = 1,168 um for the logic.
- LBM stands rotated at the middle of the west edge with its pins facing east, next to the motion writer and prefetch. It leaves about 160 um of the west edge above and below it for the ``base_`` pins.
- The north gap between LB0 and LB1 (about 500 um) takes the ``enh_`` pins, and the south gap between LB2 and LB3 takes the AXI, BIST, clock, reset and scan pins. The east edge between the corner macros takes ``rec_`` and ``mv_``.
- The logic fills the band between the macro rows: input FIFOs, stage and writers in the west, the upsampler in the middle, the combiner, north FIFO, motion upsampler and output registers in the east.
- Every macro has a halo of 20 um, channels are at least 40 um wide, and each capture register lies within 50 um of its macro's data pins.

Compact variant (release 2.0)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 is revision 3's function (release 1.1) in a smaller block: a rectangle with width 1.4 times height, sized for 65 % utilization at the floorplan, with a die of at most 2,815,000 um2 (sign-off goal ``die_area_um2``). The flow variant ``compact`` (``flow/compact.mk``) starts from the revision 3 synthesis that ``make rev3`` makes and runs release 1.0's scripts with this outline. The figures are those of that netlist after the floorplan's scan replacement and tie cells, read from a trial floorplan that OpenROAD sized for 65 % (IFP-0103 and IFP-0105 in its log):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells after synthesis, revision 3
     - 830,944 um2
   * - Standard cells after scan replacement, as the floorplan counts them
     - 1,024,350 um2 (45,575 instances with the macros; the kit needs no tap cells)
   * - Macros
     - 750,512 um2
   * - Core for 65 %
     - 1,774,862 / 0.65 = 2,730,557 um2, or 1,955.2 x 1,396.6 um at width 1.4 x height
   * - Core, snapped to 369 rows of 3.78 um and 4,068 sites of 0.48 um
     - 1,952.64 x 1,394.82 um (2,723,581 um2, 65.17 %, width 1.3999 x height)
   * - Die
     - 1,972.80 x 1,417.50 um (2,796,444 um2, 81.0 % of release 1.0's 3,450,800 um2)

The core starts at (10.08, 11.34), on the site and row grid, and lies 10.08 um inside the die on the west and east and 11.34 um on the south and north. 369 rows are the nearest count to the 369.46 that 65 % gives, and the width is the nearest site count to 1.4 times that height. 370 rows would give 64.82 % and a die of 2,811,405 um2, 3,595 um2 under the goal.

``flow/macros.tcl`` places the macros by the core's corners and the middle of its west edge, as for release 1.0, and ``flow/compact_macros.tcl`` then moves LBM seven rows (26.46 um) down:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Compact outline
     - Release 1.0
   * - LB0
     - R0
     - (10.08, 1,213.38) to (794.56, 1,404.72)
     - (10.08, 1,368.36) to (794.56, 1,559.70)
   * - LB1
     - R0
     - (1,177.92, 1,213.38) to (1,962.40, 1,404.72)
     - (1,398.72, 1,368.36) to (2,183.20, 1,559.70)
   * - LB2
     - MX
     - (10.08, 11.34) to (794.56, 202.68)
     - the same
   * - LB3
     - MX
     - (1,177.92, 11.34) to (1,962.40, 202.68)
     - (1,398.72, 11.34) to (2,183.20, 202.68)
   * - LBM
     - R90
     - (10.08, 287.28) to (201.42, 1,071.76)
     - (10.08, 393.12) to (201.42, 1,177.60)

What the macros leave:

.. list-table::
   :header-rows: 1

   * - Space
     - Compact outline
     - Release 1.0
     - What uses it
   * - Band between the macro rows
     - 1,010.7 um, 970.7 um after halos
     - 1,165.7 um, 1,125.7 um after halos
     - the logic; the standard cells fill 55.0 % of the rows outside the macro halos (1,024,350 um2 of 1.862 mm2), against 40.1 % in release 1.0
   * - North gap, LB0 to LB1
     - 383.4 um
     - 604.2 um
     - 40 ``enh_`` pins on Metal2, 38.4 um at 1.0's pitch of 0.96 um
   * - South gap, LB2 to LB3
     - 383.4 um (379.4 um inside the pins' 2 um keep-off from each macro)
     - 604.2 um
     - 338 pins on Metal2: 107 AXI4-Lite and ``irq``, 22 clock, reset and test, 209 BIST, 324.5 um at 0.96 um
   * - West edge, LBM to LB0
     - 141.6 um (101.6 um after halos)
     - 190.8 um
     - 147 ``base_res_`` pins in 123 places on Metal3, 24 of them with a Metal5 pin in the same place, 103.3 um at 1.0's pitch of 0.84 um of 137.6 um
   * - West edge, LB2 to LBM
     - 84.6 um (44.6 um after halos)
     - 190.4 um
     - 66 ``base_mv_`` pins on Metal3, 55.4 um of 80.6 um
   * - East edge, LB3 to LB1
     - 1,010.7 um
     - 1,165.7 um
     - 281 ``rec_`` and ``mv_`` pins on Metal3, 236 um at 0.84 um

LBM stands seven rows below the middle of the west edge (review finding D2). At the middle, the channel above it would carry 239 wires east (123 ``base_res_`` pins on Metal3, 24 on Metal5 and LB0's 92 west data pins, whose wires turn south over LBM's halo) in 115 um, about 66 % of the router's tracks there, against 46 % in the channel below, and its pins would have 8.7 um to spare against 52.5 um below. Seven rows share the west edge out by the wires each side carries. Five or six rows would put two Metal5 ``base_res_`` pins on a VSS strap at y 1,097.09 to 1,098.09 um; seven keep every pin off the straps, which the floorplan check confirms for every pin (``scripts/check_floorplan.tcl``). LBM stays beside the motion writer and prefetch, whose registers move with it.

The pins keep release 1.0's names, layers, edges and order along each edge, so that the chip's buses keep their order. ``flow/pin_order.tcl`` places them from a table of release 1.0's final pins (``flow/pins_release_1_0.txt``, written by ``scripts/pin_table.tcl`` from 1.0's final database and committed with it). Each pin keeps its edge and layer. Its place maps linearly from its stretch of free edge in release 1.0 to the same stretch of the compact outline, and pins that shared a place keep sharing one. Where the map crowds pins closer than 1.0's pitch (0.96 um on the north and south edges, 0.84 um on the west and east), they are pushed apart along the stretch, from its far end back where the stretch runs out. On the south edge the BIST pins, packed at 0.96 um in 1.0 too, then fill the east end of the gap, and the clock, reset and test pins move west of the edge's middle by the 25 to 35 um that the BIST pins take beyond their share; ``flow/pin_order.tcl`` prints where each group lands.

Congestion is expected in three places, and the plan meets each:

- The south gap, where 338 pins, the register unit and the BIST paths to all five macros meet in 383 um. The pins sit at 1.0's pitch on Metal2 alone, as in 1.0, and the global router's layer adjustments stay those of 1.0. The run's congestion map is read there before any detailed route.
- The west stretches, where 213 ``base_`` wires run east between LBM and the corner macros on Metal3 and Metal5. With LBM moved down, the 101.6 um above it after halos holds 242 Metal3 tracks for 123 Metal3 pins and LB0's wires, and the 44.6 um below it 106 tracks for 66 pins.
- The band, at 55.0 % cell density in the rows outside the halos against 40.1 %. Placement keeps release 1.0's routability-driven global placement with a target density of 0.66 instead of 0.62. On the same floorplan, 0.66 gave the lower congestion estimate in the placer (1.182 against 1.204), less demand at global route (Metal2 57.95 % against 58.64 %, Metal3 59.34 % against 60.75 %, both without overflow) and 0.148 ns more setup slack (run 026, review finding D3). The macro halos, the 40 um channel bound and the SRAM pin rows stay as in release 1.0.

The read capture registers are placed by ``flow/capture_registers.tcl`` as in 1.0, within 50 um of their data pins (30.7 um at the farthest in the trial floorplan).

Power grid
~~~~~~~~~~

The grid has Metal1 rails under the rows, horizontal Metal5 straps and vertical TopMetal1 straps. The TopMetal1 straps are the block's VDD and VSS pins, and TopMetal2 stays empty for the chip. The Metal5 straps cross the Metal4 supply stripes of LB0 to LB3, which are vertical. Rotated, LBM's stripes run horizontally, parallel to the Metal5 straps, so LBM has a macro grid of its own (review finding R8). It is made of via stacks from the core's vertical TopMetal1 straps, two VDD (x 60.38 and 135.98 um) and three VSS over its 191 um width, down to its Metal4 stripes. No TopMetal1 strap crosses the 64 ``VDD!`` stubs at x 162.6 to 201.4 um, which the macro joins to its other ``VDD!`` pins inside (review finding D5). Separate vertical straps over LBM, as first planned, left the standard-cell rails unconnected, and the Metal5 straps are 1 um wide and centred between rails so that they do not block the rails' via stacks (``runs/002-first-placement.rst``). Each macro's VDDARRAY joins VDD. Signals route on Metal1 to Metal5.

The static drop may be at most 3 % of the supply on each rail, from the chip's supply entry down to the cells. The drops of the chip's grid and of the block's grid add, so the 3 % is shared between them. The block's budget is 0.5 % on each rail, counted from ideal supplies at its TopMetal1 pins, and the chip's grid must deliver VDD and VSS to those pins with at most 2.5 % of static drop. The block's measured drop is 0.13 % on VDD and 0.11 % on VSS (1.55 mV and 1.35 mV, sign-off ``ir``, run 021). The budget is close to four times that drop, which leaves margin for a denser workload or a different supply entry. Sign-off's ``ir`` check compares the block's drop with the whole 3 %, so the 0.5 % budget is judged by reading its reported figure. The integration notes (Supply and keep-out) give the chip the same rule.

Compact variant (release 2.0). The grid keeps release 1.0's straps: Metal5 1 um wide and TopMetal1 2.2 um wide, both at a pitch of 75.6 um from the core's origin. The pitch is a property of the current density, not of the outline. The cells draw release 1.1's power (14.184 mW at full load) from a band of about 1.97 mm2 instead of 2.54 mm2, 1.29 times the density, and the drop in the grid below the TopMetal1 pins grows with that density, to an estimated 0.17 % on VDD from 1.0's 0.13 %, within the block's 0.5 % share with room for local peaks. Thinner or fewer straps are not needed, and wider ones would block the rails' via stacks. LBM stands at the same distance from the core's west edge as in release 1.0, and the TopMetal1 straps run the core's full height, so the same two VDD and three VSS straps cross its stripes wherever it stands along the edge, and its grid of via stacks is the same. TopMetal2 stays empty, and the TM2.bR wide-line spacing is checked on the GDS as for 1.0 (``scripts/own/tm2_spacing.py``).

Clock structure
~~~~~~~~~~~~~~~

``clk`` and ``axi_clk`` enter in the middle of the south edge. The insertion delay is at most 2.7 ns at the slow corner on both clocks, with skew within 0.6 ns, because the chip balances this block against its neighbours on the same tree. Both limits apply to the late arrival, with the 5 % late derate, at every flop and SRAM clock pin.

A buf_16 port buffer drives ``clk`` up a trunk of two buf_16 hops of about 390 um to the core centre. The first-level clock gates are placed in blocks above the two trunk taps, halfway and at the centre, each at the tap nearer its sinks, so that southern branches leave the trunk halfway instead of running back from the centre. Each tap feeds its gates through buf_16 branch buffers of eight loads each (run 003). Below the gates, ``flow/cts.tcl`` builds the branches of ``core_clk`` itself, and the tree builder (TritonCTS) builds only ``axi_clk`` (run 013). ``flow/cts_balance.tcl`` then sizes the clock buffers by their load and pads the early branches of both clocks into one window. The ECO balances the tree once more on the routed wires (``flow/eco.tcl``, run 019).

The far corners lie about 1,040 + 1,480 = 2,520 um (Manhattan) from the clock entry, so the tree is budgeted level by level (run 003):

.. list-table::
   :header-rows: 1

   * - Level
     - Structure
     - Budget at the slow corner
   * - Port and root
     - port buffer
     - 0.15 ns
   * - Trunk and upper branches
     - strong buffers every 400 to 500 um, 0.5 ns/mm
     - about 1.3 ns
   * - Clock gates
     - at most two on any path, and only one beyond 1.6 mm from the entry
     - 0.32 ns each
   * - Leaves
     - a buffer at the centroid of each group of sinks
     - about 0.4 ns
   * - Whole path
     - estimate from placed positions, with the 5 % late derate
     - at most 2.5 ns

The estimate is made before the tree is built, and the structure must be changed if it exceeds 2.5 ns (review finding R9).

An SRAM clock pin may lead its capture register by up to 0.3 ns to help the read path. The balance aims each SRAM clock pin about 0.2 ns ahead of the middle of the registers' window (runs 007 and 012), which also eases the macro's hold time of 0.91 ns at its inputs. Run 006 missed hold there by 0.235 ns with the SRAM clock 0.37 ns late.

Clock power is paid in every load, so the tree is built from small buffers sized by load, and no padding goes above a first-level gate. With buf_16 buffers throughout the tree and the padding above the gates, the clock network took 9.61 of 20.00 mW at full load and most of idle power (run 009).

Each gate drives its registers and SRAM clock pins through a buf_8 beside it, and its lower gates through a second buf_8, because the gate cell is too weak for a branch. A lower gate is placed at the centroid of its sinks before its branch is built. It drives its registers directly only when it has no lower gates and its registers fit in one leaf and reach no SRAM, whose clock pins need a buffer beside them. The ungated registers have a branch of their own, fed from a buf_8 at the core centre.

Below each driver, ``flow/cts.tcl`` groups the sinks into leaves of at most eight, the Liberty fan-out limit, in as few leaves as can be. Each cut falls where the spans of the two halves are least, and a leaf is cut again while the half-perimeter of its sinks' box exceeds 200 um (run 014). A buf_4 is placed at the centroid of each leaf, and the leaf buffers are grouped the same way until the driver has eight loads or fewer. The span bound keeps the clock pin slew within 150 ps at the typical corner. The tree builder's leaves had spanned up to 800 um, and the fewest leaves without the bound up to 1,200 um, where a stage word's registers lie scattered over the upsampler (runs 012 and 013).

The row-select, stage-1 and beat-data gates of the upsampler hang from the root clock rather than below their unit gate, because their registers spread over the block buffer. Below the unit gate their branch came in 0.5 ns later than the estimate (runs 011 and 012).

The tree builder builds ``axi_clk`` with buf_16 buffers 450 um apart and without dummy loads. It leaves unbuffered levels with up to 32 loads on one buffer, so the balance step splits the loads of any clock driver with more than eight into groups of at most eight, each under a buf_4 at its centroid (run 003).

The clock buffers are then sized by their load, from buf_1 to buf_16, against a slew limit at the slow corner (run 011). All buffers are stepped down at once, each step that puts a load pin over the buffer's limit is taken back, and buffers are stepped up wherever a larger load downstream broke the limit. A second pass steps buffers up again from a fresh estimate, because the first left gate drivers at drive 8 with 0.33 ns of slew at their loads (run 014). Padding buffers are only stepped up, since a slower chain would overshoot its delay.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Slew limit, slow corner
     - Reason
   * - Port buffer, trunk and gate feeders
     - 0.08 ns
     - the insertion delay of the latest sinks passes through them
   * - Buffers that drive other clock cells below a gate
     - 0.1 ns
     - the same, for the gated branches
   * - Leaf buffers and ungated branches
     - 0.15 ns
     - keeps the register and SRAM clock pins within sign-off's 150 ps at the typical corner, with room for routed wire

At the tree stage, early branches of both clocks are padded into a window 0.25 ns wide that ends 0.1 ns below the latest sink. Padding goes only below the first-level gates, so that it toggles only while its gate is open. The balance runs in three rounds, because the real delay of each chain is known only once its parasitics are estimated. A chain is placed beside the driver of its net and ends in a copy of that driver, which takes over the driver's wire. Each cell counts at its largest expected delay, so that a chain falls short rather than overshoots. ``axi_clk`` is brought into the same window as ``core_clk``, so that paths between the clocks see no more skew than paths within ``core_clk``.

The tree stage reads placement estimates, which put the branches below wide clock nets (over 700 um, three or more loads) up to 0.44 ns early. Each such net routes up to 0.15 ns slower than its estimate (run 016). These are the branches of the scattered gated groups, the ``u_write`` stage words and the upsampler segment sets. One of these branches spread over 0.455 ns by itself on run 015 (run 016). Balanced on the estimate alone, the padded branches came out latest, and run 017's tree read 2.773 ns with 0.640 ns of skew on sign-off's slow-corner parasitics.

``flow/eco.tcl`` therefore balances the tree again on the extracted wires of the first route, before any timing repair (run 019). It reads the arrival at every register and SRAM clock pin of both clocks at the slow corner. While a sink is later than 2.55 ns, it takes out the padding cell nearest that sink whose removal keeps the earliest sink below it above 2.05 ns, which is 0.5 ns of skew. One cell is taken on a path in each round, in up to four rounds. A cell can go from inside a chain, or where it is a chain of one and its driver takes the loads back, so that the last buffer of a longer chain keeps driving the branch's wire. The ECO then steps up by one size the clock buffer nearest each sink still later than 2.55 ns, the port buffer and trunk excepted, in up to three rounds. On run 019 it took out three single padding buffers, above the ``u_write`` stage words and two upsampler segment groups, and stepped up three buffers. The ECO log prints each round (``eco: clock``), so you can follow the balance there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Balance window
     - 0.25 ns
     - with the SRAM lead it leaves about 0.25 ns of the 0.6 ns skew limit for the change to routed wire (run 011)
   * - Window end below the latest sink
     - 0.1 ns
     - padded branches come out about 0.2 ns later on the routed layout than the estimate puts them (runs 014 and 015)
   * - SRAM clock lead
     - about 0.2 ns ahead of the middle of the window
     - helps the read path and the macro's 0.91 ns hold time, within the 0.3 ns allowed (runs 007 and 012)
   * - Latest sink after the ECO's balance
     - 2.55 ns
     - leaves 0.15 ns of the limit for the second route (up to 0.14 ns at one pin between run 015's two routes) and for sign-off's extraction (run 019)
   * - Skew kept by the ECO's balance
     - 0.5 ns
     - keeps 0.1 ns of the skew limit in reserve (run 019)

The spread inside the scattered branches stays, and it is what limits the tree. Below the stage words' padding buffer it was 0.339 ns over 1,872 sinks on run 019's first route. The ECO read the latest sink at 2.540 ns, and sign-off's parasitics of the final route put it 0.103 ns later (run 019).

The final layout meets both limits, read with ``scripts/own/clock_tree.tcl`` on sign-off's slow-corner parasitics (run 021, sign-off):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow corner
     - Skew
   * - ``core_clk``
     - 11,598
     - 2.134 to 2.642 ns
     - 0.508 ns
   * - ``axi_clk``
     - 94
     - 2.087 to 2.337 ns
     - 0.250 ns

Compact variant (release 2.0)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The compact outline keeps the structure above, built by the same scripts, which take the trunk's hops from the clock pin and the core's centre. ``clk`` enters near the middle of the south edge (about 960 um from the west edge, where the pin order puts it), and the core's centre lies at (986.4, 708.75): the trunk has two buf_16 hops of about 350 um instead of 390 um, with the taps halfway and at the centre. The far corners of the core lie about 1,000 + 1,395 = 2,400 um (Manhattan) from the entry, against 2,520 um in release 1.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Structure
     - Budget at the slow corner
   * - Port and root
     - port buffer
     - 0.15 ns
   * - Trunk and upper branches
     - the trunk and the buffers above the first-level gates, 0.5 ns/mm over 2.4 mm
     - about 1.2 ns
   * - Clock gates
     - at most two on any path, and only one beyond 1.6 mm from the entry
     - 0.32 ns each
   * - Leaves
     - a buffer at the centroid of each group of sinks, within 200 um
     - about 0.4 ns
   * - Whole path
     - estimate from placed positions, with the 5 % late derate
     - at most 2.5 ns

The estimate is made from the placed positions of the compact variant before its tree is built (review finding R9), and the run's record gives it. ``axi_clk`` keeps its tree builder's tree of buf_16 buffers 450 um apart, for the register unit's 119 registers beside the south gap. Its leaves are split to eight loads, sized and padded into the same window as ``core_clk``.

The worst setup path of releases 1.0 and 1.1 launches below ``u_seq.u_position_gate``, where the balance put a 0.63 ns delay cell (``clk_skew49325``) to bring the branch into the 0.25 ns window. A later launch takes that delay from the path. In the compact variant the balance pads a branch whose registers launch setup-critical paths only as far as the skew limit needs: to 0.4 ns below the latest sink rather than to the window's floor 0.35 ns below it. The 0.4 ns leaves 0.2 ns of the 0.6 ns limit for the growth from the tree to sign-off, which was 0.158 ns in release 1.0 (run 021: 1.988 to 2.338 ns at the tree, 2.072 to 2.540 ns after the ECO and 2.134 to 2.642 ns at sign-off, review finding D1). A register counts as a critical launch where its output's setup slack, timed before the balance, is under 1.0 ns and its own data input has at least 0.1 ns more, so that a register that also ends a critical path keeps the later clock that its capture needs. ``flow/compact.mk`` sets both figures, and release 1.0's settings leave them unset, which keeps 1.0's balance. The release record gives the launch and capture latencies of the worst paths.

Timing closure
~~~~~~~~~~~~~~

Timing is repaired three times, each time on parasitics nearer to sign-off's. ``flow/post_cts.tcl`` repairs after the clock tree on placement estimates. ``flow/eco.tcl`` repairs on the extracted wires of the first route and routes the design again. ``flow/touchup.tcl`` repairs the nets that the second route has pushed over a limit. Each repair works at the slow and the fast corner.

One repair on placement estimates is not enough. After the tree, placement parasitics promised +0.27 ns of setup (run 003), and the routed layout missed by 0.26 ns on a select net whose drivers had stayed small (run 006).

After the tree, the constraints are read again, so that the port budgets count from the registers' mean clock arrival. Slew and capacitance are repaired first, then setup and hold, and the new cells are legalized. No repair runs at global route, because there hold repair alone took 1,750 s and its incremental route overflowed at the SRAM pin rows (run 004).

The ECO times the first route with every net estimated from placement and the extracted parasitics read over them, so that only the nets that the repair creates or changes keep an estimate. Timed with wire-load models instead, those nets made run 008 come out 0.63 ns worse than the ECO had seen (run 009). The wires are extracted with the kit's rules and via resistances. After the clock balance, slew and capacitance are repaired, then setup, then hold under wider clock derates. Slew and capacitance are then repaired again, a buf_4 is placed beside the driver of any net still over its slew limit, and setup is repaired once more (run 008). Only new and resized cells are legalized, and the other cells keep their places. All signal wires are then removed and the design is routed again, because an incremental detailed route stopped with DRT-1010 on new nets to SRAM and port pins (run 007).

The hold derates widen the constraints' 0.95 early and 1.05 late to 0.90 and 1.10 on clock cells and wires. With common path pessimism removed, that adds margin in proportion to the clock path that launch and capture do not share, which is where the second route moves arrivals, by up to 0.14 ns at the slow corner. A scan connection between two segment gates' branches, repaired to +0.100 ns, came out at -0.008 ns without the wider derates (runs 015 and 017).

The second route can still take a net a long way round, which no margin on the first route covers. On run 019 a 250 um net of the BIST read logic grew from 0.063 to 0.113 pF, and its slew reached 2.546 ns against the Liberty limit of 2.507 ns. The touch-up extracts the final wires as the ECO does. If a pin is over its slew or capacitance limit, it repairs the net, legalizes the new cells and routes the changed nets again (run 020). The detailed router routes the whole design again from its guides in that step, so the touch-up is a third route, and its closing count shows what sign-off will find. The database is written before that closing extraction, because extraction drops the router's patch wires (run 021). With nothing to repair, the ECO's route stands.

.. list-table::
   :header-rows: 1

   * - Step
     - Item
     - Margin
     - Reason
   * - After the tree
     - slew and capacitance
     - 20 %
     - sign-off extracts 12 % more capacitance than the placement estimate, and the SRAM BIST pins allow only 0.595 ns of slew (run 005)
   * - After the tree
     - setup and hold
     - 0.1 ns
     - covers the shift to routed parasitics (run 005)
   * - ECO
     - extracted capacitance
     - times 1.12 at the slow corner, 0.88 at the fast corner
     - derives the two corners as sign-off does (run 007)
   * - ECO
     - slew and capacitance
     - 25 %
     - keeps the SRAM inputs within the typical corner's 0.476 ns (0.595 ns at the slow corner), which the flow does not time (runs 007 and 008)
   * - ECO
     - setup
     - 0.3 ns
     - covers the change of wiring in the second route, which cost one select net 0.58 ns (runs 007 and 008)
   * - ECO
     - hold
     - 0.1 ns, with clock derates of 0.90 early and 1.10 late
     - the second route moves clock arrivals by up to 0.14 ns (runs 008 and 017)
   * - Touch-up
     - slew and capacitance
     - 10 %
     - covers the difference between this extraction and sign-off's on the repaired nets' new wires (run 020)

The final layout closes with these slacks (run 021, sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Worst slack
   * - setup, ``func``
     - slow
     - +0.350 ns
   * - hold, ``func``
     - fast
     - +0.045 ns
   * - hold, ``scan_shift``
     - fast
     - +0.060 ns

Compact variant (release 2.0). The worst setup path of releases 1.0 and 1.1 has a nand3_1 driving a 148 fF net with a slew of 2.0 ns, close to the end of the slow tables' slew index at 2.507 ns. The compact variant bounds the data slew at 1.25 ns, 15 % of the period and just under the tables' point at 1.263 ns, so that every data delay is read well inside the characterised range. The bound is a ``set_max_transition`` in the compact variant's constraints (``constraints/bestla_ilp_compact.sdc``, which reads release 1.0's constraints and adds it), and the flow repairs to it at placement, after the tree, in the ECO and in the touch-up, as it repairs to the Liberty limits. The release record gives the worst data slew of the final layout at the slow corner.
