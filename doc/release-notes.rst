Release notes, Bestla-ILP 1.0 (not released)
============================================

Bestla-ILP 1.0 is to be the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. It is not released, because the latest layout (run 017, commit a0484c6) misses the specification's clock insertion delay and skew, which the project's own check reads on sign-off's parasitics, and two decks of the kit's extra DRC rules did not end within sign-off's time-out, so DRC is not judged. These notes describe that layout and what stands between it and the release.

Delivered
---------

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
-------

Every figure comes from run 017 unless the table names another run.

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
     - +0.165 ns
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.050 ns (``func``), +0.082 ns (``scan_shift``), fast corner
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.132 to 2.773 ns, 0.640 ns (both missed)
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.094 to 2.340 ns, 0.246 ns
     - ``scripts/own/clock_tree.tcl`` on sign-off's parasitics
   * - Clock pin slew, typical corner
     - 150 ps
     - 106.6 ps, worst of 11,682 pins
     - sign-off clocks
   * - Static drop, VDD and VSS
     - 3 % each
     - 0.13 % and 0.12 %
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 14.185 mW
     - ``make power``
   * - Full-load power, slow corner
     - reported
     - 11.976 mW
     - ``make power``
   * - Partial-load power (control off)
     - at most 55 % of full load
     - 52.71 %
     - ``scripts/own/power_ratio.sh``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 13.71 %
     - ``scripts/own/power_ratio.sh``
   * - DRC, main and extra rules
     - no marker
     - main rules and four of six extra-rule decks: no marker; decks extra0 and extra4 timed out after 180 minutes
     - ``make signoff``

Not signed off
--------------

These items stand open in ``signoff/pending``:

- The ``core_clk`` insertion delay is 2.773 ns against 2.7 ns and its skew 0.640 ns against 0.6 ns at the slow corner, read on sign-off's parasitics. The latest pins are ``u_write`` stage words below clock nets of over 700 um with several loads, which route up to 0.15 ns slower each than the estimate that the tree's balance step reads (``runs/016-clock-estimate.rst``). On the flow's own extraction, which the check read until run 015, run 015's layout read 2.673 ns and 0.600 ns.
- DRC with the kit's extra rules: decks extra0 (181 rules) and extra4 (the latch-up rules LU.c and LU.c1) did not end within sign-off's time-out of 180 minutes. Every other deck, the main rules included, gave no marker. ``signoff/bestla_ilp.toml`` now sets ``patience = 3``, which gives each deck 540 minutes.

``make signoff`` ran from a clean clone of commit a0484c6 and gave SIGNOFF FAIL: slack, only on its pending row for run 015's hold miss, which that commit still held, and drc open on the two decks that timed out; every other check passed in both modes, and its ``--record`` step wrote ``runs/signoff.csv``. Of the project's own checks, only the clock tree check failed, as above. ``signoff run --release`` was not run, since no release is made.
