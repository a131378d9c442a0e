Release notes, Bestla-ILP 1.0
=============================

Bestla-ILP 1.0 is the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. The release is commit 8a08ab6, whose layout is run 021's (commit ff612be's flow inputs). ``make signoff`` from a clean clone of that commit gave SIGNOFF PASS in both modes ``func`` and ``scan_shift``, DRC with the kit's extra rules included, and every project check passed beside it; ``signoff run signoff/bestla_ilp.toml --release`` at the same commit gave SIGNOFF PASS (``runs/release-1.0.rst``). These notes were written in the commit after the release, with those results as they came.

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
--------

- ``make signoff`` of commit 8a08ab6, from a clean clone with an empty ``build/`` link whose ``flow`` folder was linked to run 021's build cache (every flow stage skipped on matching input hashes), ran for 3 hours 56 minutes: SIGNOFF PASS, 29 checks passed (N/A: frozen and rebuilt, none configured; levels, the block is flat; faults, none listed; record, a ``--record`` run writes its figures). DRC gave no marker over the main rules and all six extra-rule decks in 3 hours 53 minutes; density was not checked and the SRAMs are black boxes to DRC. Its ``--record`` step wrote the same figures as are committed in ``runs/signoff.csv``. The project's own checks passed beside it: four-state, scan shift through the eight chains, utilization, TopMetal2 spacing, power ratios and, last, the clock tree on sign-off's parasitics.
- ``signoff run signoff/bestla_ilp.toml --release`` at the same commit, from a second clean clone: SIGNOFF PASS, 30 checks passed, ``record`` among them; it leaves the kit's extra DRC rules out for a block of over 10,000 cells.
- ``signoff/pending`` is empty.

Not done
--------

- The flow was not rebuilt from an empty cache at the release commit; the layout is built from run 015's database up to detailed routing, run 019's ECO and run 021's final stage, whose input hashes the cache matched.
- The SRAM power figures rest on the SRAM's own Liberty power and are estimates (``doc/spec.rst``, Power).
- The cause of the two slow extra-rule DRC decks (3 hours 15 minutes and 3 hours 37 minutes on this layout) was not looked for.
