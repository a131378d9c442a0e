Release notes, Bestla-ILP 1.0 (not released)
============================================

Bestla-ILP 1.0 is to be the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. It is not released, because the sign-off command does not pass on the latest layout (run 012, flow inputs of commit 9bfeb46). These notes describe that layout and what stands between it and the release.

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

Every figure comes from run 012 unless the table names another run.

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
     - +0.341 ns
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.007 ns
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.040 to 2.498 ns, 0.458 ns
     - ``scripts/own/clock_tree.tcl``
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.080 to 2.186 ns, 0.107 ns
     - ``scripts/own/clock_tree.tcl``
   * - Clock pin slew, typical corner
     - 150 ps
     - 204.59 ps at 1 of 11,682 pins
     - sign-off clocks
   * - Static drop, VDD and VSS
     - 3 % each
     - 0.09 % each
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 14.415 mW (run 011)
     - ``make power``
   * - Full-load power, slow corner
     - reported
     - 12.170 mW (run 011)
     - ``make power``
   * - Partial-load power (control off)
     - at most 55 % of full load
     - 53.55 %
     - ``scripts/own/power_ratio.sh``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 15.17 %
     - ``scripts/own/power_ratio.sh``
   * - DRC
     - no marker
     - no marker on run 011, run 012 not judged
     - sign-off drc

Not signed off
--------------

These items stand open in ``signoff/pending``:

- One clock pin of a residual stage word is over the 150 ps slew limit at the typical corner (204.59 ps).
- Idle power is 15.17 % of full load against 15 %. The clock tree sized by load cut idle power by more than a quarter, but full load fell as much.
- DRC had not finished on the run 012 layout. Run 011's layout passed it with no marker.

A release needs ``make signoff`` from a clean clone of the release commit to give SIGNOFF PASS, then ``signoff run signoff/bestla_ilp.toml --release``; neither has been run for 1.0.
