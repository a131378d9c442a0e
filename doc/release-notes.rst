Release notes, Bestla-ILP 1.0 (candidate)
=========================================

Bestla-ILP 1.0 is to be the inter-layer block ``bestla_ilp`` of a spatially scalable video decoder, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, for two 1080p30 streams. The commit that carries these notes as a candidate is the one that ``make signoff`` and ``signoff run --release`` run on; the commit after it writes down their results. Until then it is not released, because DRC has not been run on the latest layout (run 021, commit ff612be): every other sign-off check and every project check passed on it, and ``make signoff`` with the kit's extra DRC rules takes close to five hours. These notes describe that layout and what stands between it and the release.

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

Every figure comes from run 021 unless the table names another run.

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
     - not run on run 021; on run 017's layout, no marker over the main rules and all six extra-rule decks
     - ``make signoff`` of commit 1889a59 (run 017)

Not signed off
--------------

This item stands open in ``signoff/pending``:

- DRC on the run 021 layout, main and extra rules. It was not run: on run 017's layout the two slowest decks of the extra rules took 3 hours 47 minutes and 4 hours 25 minutes, and DRC 4 hours 41 minutes in all (``runs/017-hold-clock-derate.rst``). Run 021 differs from run 017 in its clock tree (three padding buffers out, three buffers stepped up), 17 buffers of the touch-up and a new route of every net.

On run 017's layout, ``make signoff`` from a clean clone of commit 1889a59 gave SIGNOFF PASS in both modes, DRC with the extra rules included; the project's clock tree check failed on it (2.773 ns, 0.640 ns), which run 019's ECO closed. On run 021, ``signoff run --record --only`` with every check but drc ran from a clean clone of commit ff612be: all 28 checks that ran passed in both modes ``func`` and ``scan_shift`` (levels, faults and record were N/A: the block is flat, no fault run is listed, and a ``--record`` run writes its figures instead of comparing them), and the verdict was SIGNOFF PARTIAL, since drc did not run. Its ``--record`` step wrote ``runs/signoff.csv``. Every project check passed on run 021. ``signoff run --release`` was not run, since no release is made.
