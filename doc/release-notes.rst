Release notes, Bestla-ILP 1.0 (not released)
============================================

Bestla-ILP 1.0 is to be the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. It is not released, because the sign-off command does not pass on the latest layout (run 015, flow inputs of commit b18ddf1). These notes describe that layout and what stands between it and the release.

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

Every figure comes from run 015 unless the table names another run.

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
     - +0.220 ns
     - sign-off slack
   * - Hold slack, every corner and mode
     - at least 0
     - -0.008 ns at one endpoint, fast corner
     - sign-off slack
   * - ``core_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.072 to 2.673 ns, 0.600 ns
     - ``scripts/own/clock_tree.tcl``
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 2.066 to 2.286 ns, 0.220 ns
     - ``scripts/own/clock_tree.tcl``
   * - Clock pin slew, typical corner
     - 150 ps
     - 106.63 ps, worst of 11,682 pins
     - sign-off clocks
   * - Static drop, VDD and VSS
     - 3 % each
     - 0.13 % and 0.11 %
     - sign-off ir
   * - Full-load power, typical corner
     - reported
     - 13.970 mW
     - ``make power``
   * - Full-load power, slow corner
     - reported
     - 11.794 mW
     - ``make power``
   * - Partial-load power (control off)
     - at most 55 % of full load
     - 52.16 %
     - ``scripts/own/power_ratio.sh``
   * - Idle standard-cell power
     - at most 15 % of full load
     - 13.65 %
     - ``scripts/own/power_ratio.sh``
   * - DRC, main rules
     - no marker
     - no marker (590 rules)
     - ``signoff run --release``
   * - DRC, extra rules
     - no marker
     - still running when these notes were written
     - ``make signoff``

Not signed off
--------------

These items stand open in ``signoff/pending``:

- One scan connection misses hold by 0.008 ns at the fast corner, in both modes. The ECO repaired it to +0.100 ns on its own extraction, and the route after the repair took the rest.
- The ``core_clk`` skew is 0.600 ns, over 0.6 ns by less than 0.001 ns, from an SRAM clock pin, which the tree leads by design, to the stage words of ``u_write``.
- DRC with the kit's extra rules was still running on the run 015 layout when these notes were written. The main rules gave no marker.

``make signoff`` ran from a clean clone of commit ede3321. When these notes were written, every check but drc had ended: slack failed on the hold miss, clocks only on its stale pending row, and of the project's own checks only the clock skew failed. ``signoff run signoff/bestla_ilp.toml --release`` ran from another clean clone of the same commit and gave SIGNOFF FAIL: slack (the hold miss), and drc, clocks and record, each only on a stale pending row or on figures that moved from the recorded run 011 (setup slack, power, excepted endpoints); the release run leaves the kit's extra DRC rules out for a design of over 10,000 cells.
