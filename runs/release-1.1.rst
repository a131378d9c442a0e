Release 1.1: sign-off of run 024
================================

Release 1.1 is commit a33c7bf. Its flow inputs for 1.0 are those of commit ff612be, and its revision 3 inputs (``eco/rev3/``, ``signoff/bestla_ilp_rev3.toml``, the own checks) are those of commit a49fd08, whose ``make rev3`` gives run 024's layout. Two clean clones of commit a33c7bf were made, each with an empty ``build/`` link whose ``flow`` folder was linked to run 021's cache and ``rev3`` folder to run 024's. In both, every stage of both releases reported ``inputs unchanged, skipped`` on matching input hashes, so both judged run 024's layout without rebuilding it. The commits after a33c7bf change documents, records and own checks only (section Later commits).

``make rev3-signoff``
---------------------

In the first clone, ``make rev3-signoff NUM_CORES=8`` ran from 13:13 to 17:12 (3 hours 59 minutes), and no check failed. ``signoff run signoff/bestla_ilp_rev3.toml -j 8 --record`` gave SIGNOFF PASS in both modes ``func`` and ``scan_shift``, with 30 checks passed (N/A: rebuilt, none listed; levels, the block is flat; faults, none listed; record, which this run writes). DRC of the main rules (front, back and wells) and of all six extra-rule decks ended without a marker. The deck extra4 took 3 hours 41 minutes (13:28 to 17:09) and extra0 3 hours 5 minutes, and the others under 1 hour 25 minutes each. ``frozen`` and ``goals`` gave the figures of the release run below, and the run's ``--record`` left ``runs/signoff.csv`` byte for byte as committed.

The own checks beside it and the clock tree check after it passed on the revision 3 layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state (Icarus, ID revision 3)
     - no control output unknown after reset, 367 samples of 19 outputs
   * - scan shift
     - 8 chains, 1,655 to 1,656 registers and chain 7 of 119
   * - utilization
     - 52.63 % at the floorplan, 59.31 % of the final layout
   * - TopMetal2 spacing
     - no space under 5 um with a parallel run over 50 um
   * - power ratios
     - idle 14.05 % of full-load standard-cell power (limit 15 %), partial load 53.01 % (limit 55 %)
   * - clock tree on sign-off's slow-corner parasitics
     - ``core_clk`` 11,598 sinks, 2.137 to 2.645 ns, skew 0.508 ns; ``axi_clk`` 119 sinks, 2.145 to 2.434 ns, skew 0.289 ns (limits 2.7 and 0.6 ns)

``signoff run --release``
-------------------------

In the second clone, ``signoff run signoff/bestla_ilp.toml --release -j 4`` and then ``signoff run signoff/bestla_ilp_rev3.toml --release -j 4`` ran one after the other beside ``make rev3-signoff``.

For release 1.0 it took 51 minutes and gave SIGNOFF PASS: 30 checks passed, ``record`` 19 of 19 against ``runs/signoff.csv``, DRC of the main rules with no marker in 33 minutes (N/A: frozen, rebuilt, levels and faults, none listed).

For revision 3 it took 45 minutes and gave SIGNOFF PASS: 31 checks passed (N/A: rebuilt, none listed; levels, the block is flat; faults, none listed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - pins, pin order, outline and placement: 0 changes
   * - goals
     - ``cells_added`` 167 (at most 360), ``cells_moved`` 0, ``cells_removed`` 0; ``cells_resized`` 0 and ``nets_rerouted`` 289 recorded
   * - equiv, rtl
     - every output, register, clock, reset and macro input proved equal to the patched synthesis and to the patched RTL
   * - slack
     - setup +0.350 ns (slow), hold +0.045 ns (``func``) and +0.060 ns (``scan_shift``) at the fast corner
   * - clocks
     - clock pin slew 104.3 ps at the typical corner, the same as release 1.0
   * - ir
     - 1.55 mV (0.13 %), the same as release 1.0
   * - drc
     - main rules, no marker, 21 minutes; the extra rules are left out of a release above 10,000 cells
   * - record
     - 19 of 19 figures within 2 % of ``runs/signoff.csv``

``nets_rerouted`` counts 289 nets against the 210 that the ECO freed, because the detailed router also moved wires of neighbouring nets.

Earlier runs
------------

Before commit a33c7bf, ``make rev3-signoff NUM_CORES=8`` ran in a clean clone of commit a49fd08, whose build inputs are a33c7bf's, from 08:27 on the day before. Every sign-off check but ``drc`` passed in both modes, and DRC's main rules and the decks extra0 (after 3 hours 35 minutes), extra1, extra2, extra3 and extra5 ended without a marker. extra4 had run for more than 4 hours when the session had to end, which stops the run, so that run gave no verdict. Its own checks passed with the figures of the table above, and its clock tree check was run by hand on its parasitics with the same figures. ``signoff run signoff/bestla_ilp_rev3.toml --release`` at commit 1848dfa gave SIGNOFF PASS (31 passed, 48 minutes), with the figures of the table above and DRC's main rules in 44 minutes.

Later commits
-------------

- Commit afb77fe added the own check ``scripts/own/scan_exit.sh`` (review finding C6) to ``make signoff`` and ``make rev3-signoff``, so the release runs above did not run it. Run alone (``make scan-exit``, ``make rev3-scan-exit``) on the final netlists of run 021 and run 024, it passed: with every register loaded with ones and then zeros through the chains, and both resets held low as ``test_mode`` falls and for four ``axi_clk`` cycles after, every output and register read its reset value. With the resets high as ``test_mode`` falls it failed, as it must (10 problems on release 1.0, 11 on revision 3). The same commit moved the lookup of the kit models of the four-state and scan shift checks into ``scripts/own/common.sh``, and both checks then gave the same results on both netlists.
- ``.ci/run`` on a clean clone of commit 6c394e3, with an empty HOME and no ``build/``: passed in 1,602 s (27 minutes) with both releases' function checks, other runs sharing the cores. On a clean clone of commit edd13cf, on an otherwise idle machine, it passed in 1,283 s (21 minutes), 15 minutes of them in global placement.

Other runs
----------

- ``make rev3-views rev3-power NUM_CORES=8`` in a clone of commit a49fd08 (``runs/handoff-views-024.rst``): the integrator check passed at both corners and rejected each of the three broken LEFs; the LEF is byte for byte release 1.0's; full load 14.184 mW and idle 1.976 mW at the typical corner.
- ``signoff run signoff/bestla_ilp.toml --release`` for release 1.0 on a cache rebuilt from empty: SIGNOFF PASS (``runs/release-1.0.rst``).

Worst paths
-----------

Release 1.1 is revision 3 of ``bestla_ilp``, which adds RES_PRED_COUNT to release 1.0's final layout (run 021) as an ECO of 167 cells beside the register unit. Its layout is run 024's (``runs/022-rev3-eco.rst``), and its sign-off is run by ``make rev3-signoff`` with the sign-off configuration ``bestla_ilp_rev3``. The paths below come from the sign-off timing reports of that run, which time run 024's layout on the parasitics that sign-off extracted itself. Setup is read at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C).

Each report lists up to five paths for each path group, one group after another. It is sorted by slack within a group but not across groups, so its first path is not always its worst (in ``func`` it is a recovery or removal check). The tables below merge the groups and sort them by slack. Because every group gives its own five worst paths, the first five of the merged list are the five worst of the mode. The reports hold the same groups with the same number of paths as release 1.0's.

.. list-table::
   :header-rows: 1

   * - Report
     - Paths
     - Path groups (paths)
   * - ``func`` setup, slow corner
     - 19
     - asynchronous (5), path delay (4), ``axi_clk`` (5), ``core_clk`` (5)
   * - ``func`` hold, fast corner
     - 15
     - asynchronous (5), ``axi_clk`` (5), ``core_clk`` (5)
   * - ``scan_shift`` setup, slow corner
     - 15
     - path delay (5), ``axi_clk`` (5), ``core_clk`` (5)
   * - ``scan_shift`` hold, fast corner
     - 10
     - ``axi_clk`` (5), ``core_clk`` (5)

``func``
~~~~~~~~

The five setup paths are those of release 1.0. Each starts at ``u_seq.column`` and ends at the D pin of an upsampler segment register. The launch clock reaches ``u_seq.column`` at 2.357 ns through the branch under ``u_seq.u_position_gate``, which holds the delay cell ``clk_skew49325`` (dlygate4sd3_1, 0.63 ns), and the capture clocks arrive at 2.15 to 2.21 ns. The data then takes 7.05 to 7.20 ns through small cells, mostly of drive strength 1, on loads of up to 201 fF. The next group is the recovery of ``u_core_reset.stage2`` to ``u_write.*`` at +2.8706 ns.

.. list-table:: Setup, ``func``, slow corner
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Binding stage
   * - ``u_seq.column[1]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[17]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.3501
     - ``_44078_`` (nand3_1) driving a 148 fF net at fanout 1, 1.62 ns with a 2.0 ns slew, after ``_36809_`` (inv_1, 167 fF at fanout 8, 1.42 ns)
   * - ``u_seq.column[1]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[1].g_segment[0].segment[75]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.3602
     - ``_36809_`` (inv_1, 167 fF at fanout 8, 1.42 ns), then eleven placement and fanout buffers from ``place38812`` to ``place38695`` (3.18 ns)
   * - ``u_seq.column[0]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[45]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.3715
     - ``u_seq.column[0]`` driving 159 fF at fanout 6 (clock-to-Q 1.05 ns), then eight buffers (4.86 ns), the slowest ``place41364`` (buf_1, 201 fF, 1.17 ns)
   * - ``u_seq.column[1]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[0].g_segment[0].segment[75]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.3727
     - the data path of the second row, ``_36809_`` and the eleven buffers
   * - ``u_seq.column[1]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[0].g_segment[2].segment[17]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.4012
     - the data path of the first row, ``_44078_`` on its 148 fF net, with the capture clock 0.041 ns later

The five hold paths are also release 1.0's. Three end at SRAM inputs, where the macro's hold time (0.296 to 0.385 ns) stands against a data path of 0.45 to 0.52 ns from the launching clock pin. The other two are scan stitches between upsampler segments with no cell between Q and SCD, and their capture clock arrives about 0.18 ns after the launch clock. Note that the ``func`` report times the SCD pins although ``scan_en`` is held low. The next path is the first of the ``axi_clk`` group at +0.0893 ns, a scan stitch of the new logic (see below).

.. list-table:: Hold, ``func``, fast corner
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Binding stage
   * - ``u_bist.bist_bm[42]$_DFF_P_``
     - ``u_lb2.u_macro`` (A_BIST_BM[42])
     - ``core_clk``
     - +0.0446
     - hold at the SRAM's A_BIST_BM[42] pin (0.296 ns macro hold), with A_BIST_CLK 0.146 ns later than the launch clock
   * - ``u_upsampler.g_set[1].g_segment[0].segment[38]$_DFF_P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[130]$_DFF_P_`` (SCD)
     - ``core_clk``
     - +0.0601
     - scan stitch from Q to SCD (clock-to-Q 0.153 ns), capture clock 0.182 ns later through the ``g_segment[2]`` gate
   * - ``u_lb3.write_data[40]$_DFF_P_``
     - ``u_lb3.u_macro`` (A_DIN[40])
     - ``core_clk``
     - +0.0654
     - hold at the SRAM's A_DIN[40] pin (0.372 ns macro hold)
   * - ``u_upsampler.g_set[0].g_segment[1].segment[64]$_DFF_P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[96]$_DFF_P_`` (SCD)
     - ``core_clk``
     - +0.0672
     - scan stitch from Q to SCD (clock-to-Q 0.156 ns), capture clock 0.177 ns later through the ``g_segment[2]`` gate
   * - ``u_lb3.write_data[56]$_DFF_P_``
     - ``u_lb3.u_macro`` (A_DIN[56])
     - ``core_clk``
     - +0.0697
     - hold at the SRAM's A_DIN[56] pin (0.385 ns macro hold)

``scan_shift``
~~~~~~~~~~~~~~

In ``scan_shift``, ``test_mode`` hands ``rst_n`` straight to the reset pins, and the five worst setup-side paths are recovery checks under the 8.333 ns bound of the path delay group. Each starts at 2.380 ns, the clock arrival at ``u_write.u_stage.g_slot[1].g_word[0].data[101]$_DFF_P_``, which is the reference pin of the input delay of ``rst_n``. It then takes 4.33 ns to reach ``RESET_B`` through the test-mode reset mux ``_52672_`` and the seven buffers that also carry the synchronized reset in ``func``. The clock groups follow at +26.3359 ns (``core_clk``) and +28.1749 ns (``axi_clk``), since shift runs at a 40 ns period.

.. list-table:: Setup, ``scan_shift``, slow corner
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Binding stage
   * - ``rst_n``
     - ``u_read.rd_addr[3]$_DFFE_PN0P_`` (RESET_B)
     - path delay
     - +1.3632
     - reset mux ``_52672_`` (mux2_1, 0.61 ns) and seven-buffer fanout from ``fanout55483`` (3.55 ns), 0.260 ns recovery
   * - ``rst_n``
     - ``u_write.lb_set$_DFF_PN0_`` (RESET_B)
     - path delay
     - +1.3652
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.258 ns recovery
   * - ``rst_n``
     - ``u_write.block_column[3]$_DFFE_PN0P_`` (RESET_B)
     - path delay
     - +1.3662
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.258 ns recovery
   * - ``rst_n``
     - ``u_write.lb_set_slot[0]$_DFF_PN0_`` (RESET_B)
     - path delay
     - +1.3710
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.253 ns recovery
   * - ``rst_n``
     - ``u_write.block_column[1]$_DFFE_PN0P_`` (RESET_B)
     - path delay
     - +1.3710
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.253 ns recovery

With ``test_mode`` high the SRAMs are deselected, and the hold report holds no SRAM path. The five worst are scan stitches with no cell between Q and SCD. Four of them end in ``u_upsampler.g_set[1].g_segment[2]``, whose gated branch (``clk_split49277``, then ``clk_branch47413`` at 0.198 ns) reaches its registers 0.18 to 0.19 ns after the launching segment's. The ``axi_clk`` group follows at +0.0893 ns with the same four stitches of the new logic as in ``func``.

.. list-table:: Hold, ``scan_shift``, fast corner
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ns)
     - Binding stage
   * - ``u_upsampler.g_set[1].g_segment[0].segment[38]$_DFF_P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[130]$_DFF_P_`` (SCD)
     - ``core_clk``
     - +0.0601
     - scan stitch from Q to SCD (clock-to-Q 0.153 ns), capture clock 0.182 ns later
   * - ``u_upsampler.g_set[0].g_segment[1].segment[64]$_DFF_P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[96]$_DFF_P_`` (SCD)
     - ``core_clk``
     - +0.0672
     - scan stitch from Q to SCD (clock-to-Q 0.156 ns), capture clock 0.177 ns later
   * - ``u_write.block[6]$_DFF_P_``
     - ``u_write.u_fifo.rd_data[28]$_DFFE_PP_`` (SCD)
     - ``core_clk``
     - +0.0725
     - scan stitch from Q to SCD (clock-to-Q 0.168 ns), capture clock 0.166 ns later through ``u_write.u_fifo.u_read_gate``
   * - ``u_upsampler.g_set[0].g_segment[1].segment[106]$_DFF_P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[102]$_DFF_P_`` (SCD)
     - ``core_clk``
     - +0.0729
     - scan stitch from Q to SCD (clock-to-Q 0.161 ns), capture clock 0.178 ns later
   * - ``u_upsampler.g_set[1].g_segment[0].segment[72]$_DFF_P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[204]$_DFF_P_`` (SCD)
     - ``core_clk``
     - +0.0735
     - scan stitch from Q to SCD (clock-to-Q 0.170 ns), capture clock 0.190 ns later

Against release 1.0
~~~~~~~~~~~~~~~~~~~

Fifteen of the twenty rows are release 1.0's paths with the same slack to 0.1 ps. They are every row of both ``func`` tables and of the ``scan_shift`` hold table. The five ``scan_shift`` setup rows are the same paths in the same order, each with 0.0028 ns less slack (+1.3632 ns against +1.3660 ns for the worst). The whole difference is in the clock arrival at the reference pin of ``rst_n``, 2.380 ns here against 2.377 ns in release 1.0, while the 4.33 ns from there to ``RESET_B`` runs through the same cells. That clock path, from ``clk`` through ``u_write.u_gate`` to ``clk_branch48544``, holds no cell of the ECO. The difference starts at its first net, ``clknet_trunk46094`` from ``clk_port_buffer46096`` to ``clk_trunk46097``, whose load grew from 73.98 fF to 77.77 fF. That buffer's delay rose by 0.7 ps and the slew at the next buffer by 1.2 ps, which cost it 2.0 ps more, and every later stage is unchanged. The net's own wiring is the same in both DEFs: a Metal4 run of 385 um at x = 1,099.68 um, from the clock pin at the south edge up through the register unit's area. In the revision 3 DEF, 35 nets that the ECO added or rerouted cross it or run beside it within 1.5 um, against the release 1.0 DEF (among them ``rev3_count_next_6`` and ``rev3_step_2`` on the neighbouring Metal4 tracks, and ``rev3_count_13``, ``res_pred_error_event`` and the read address bits ``u_regs.ar_word`` on Metal3 and Metal5), and sign-off's extraction counts their coupling as load. Because the net is the root of ``core_clk``, every ``core_clk`` register arrives 2.7 to 3 ps later (the own clock tree check gives 2.137 to 2.645 ns against 2.134 to 2.642 ns), which leaves register-to-register paths as they were and moves only paths timed from a port against a ``core_clk`` register, such as these recovery paths. The two DEFs were compared for this with a one-off script, which is not kept.

Two group figures quoted beside the tables differ from release 1.0's record. The recovery group of ``func`` starts at +2.8706 ns (``u_write.block_column[3]``), where release 1.0's record gives +2.8708 ns. Here +2.8708 ns is the group's second path (``u_write.lb_set``). The ``axi_clk`` setup group of ``scan_shift`` starts at +28.1749 ns (``s_axi_rready`` to ``u_regs.s_axi_rvalid``) against +28.191 ns, and release 1.0's record does not name its path.

No path through the new logic is among the worst five of any table. The reports name cells and pins but no nets, so a ``rev3_*`` net can only show through the ``eco_*`` cell that drives it. The new logic leads the ``axi_clk`` group in two places:

- In ``func`` setup, the whole ``axi_clk`` group is the count's increment. It is launched at ``u_seq.res_pred_error_event`` on ``core_clk`` and captured at ``u_regs.res_pred_count`` on ``axi_clk`` one ``core_clk`` period later. For bit 9 the data takes 2.76 ns from the clock pin through ``eco_event`` (buf_2), ``eco_event_1`` (buf_1, fanout 6) and the bit's ``eco_step`` (and2_1), ``eco_toggle`` (xor2_1) and ``eco_next`` (nor2b_1), with the capture clock on the count's own branch (``eco_count_clock``, then ``eco_count_clock_leaf_0`` or ``_1``).
- In the hold reports of both modes, the first four ``axi_clk`` paths are scan stitches of chain 7 from a count register's Q straight to the SCD pin of a new read data register. The count's own branch reaches its registers at 0.799 to 0.806 ns, and the read data branches ``eco_read_clock_0`` and ``eco_read_clock_1`` reach theirs at 0.958 to 0.966 ns, so the capture clock is 0.15 to 0.16 ns later. At +0.0893 ns the worst of them is the sixth worst hold path of each mode, 0.0196 ns above the fifth in ``func`` and 0.0158 ns above it in ``scan_shift``.

These are all the listed paths that start or end at a new register (``u_regs.res_pred_count*`` or ``u_regs.s_axi_rdata[7]`` to ``[15]``):

.. list-table::
   :header-rows: 1

   * - Report
     - Start
     - End
     - Group
     - Slack (ns)
   * - ``func`` setup, slow corner
     - ``u_seq.res_pred_error_event$_DFF_PN0_``
     - ``u_regs.res_pred_count[9]$_DFFE_PN0P_`` (D)
     - ``axi_clk``
     - +4.4395
   * - ``func`` setup, slow corner
     - ``u_seq.res_pred_error_event$_DFF_PN0_``
     - ``u_regs.res_pred_count[14]$_DFFE_PN0P_`` (D)
     - ``axi_clk``
     - +4.4830
   * - ``func`` setup, slow corner
     - ``u_seq.res_pred_error_event$_DFF_PN0_``
     - ``u_regs.res_pred_count[11]$_DFFE_PN0P_`` (D)
     - ``axi_clk``
     - +4.4949
   * - ``func`` setup, slow corner
     - ``u_seq.res_pred_error_event$_DFF_PN0_``
     - ``u_regs.res_pred_count[8]$_DFFE_PN0P_`` (D)
     - ``axi_clk``
     - +4.5923
   * - ``func`` setup, slow corner
     - ``u_seq.res_pred_error_event$_DFF_PN0_``
     - ``u_regs.res_pred_count[10]$_DFFE_PN0P_`` (D)
     - ``axi_clk``
     - +4.5986
   * - ``func`` and ``scan_shift`` hold, fast corner
     - ``u_regs.res_pred_count[11]$_DFFE_PN0P_``
     - ``u_regs.s_axi_rdata[11]$_DFFE_PN0P_`` (SCD)
     - ``axi_clk``
     - +0.0893
   * - ``func`` and ``scan_shift`` hold, fast corner
     - ``u_regs.res_pred_count[4]$_DFFE_PN0P_``
     - ``u_regs.s_axi_rdata[15]$_DFFE_PN0P_`` (SCD)
     - ``axi_clk``
     - +0.0917
   * - ``func`` and ``scan_shift`` hold, fast corner
     - ``u_regs.res_pred_count[7]$_DFFE_PN0P_``
     - ``u_regs.s_axi_rdata[13]$_DFFE_PN0P_`` (SCD)
     - ``axi_clk``
     - +0.0980
   * - ``func`` and ``scan_shift`` hold, fast corner
     - ``u_regs.res_pred_count[9]$_DFFE_PN0P_``
     - ``u_regs.s_axi_rdata[14]$_DFFE_PN0P_`` (SCD)
     - ``axi_clk``
     - +0.1035

The reports at the other corners list the same paths, the five setup paths of ``func`` at +6.7163 to +6.7649 ns (fast corner) and the four stitches at +0.2787 to +0.3264 ns (slow corner). No other path at a new register is listed. In particular, the ``scan_shift`` setup report lists none, and no report lists a path into the D pin of a new read data register, a path into a new register's ``RESET_B`` or a setup path that starts at a count register. Because each report holds only five paths a group, the slack of those paths is not known from these reports. Where their group is listed, it is no less than that of the group's last path (for example +4.5986 ns for ``axi_clk`` setup in ``func`` and +0.1262 ns for ``axi_clk`` hold in ``func`` at the fast corner).
