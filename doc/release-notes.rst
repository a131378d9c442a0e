Release notes, Bestla-ILP
=========================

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
- ``signoff/pending`` is empty.

Not done
~~~~~~~~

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
- ``signoff/pending`` is empty.

Not done
~~~~~~~~

- The sign-off runs of the release commit judged run 021's cache and did not rebuild it. The flow was rebuilt from an empty cache later, at commit 30b00a5 (only the ``STUB`` stand-in taken out of the Makefile), in 4 hours 4 minutes, and its final database, DEF and netlist are byte for byte run 021's (``runs/release-1.0.rst``, Rebuild from an empty cache).
- The SRAM power figures rest on the SRAM's own Liberty power and are estimates (``doc/spec.rst``, Power).
- The cause of the two slow extra-rule DRC decks (3 hours 15 minutes and 3 hours 37 minutes on this layout) was not looked for.
