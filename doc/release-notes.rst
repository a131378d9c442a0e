Release notes, Bestla-ILP
=========================

Release 2.1
-----------

Release 2.1 is release 2.0 with the BIST mode change mended: the same function, registers, ID (0x03 in ID[15:8]), pins, outline and placement, made by ECO on release 2.0's final database (``eco/bist/``, run 033, ``runs/033-bist-eco.rst``). The release is commit f7dff82, at which its sign-off ran; these notes and the run record were written in the commits after it, which change documents and records only.

The fault
~~~~~~~~~

Releases 1.0, 1.1 and 2.0 act on a change of ``bist_en`` only outside the three blocked cycles of the change before it. When ``bist_en`` is low for fewer than four cycles between two BIST sessions, the macros drop accesses that the interface allows from four cycles after the rise: those of cycles ``t`` + 4 to ``t`` + 6 with one cycle low, ``t`` + 4 and ``t`` + 5 with two, and ``t`` + 4 with three. A read presented in a dropped cycle leaves ``bist_dout`` as it was, so a controller compares stale data and can fail a good macro or pass a faulty one. STATUS.BIST then also misses the interface's figures, and a high level of ``bist_en`` shorter than four cycles after a fall may not show at all. With ``bist_en`` low for at least four cycles between sessions, every release behaves as the interface says.

In release 2.1 every access presented four or more cycles after a rise of ``bist_en`` reaches the macros, whatever ``bist_en`` did before, and STATUS.BIST is 1 in cycle ``c`` exactly when ``bist_en`` was high in one of cycles ``c`` - 5 to ``c`` - 2 (``doc/interface.rst``, SRAM BIST). The macros still take no access in the cycle before, the cycle of and the cycle after each change of their BIST enable.

What you must do
~~~~~~~~~~~~~~~~

- Replace the GDS, the Liberty views, the netlists and the SPEF (``make bist-views``, into ``build/bist/views/``). The LEF, the pins, the outline and the supply rule are release 2.0's.
- A BIST controller may start the next session in the cycle after ``bist_en`` falls. Nothing else changes for the BIST controller, the driver or the test program: the same registers and ID, and the same eight scan chains, chain 7 of 119 registers.

Figures
~~~~~~~

Every figure comes from run 033's layout (``make bist-signoff-run`` at commit f7dff82 and the own checks of ``make bist-signoff`` at commit 249163d on the same layout, or the tool the table names). The figures that the ECO cannot change are release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.1
     - Release 2.0
     - Source
   * - ECO cells
     - none moved, at most 36 removed and 20 added (twice each estimate)
     - 0 moved, 18 removed, 7 added: 16 gates out, 5 gates in, and the two renamed registers counted in both
     - not an ECO
     - sign-off frozen and goals
   * - Setup slack, slow corner
     - at least 0
     - +0.688 ns (``func``)
     - +0.688 ns (``func``)
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.056 ns (``func``), +0.065 ns (``scan_shift``), fast corner, on release 2.0's worst path (``u_lb3.u_macro/A_BIST_DIN[7]``)
     - +0.057 ns (``func``), +0.065 ns (``scan_shift``), fast corner
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.106 to 2.619 ns, 0.513 ns
     - 2.106 to 2.619 ns, 0.513 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.052 to 2.212 ns, 0.160 ns
     - 2.055 to 2.211 ns, 0.156 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - Clock pin slew, typical corner
     - 150 ps
     - 105.9 ps
     - 105.9 ps
     - sign-off clocks
   * - Static drop, VDD and VSS
     - 3 % each, 0.5 % the block's share
     - 0.13 % and 0.12 %
     - 0.13 % and 0.12 %
     - sign-off ir
   * - Full-load and idle power, typical corner
     - reported
     - 14.167 mW and 1.975 mW
     - 14.168 mW and 1.975 mW
     - ``make bist-power``, ``make compact-power``
   * - Partial-load power, control off and on
     - at most 55 % of full load
     - 52.93 % and 70.17 %, missed
     - 52.94 % and 70.17 %, missed
     - ``scripts/own/power_ratio.sh``
   * - DRC
     - no marker
     - no marker, main rules and all six extra-rule decks
     - no marker, main rules and all six extra-rule decks
     - sign-off drc

Sign-off
~~~~~~~~

- ``make bist-signoff-run`` at commit f7dff82, on run 033's layout: SIGNOFF PASS in both modes, 30 checks passed, DRC's main rules and all six extra-rule decks without a marker, in 108 minutes. The own checks of ``make bist-signoff`` on the same layout (at commit 249163d) passed but ``power_ratio``, which fails on the control-on partial load as listed, and the clock tree check passed on sign-off's parasitics.
- ``signoff run signoff/bestla_ilp_bist.toml --release`` at commit 7faca2c: SIGNOFF PASS, 31 checks passed, ``lock``, ``frozen``, ``goals`` and ``record`` (19 of 19) among them, in 26 minutes.
- ``signoff run --release`` still gives SIGNOFF PASS for releases 1.0 and 1.1 (commit 249163d) and 2.0 (commit f7dff82).
- ``make bist-views``: the integrator check passed at both corners and rejected the three broken LEFs. ``make bist-power``: 14.167 mW at full load and 1.975 mW at idle at the typical corner, 11.967 mW at full load at the slow corner.
- ``signoff/pending`` lists only the control-on partial-load miss.

Not done
~~~~~~~~

- The ID is still 0x03, so software cannot tell release 2.1 from release 2.0 by it. A controller that keeps ``bist_en`` low for at least four cycles between sessions works with both.
- A rise of ``bist_en`` in the cycle in which a START is accepted waits for the picture's end, and a core reset drops the macros' BIST enable without a guard cycle before it (``doc/design_review.rst``, B3 and B4). Every release behaves so, and neither case is tested.
- Partial-load power with the residual prediction control at 1 misses its target, as in release 2.0, and every other open point of release 2.0 below still holds.

Release 2.0
-----------

Release 2.0 is the compact derivative of ``bestla_ilp``: revision 3's function, registers and ID (0x03 in ID[15:8]), as in release 1.1, in a block of 1,972.80 x 1,417.50 um (2,796,444 um2, 81.0 % of release 1.0's 3,450,773 um2) instead of 2,193.955 x 1,572.855 um. It was laid out anew from revision 3's synthesis by the flow variant ``compact`` of release 1.0's scripts (``flow/compact.mk``), sized for 65 % utilization at the floorplan instead of 52 %, with release 1.0's pin names, layers, edges and order along each edge. Its layout is run 029 (``runs/029-compact-final.rst``) and its release record ``runs/release-2.0.rst``. The release is commit 9768533; these notes and the release record were written in the commits after it, which change documents, records and the path report script only.

What you must do
~~~~~~~~~~~~~~~~

- Replace every view: the LEF (new outline and pin positions), the GDS, the Liberty views, the netlists and the SPEF (``make compact-views``, into ``build/compact/views/``). The pins keep release 1.0's names, layers and edges and their order along each edge, so the chip's buses keep their order; only their positions move with the smaller outline (``doc/integration.rst``, Release 2.0).
- Place the block in the new outline and route to the new pin positions. The supply rule is unchanged: VDD and VSS on TopMetal1 straps at a pitch of 75.6 um from the core's origin, TopMetal2 left to the chip.
- Time the block again with the new Liberty views. The port budgets by edge are those of release 1.0.
- Nothing changes for the driver or the test program against release 1.1: the same registers and ID, and the same eight scan chains, chain 7 of 119 registers.

Figures
~~~~~~~

Every figure comes from run 029's layout at commit 9768533 (``make compact-signoff`` from a clean clone, or the tool the table names; ``runs/release-2.0.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0
     - Release 1.1
     - Source
   * - Die
     - at most 2,815,000 um2, width 1.4 times height
     - 1,972.80 x 1,417.50 um, 2,796,444 um2
     - 2,193.955 x 1,572.855 um, 3,450,773 um2
     - sign-off goals (``die_area_um2``)
   * - Utilization, floorplan and final layout
     - about 65 % at the floorplan
     - 65.17 % and 73.49 %
     - 52.63 % and 59.31 %
     - ``scripts/own/utilization.tcl``
   * - Pin order
     - release 1.0's on every edge
     - 0 changes
     - unchanged (ECO)
     - sign-off frozen
   * - Cycles per enhancement macroblock
     - at most 245
     - 197
     - 197
     - sign-off bench
   * - Motion answer time
     - at most 10 cycles
     - 4
     - 4
     - sign-off bench
   * - Setup slack, slow corner
     - at least 0
     - +0.688 ns (``func``), +2.028 ns (``scan_shift``)
     - +0.350 ns
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.057 ns (``func``), +0.065 ns (``scan_shift``), fast corner
     - +0.045 ns, +0.060 ns
     - sign-off slack
   * - Worst data slew, slow corner
     - 1.25 ns (the compact variant's bound)
     - 1.150 ns, no pin over
     - no bound
     - ``make compact-paths``
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.106 to 2.619 ns, 0.513 ns
     - 2.137 to 2.645 ns, 0.508 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.055 to 2.211 ns, 0.156 ns
     - 2.145 to 2.434 ns, 0.289 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - Clock pin slew, typical corner
     - 150 ps
     - 105.9 ps
     - 104.3 ps
     - sign-off clocks
   * - Static drop, VDD and VSS
     - 3 % each, 0.5 % the block's share
     - 0.13 % and 0.12 %
     - 0.13 %
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 14.168 mW
     - 14.184 mW
     - ``make compact-power``, ``make rev3-power``
   * - Idle power, typical corner
     - reported
     - 1.975 mW
     - 1.976 mW
     - ``make compact-power``, ``make rev3-power``
   * - Partial-load power (control off)
     - at most 55 % of full load
     - 52.94 %
     - 53.01 %
     - ``scripts/own/power_ratio.sh``
   * - Partial-load power (control on)
     - at most 55 % of full load
     - 70.17 %, missed
     - 70.12 %, missed
     - ``make compact-power``, ``make rev3-power``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 14.06 %
     - 14.05 %
     - ``scripts/own/power_ratio.sh``
   * - DRC
     - no marker
     - no marker, main rules and all six extra-rule decks
     - no marker, main rules and all six extra-rule decks
     - sign-off drc

Sign-off
~~~~~~~~

- ``make compact-signoff NUM_CORES=8`` from a clean clone of commit 9768533, with ``build/flow``, ``build/rev3`` and ``build/compact`` linked to the build cache of runs 027 and 029, so that every stage was skipped on matching input hashes: SIGNOFF PASS in both modes, 29 checks passed, DRC's main rules and all six extra-rule decks without a marker (4,238 s), in 72 minutes. Every own check passed beside it (four-state, scan shift through the eight chains, scan exit, utilization and outline, TopMetal2 spacing and power ratios), and the clock tree check on sign-off's parasitics after it. That clone lay where sign-off finds no lock, so ``lock`` gave N/A there; run again in a clone where ``lock`` compares, the target gave SIGNOFF PASS with 30 checks passed, ``lock`` among them.
- ``signoff run signoff/bestla_ilp_compact.toml --release`` from a second clean clone of commit 9768533: SIGNOFF PASS, 31 checks passed, ``lock``, ``frozen`` (release 1.0's pin order), ``goals`` (``die_area_um2`` 2,796,444 against at most 2,815,000), ``drc`` of the main rules and ``record`` among them, in 26 minutes.
- At the same commit, ``signoff run --release`` still gives SIGNOFF PASS for release 1.0 (``signoff/bestla_ilp.toml``) and release 1.1 (``signoff/bestla_ilp_rev3.toml``, on its layout made again by ``make rev3``).
- ``signoff/pending`` was empty at the release commit.

Not done
~~~~~~~~

- Fault found after the release: with ``bist_en`` low for fewer than four cycles between BIST sessions, the macros drop the first accesses of the next session that the interface allows, and STATUS.BIST misses its figures (Release 2.1, The fault). Keep ``bist_en`` low for at least four cycles between sessions with this release.
- Partial-load power with the residual prediction control at 1 (every macroblock's ``enh_res_pred`` at 0) misses the target of 55 % of full load in every release, because the block still takes every base residual block into its line buffers. Clear PICTURE.RES_PRED wherever the slice headers allow it (``doc/interface.rst``, Residual prediction control). ``signoff/pending`` lists the miss.
- The sign-off runs judged run 029's cache and did not rebuild it. Run 029 is itself ``make compact`` from an empty build folder with the same stage inputs, its final stage run again after the touch-up change of commit 65cf1d3. The compact variant was built again later from an empty cache, with ``flow/slew_buffer.tcl`` among the final stage's inputs (runs 031 and 032, the final stage at commit 1246156). No sha256 of run 029's files was recorded, so that layout was compared by sign-off's record: ``signoff run signoff/bestla_ilp_compact.toml --release`` on it gave SIGNOFF PASS (31 passed, ``record`` 19 of 19), with each figure that ``runs/signoff.csv`` holds for the variant equal to the six digits written there (``runs/032-compact-final-stage.rst``).
- ``scripts/own/clock_tree.tcl``, the power scripts and the hand-off Liberty views read the kit's own Liberty folder (standard cells revision 0.1.4), while the flow and sign-off read the flow platform's copy (revision 0.1.3). On this layout the clock tree check reads 0.036 ns later insertion with the newer revision, so its figures are the more pessimistic; the power figures were not compared.
- Each round of the final touch-up routes the whole design in detail again. The compact layout needed three rounds (two SRAM BIST inputs, then one scan-enable net), so its final stage took 5,972 s against 1,830 s for one round.
- The worst setup path's launch branch, below ``u_seq.u_position_gate``, still carries 0.98 ns of balance padding (a 0.62 ns delay cell and three buffers) and launches 0.252 ns later than the 0.6 ns skew limit alone requires at sign-off: the margin that the balance keeps for the tree's growth (``doc/design_review.rst``, D1; ``runs/release-2.0.rst``, Worst paths). The path meets setup with +0.688 ns.
- The SRAM BIST input ``u_lb3.u_macro/A_BIST_DIN[8]`` has the least slew margin: 0.592 ns against the SRAM's limit of 0.595 ns at the slow corner.
- The count's 25 registers are still not clock-gated, and the top-level testbench still cannot reach the count's saturation (as in release 1.1).
- DRC does not check density, and the SRAMs are black boxes to it, as for releases 1.0 and 1.1.

Release 1.1
-----------

Release 1.1 is revision 3 of ``bestla_ilp`` (ID[15:8] = 0x03), commit a33c7bf. It adds RES_PRED_COUNT at 0x01C, a read-only count of the macroblocks that have raised RES_PRED_ERROR since the driver last cleared the bit, saturating at 0xFFFF (``doc/interface.rst``, Residual prediction control). Nothing else changes at the ports or in the registers. The change was made by ECO on release 1.0's final database (``eco/rev3/``, ``runs/022-rev3-eco.rst``): 167 cells were added in free sites beside the register unit, and no cell of 1.0 moved or went.

What you must do
~~~~~~~~~~~~~~~~

- Replace the GDS, the Liberty views, the netlists and the SPEF with those of revision 3 (``make rev3-views``, into ``build/rev3/views/``). The LEF is byte for byte that of release 1.0, so the pins, the outline, the supply straps and the obstructions stay, and your floorplan and routing to the block need no change.
- Time the block again with the new Liberty views. Read data bits 7, 8 and 10 to 15 now come from registers, where release 1.0 held them low, and bit 9 has a register of its own.
- Lengthen scan chain 7 in your test program from 94 to 119 registers. The other chains are unchanged.
- Teach the driver the new register and read the revision from ID[15:8]: 0x02 is release 1.0, 0x03 release 1.1.
- Leave scan test with both resets held low for at least four cycles of each clock after ``test_mode`` falls. This applies to release 1.0 too (``doc/design_review.rst``, C6).

Figures
~~~~~~~

Every figure comes from run 024 (``make rev3-signoff`` and ``signoff run --release`` from clean clones of commit a33c7bf, or the tool the table names).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Source
   * - Cycles per enhancement macroblock
     - at most 245
     - 197
     - sign-off bench
   * - Motion answer time
     - at most 10 cycles
     - 4
     - sign-off bench
   * - ECO cells
     - none moved or removed, at most 360 added
     - 0 moved, 0 removed, 0 resized, 167 added; 289 nets rerouted
     - sign-off frozen and goals
   * - Setup slack, slow corner
     - at least 0
     - +0.350 ns
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.045 ns (``func``), +0.060 ns (``scan_shift``), fast corner
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.137 to 2.645 ns, 0.508 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.145 to 2.434 ns, 0.289 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - Clock pin slew, typical corner
     - 150 ps
     - 104.3 ps
     - sign-off clocks
   * - Static drop
     - 3 % each rail, 0.5 % the block's share
     - 0.13 %
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 14.184 mW
     - ``make rev3-power``
   * - Partial-load power (control off)
     - at most 55 % of full load
     - 53.01 %
     - ``scripts/own/power_ratio.sh``
   * - Partial-load power (control on)
     - at most 55 % of full load
     - 70.12 %, missed
     - ``make rev3-power``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 14.05 %
     - ``scripts/own/power_ratio.sh``
   * - DRC
     - no marker
     - no marker, main rules and all six extra-rule decks
     - sign-off drc

Sign-off
~~~~~~~~

- ``make rev3-signoff NUM_CORES=8`` from a clean clone of commit a33c7bf, with ``build/flow`` linked to run 021's cache and ``build/rev3`` to run 024's, so that every stage was skipped: SIGNOFF PASS in both modes, 30 checks passed, DRC's main rules and all six extra-rule decks without a marker, in 3 hours 59 minutes. Every own check passed beside it (four-state, scan shift through the eight chains with chain 7 of 119, utilization, TopMetal2 spacing and power ratios), and the clock tree check on sign-off's parasitics after it.
- ``signoff run signoff/bestla_ilp_rev3.toml --release`` from a second clean clone of commit a33c7bf: SIGNOFF PASS, 31 checks passed, ``frozen``, ``goals``, ``drc`` of the main rules and ``record`` among them.
- Release 1.0 still gives SIGNOFF PASS with ``signoff run signoff/bestla_ilp.toml --release`` at commit a33c7bf (30 passed), and on a cache rebuilt from empty (``runs/release-1.0.rst``).
- ``signoff/pending`` was empty at the release commit.

Not done
~~~~~~~~

- Fault found after the release: with ``bist_en`` low for fewer than four cycles between BIST sessions, the macros drop the first accesses of the next session that the interface allows, and STATUS.BIST misses its figures (Release 2.1, The fault). Keep ``bist_en`` low for at least four cycles between sessions with this release.
- The count's 25 registers are not clock-gated. They add 0.083 mW at idle (``doc/spec.rst``, Power).
- The top-level testbench cannot reach saturation (65,535 events) or any count above 15, so the count's upper bits are shown at gate level by equivalence alone, and saturation by the unit testbench on the RTL (``doc/design_review.rst``, C7 and C9).
- The reset hold after scan (C6) was not tested by the release's sign-off. The own check ``scripts/own/scan_exit.sh``, added after the release, passes on its final netlist.

Release 1.0
-----------

Bestla-ILP 1.0 is the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. The release is commit 8a08ab6, whose layout is run 021's (commit ff612be's flow inputs). ``make signoff`` from a clean clone of that commit gave SIGNOFF PASS in both modes ``func`` and ``scan_shift``, DRC with the kit's extra rules included, and every project check passed beside it; ``signoff run signoff/bestla_ilp.toml --release`` at the same commit gave SIGNOFF PASS (``runs/release-1.0.rst``). These notes were written in the commit after the release, with those results as they came.

Delivered
~~~~~~~~~

The hand-off views are built from the final database by ``make views`` into ``build/views/`` and are not kept in the repository:

- the GDS with the SRAM layouts merged in, and the LEF abstract
- Liberty timing views at the slow, typical and fast corners
- the netlist without and with supply pins
- SPEF at the slow, typical and fast corners
- the SDC of the ``func`` and ``scan_shift`` modes

``make views-check`` uses the views as the chip's integrator would and must reject a broken LEF. ``make power`` rebuilds the power table from the testbench's activity on the final netlist.

The documents are the specification (``doc/spec.rst``), the interface (``doc/interface.rst``), the integration notes (``doc/integration.rst``), the design review (``doc/design_review.rst``) and the run records in ``runs/``.

The tests are the self-checking testbench with its reference model (12 runs), the unit testbenches of the storage, register and motion units, the FIFO proofs at depths 2, 3, 4 and 8, and the project's own checks in ``scripts/own/``. The sign-off configuration is ``signoff/bestla_ilp.toml``, with the specification's limits in ``signoff/bestla_ilp.limits.toml`` and the open items in ``signoff/pending``.

Figures
~~~~~~~

Every figure comes from run 021 at commit 8a08ab6 (``make signoff``, or the tool the table names).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - Cycles per enhancement macroblock
     - at most 245
     - 197
     - sign-off bench
   * - Motion answer time
     - at most 10 cycles
     - 4
     - sign-off bench
   * - Setup slack, slow corner
     - at least 0
     - +0.350 ns
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.045 ns (``func``), +0.060 ns (``scan_shift``), fast corner
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.134 to 2.642 ns, 0.508 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.087 to 2.337 ns, 0.250 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - Clock pin slew, typical corner
     - 150 ps
     - 104.3 ps, worst of 11,682 pins
     - sign-off clocks
   * - Static drop, VDD and VSS
     - 3 % each
     - 0.13 % and 0.11 %
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 14.109 mW
     - ``make power``
   * - Full-load power, slow corner
     - reported
     - 11.911 mW
     - ``make power``
   * - Partial-load power (control off)
     - at most 55 % of full load
     - 52.73 %
     - ``scripts/own/power_ratio.sh``
   * - Partial-load power (control on)
     - at most 55 % of full load
     - 69.94 %, missed
     - ``make power``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 13.53 %
     - ``scripts/own/power_ratio.sh``
   * - DRC, main and extra rules
     - no marker
     - no marker, main rules and all six extra-rule decks
     - ``make signoff`` of commit 8a08ab6 (run 021)

Sign-off
~~~~~~~~

- ``make signoff`` of commit 8a08ab6, from a clean clone with an empty ``build/`` link whose ``flow`` folder was linked to run 021's build cache (every flow stage skipped on matching input hashes), ran for 3 hours 56 minutes: SIGNOFF PASS, 29 checks passed (N/A: frozen and rebuilt, none configured; levels, the block is flat; faults, none listed; record, a ``--record`` run writes its figures). DRC gave no marker over the main rules and all six extra-rule decks in 3 hours 53 minutes; density was not checked and the SRAMs are black boxes to DRC. Its ``--record`` step wrote the same figures as are committed in ``runs/signoff.csv``. The project's own checks passed beside it: four-state, scan shift through the eight chains, utilization, TopMetal2 spacing, power ratios and, last, the clock tree on sign-off's parasitics.
- ``signoff run signoff/bestla_ilp.toml --release`` at the same commit, from a second clean clone: SIGNOFF PASS, 30 checks passed, ``record`` among them; it leaves the kit's extra DRC rules out for a block of over 10,000 cells.
- ``signoff/pending`` was empty at the release commit.

Not done
~~~~~~~~

- Fault found after the release: with ``bist_en`` low for fewer than four cycles between BIST sessions, the macros drop the first accesses of the next session that the interface allows, and STATUS.BIST misses its figures (Release 2.1, The fault). Keep ``bist_en`` low for at least four cycles between sessions with this release.
- The sign-off runs of the release commit judged run 021's cache and did not rebuild it. The flow was rebuilt from an empty cache later, at commit 30b00a5 (only the ``STUB`` stand-in taken out of the Makefile), in 4 hours 4 minutes, and its final database, DEF and netlist are byte for byte run 021's (``runs/release-1.0.rst``, Rebuild from an empty cache).
- The SRAM power figures rest on the SRAM's own Liberty power and are estimates (``doc/spec.rst``, Power).
- The cause of the two slow extra-rule DRC decks (3 hours 15 minutes and 3 hours 37 minutes on this layout) was not looked for.
