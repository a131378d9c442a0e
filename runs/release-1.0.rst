Release 1.0: sign-off of run 021 at commit 8a08ab6
==================================================

Commit 8a08ab6 took the drc row out of ``signoff/pending`` and named itself the candidate for release 1.0 in the README and the release notes; its flow inputs are those of commit ff612be, so its layout is run 021's (``runs/021-touchup-patches.rst``). Two clean clones of it were made, each with an empty ``build/`` link whose ``flow`` folder was linked to run 021's build cache. In both, every flow stage (synthesis to final) reported ``inputs unchanged, skipped`` on matching input hashes, so both judged run 021's layout without rebuilding it. The flow was not rebuilt from an empty cache for this sign-off. It was rebuilt later from an empty cache in 4 hours 4 minutes on a shared machine, and came out byte for byte the same (section Rebuild from an empty cache).

``make signoff``
----------------

``make signoff NUM_CORES=8`` ran in the first clone from 19:13 to 23:09 (3 hours 56 minutes). ``signoff run signoff/bestla_ilp.toml -j 8 --record`` gave SIGNOFF PASS in both modes ``func`` and ``scan_shift``:

::

   PASS  lvs          10 of 10 items passed, 1765 s
   PASS  drc          3 of 3 items passed, 14001 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bestla_ilp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's main rules (decks front, back and wells, 13 to 15 minutes each) and all six extra-rule decks, and none gave a marker. The two slow decks took 195 minutes (extra0) and 217 minutes (extra4), against 227 and 265 minutes on run 017's layout with other runs sharing the cores; the other four took 15 to 38 minutes. Density was not checked, and the SRAMs are black boxes to DRC, as the notes say. The figures written to ``runs/signoff.csv`` are the same as those of run 021's ``--record`` run, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 021, ``make signoff`` of 8a08ab6
   * - setup slack, slow corner
     - at least 0
     - +0.350 ns
   * - hold slack, fast corner
     - at least 0
     - +0.045 ns
   * - cycles per enhancement macroblock
     - at most 245
     - 197
   * - motion answer time
     - at most 10 cycles
     - 4
   * - standard-cell area
     - (reported)
     - 1,244,200 um2
   * - wire
     - (reported)
     - 5.06 m
   * - power (sign-off, typical corner)
     - (reported)
     - 13.771 mW

Beside it, the project's own checks passed: four-state simulation, scan shift through all eight chains (1,655, 1,655, 1,656, 1,655, 1,656, 1,655, 1,656 and 94 registers), utilization (52.63 % at the floorplan, 54.78 % placed), TopMetal2 spacing (0 spaces under 5 um), power ratios (idle 13.53 % of full load in standard cells, partial load 52.73 %), and, run last on sign-off's slow SPEF, the clock tree: ``core_clk`` 11,598 sinks at 2.134 to 2.642 ns with 0.508 ns of skew, ``axi_clk`` 94 sinks at 2.087 to 2.337 ns with 0.250 ns (limits 2.7 and 0.6 ns).

``signoff run --release``
-------------------------

``signoff run signoff/bestla_ilp.toml --release -j 4`` ran in the second clone from 19:14 to 20:05 (50 minutes), beside ``make signoff``, and gave SIGNOFF PASS:

::

   PASS  drc          3 of 3 items passed, 3003 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bestla_ilp: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run leaves out the kit's extra rules for a block of over 10,000 cells; ``make signoff`` above ran them. ``record`` compared the run's 19 figures with ``runs/signoff.csv`` and found each within its bound.

Rebuild from an empty cache
---------------------------

``make final NUM_CORES=8`` ran in a clean clone of commit 30b00a5, which only takes the ``STUB`` stand-in out of the Makefile, with ``build/`` linked to an empty cache folder. ``STUB`` was part of every stage's input hash, so every stage ran. It took 4 hours 4 minutes with the revision 3 work and its sign-off sharing the 15 cores:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 83
   * - floorplan
     - 28
   * - placement
     - 1,042
   * - clock tree
     - 586
   * - route
     - 4,218
   * - ECO
     - 4,396
   * - final stage with the touch-up, report and GDS
     - 4,311

The final database, DEF and netlist are byte for byte those of run 021, and the GDS differs only in its time stamps (the 1,664 differing bytes all lie in the BGNLIB record and the 207 BGNSTR records, at the same file size). The intermediate databases checked on the way (``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``) were equal too.

.. list-table::
   :header-rows: 1

   * - File
     - sha256 of run 021 and of the rebuild
   * - ``6_final.def``
     - 79418d3d2aa797816f9163d246842546305b2f8b7d84e326d670ddda44173766
   * - ``6_final.v``
     - 622bd55ec858dfad936f892fe882b3f6734e0dfe005382d3e30d3cce0c7dd49a
   * - ``6_final.odb``
     - f446dfd67c955520406fa5bd65cd29930f3a8825f6d9b6db6cf30b93e6c502e6

``signoff run signoff/bestla_ilp.toml --release`` then ran on the rebuilt cache at commit 80df2ab, whose 1.0 flow inputs are those of 30b00a5, in 51 minutes with ``-j 4``: SIGNOFF PASS, 30 checks passed, ``record`` 19 of 19 against ``runs/signoff.csv``, DRC of the main rules in 51 minutes with no marker (a release leaves the extra rules out above 10,000 cells). At commit a33c7bf, the release commit of 1.1, the same command in a clean clone on run 021's cache gave SIGNOFF PASS again (30 passed, ``record`` 19 of 19, 51 minutes; ``runs/release-1.1.rst``).

Worst paths
-----------

The paths below come from the sign-off timing reports of that run, written by sign-off's timing check in ``make signoff`` at commit 8a08ab6 on run 021's layout. Setup is read at the slow corner (1.08 V, 125 C) with the max-RC parasitics and hold at the fast corner (1.32 V, -40 C) with the min-RC parasitics, both extracted at sign-off. The worst setup slack of +0.350 ns and hold slack of +0.045 ns quoted in the ``make signoff`` section match the first rows of the ``func`` tables (+0.3501 and +0.0446 ns), and the first rows of the ``scan_shift`` tables match sign-off's figures for that mode (+1.366 and +0.0601 ns).

Each report lists up to five paths for each path group, one group after another. It is sorted by slack within a group but not across groups, so its first path is not always its worst (in ``func`` it is a recovery or removal check). The tables below merge the groups and sort them by slack. Because every group gives its own five worst paths, the first five of the merged list are the five worst of the mode.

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

The asynchronous group holds the recovery checks (setup reports) and removal checks (hold reports) at ``RESET_B`` pins. The path delay group holds the 8.333 ns ``set_max_delay`` from ``rst_n`` and ``axi_rst_n``, and the two clock groups hold register, port and SRAM paths. No report holds a clock-gating group. Every path in the four reports is distinct.

``func``
~~~~~~~~

All five setup paths start at ``u_seq.column`` and end at the D pin of an upsampler segment register. They launch at 2.354 ns through a clock branch under ``u_seq.u_position_gate`` that holds a delay cell (``clk_skew49325``, dlygate4sd3_1, 0.63 ns), while their capture clocks arrive at 2.15 to 2.20 ns. The data then takes 7.05 to 7.20 ns through small cells, mostly of drive strength 1, on loads of up to 201 fF. The next group is the recovery of ``u_core_reset.stage2`` to ``u_write.*`` at +2.8708 ns.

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
     - ``_36809_`` (inv_1, 167 fF at fanout 8, 1.42 ns), then a chain of eleven placement and fanout buffers (3.18 ns)
   * - ``u_seq.column[0]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[1].g_segment[2].segment[45]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.3715
     - ``u_seq.column[0]`` driving 159 fF at fanout 6 (clock-to-Q 1.05 ns), then eight buffers (4.86 ns), the slowest ``place41364`` (buf_1, 201 fF, 1.17 ns)
   * - ``u_seq.column[1]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[0].g_segment[0].segment[75]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.3727
     - the data path of the second row, ``_36809_`` and the eleven-buffer chain
   * - ``u_seq.column[1]$_DFFE_PN0P_``
     - ``u_upsampler.g_set[0].g_segment[2].segment[17]$_DFF_P_`` (D)
     - ``core_clk``
     - +0.4012
     - the data path of the first row, ``_44078_`` on its 148 fF net, with the capture clock 0.041 ns later

Three of the five hold paths end at SRAM inputs, where the macro's hold time (0.296 to 0.385 ns) stands against a data path of 0.45 to 0.52 ns from the launching clock pin. The other two are scan stitches between upsampler segments, with no cell between Q and SCD, and the capture clock arrives about 0.18 ns after the launch clock. Note that the ``func`` report times the SCD pins although ``scan_en`` is held low.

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

In ``scan_shift``, ``test_mode`` hands ``rst_n`` straight to the reset pins, so the five worst setup-side paths are recovery checks under the 8.333 ns bound of the path delay group. Each starts at 2.377 ns, the clock arrival at ``u_write.u_stage.g_slot[1].g_word[0].data[101]$_DFF_P_``, which is the reference pin of the input delay of ``rst_n``. It then takes 4.33 ns to reach ``RESET_B`` through the test-mode reset mux ``_52672_`` and the same seven buffers that carry the synchronized reset in ``func``. The clock groups follow at +26.336 ns (``core_clk``) and +28.191 ns (``axi_clk``), since shift runs at a 40 ns period.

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
     - +1.3660
     - reset mux ``_52672_`` (mux2_1, 0.61 ns) and seven-buffer fanout from ``fanout55483`` (3.55 ns), 0.260 ns recovery
   * - ``rst_n``
     - ``u_write.lb_set$_DFF_PN0_`` (RESET_B)
     - path delay
     - +1.3680
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.258 ns recovery
   * - ``rst_n``
     - ``u_write.block_column[3]$_DFFE_PN0P_`` (RESET_B)
     - path delay
     - +1.3690
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.258 ns recovery
   * - ``rst_n``
     - ``u_write.lb_set_slot[0]$_DFF_PN0_`` (RESET_B)
     - path delay
     - +1.3738
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.253 ns recovery
   * - ``rst_n``
     - ``u_write.block_column[1]$_DFFE_PN0P_`` (RESET_B)
     - path delay
     - +1.3738
     - reset mux ``_52672_`` (0.61 ns) and seven-buffer fanout (3.55 ns), 0.253 ns recovery

With ``test_mode`` high the SRAMs are deselected, and the hold report holds no SRAM path. The five worst are scan stitches with no cell between Q and SCD. Four of them end in ``u_upsampler.g_set[1].g_segment[2]``, whose gated branch (``clk_split49277``, then ``clk_branch47413`` at 0.198 ns) reaches its registers 0.18 to 0.19 ns after the launching segment's.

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

The worst paths of release 1.1 are recorded in its own release record.

Other runs at the same commit
-----------------------------

- ``make power views`` in the second clone after the release run (22 minutes): the power table came out figure for figure as run 021's (full load 14.109 mW with 3.638 mW in the clock network, idle 1.893 mW, partial load 7.440 mW with the control off and 9.868 mW with it on, full load at the slow corner 11.911 mW, all 200,743 pins annotated), and ``make views-check`` passed with the same port slacks as ``runs/handoff-views-021.rst`` and failed on each of its three broken LEFs, as it must.
- ``.ci/run`` on a third clean clone with an empty HOME and an empty ``build/`` link passed in 32 minutes.

Not done
--------

- The flow was not rebuilt from an empty cache at this commit. It was rebuilt later, at commit 30b00a5, and came out the same (see above).
- The cause of the two slow extra-rule decks (over three hours each here, against 108 minutes for all DRC on run 011's layout) was not looked for.
