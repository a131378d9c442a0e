Release notes, Bestla-ILP 1.0 (draft)
=====================================

Bestla-ILP 1.0 is the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. This draft describes the run 009 layout (commit 49fa528), which is not signed off. Its figures will be replaced by those of the final run.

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

Every figure comes from run 009 unless the table names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 009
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
     - -0.093 ns at 2 endpoints
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - +0.001 ns
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.254 to 2.701 ns, 0.447 ns
     - ``scripts/own/clock_tree.tcl``
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.416 to 2.424 ns, 0.008 ns
     - ``scripts/own/clock_tree.tcl``
   * - Static drop, VDD and VSS
     - 3 % each
     - 0.10 % and 0.11 %
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 20.000 mW
     - ``make power``
   * - Full-load power, slow corner
     - reported
     - 16.617 mW
     - ``make power``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 15.13 %
     - ``scripts/own/power_ratio.sh``
   * - Partial-load power
     - at most 55 % of full load
     - 82.47 %
     - ``scripts/own/power_ratio.sh``
   * - Port budgets in the views
     - met
     - met at the slow and fast corners
     - ``make views-check``
   * - DRC
     - no marker
     - no marker on run 008, run 009 not judged
     - sign-off drc

Not signed off
--------------

The sign-off command does not pass on run 009, and these items stand open in ``signoff/pending``:

- Setup misses by 0.093 ns on one select path in the upsampler, whose long routed nets are slower than any estimate the repair works from. The fix is structural.
- The ``core_clk`` insertion is 2.701 ns against 2.7 ns.
- Idle power is 15.13 % of full load against 15 %, and partial-load power 82.47 % against 55 %. The clock network takes 2.13 of the 3.01 mW at idle, and falls only from 9.57 to 8.11 mW from full to partial load.
- DRC had not finished on the run 009 layout.

The per-picture residual prediction control and the testbench run that measures partial load with it (``partial_on``) are not in the RTL yet. The power table therefore has no row for it, and ``make power`` with its default run list stops at that run.
