Run 033: the BIST mode change mended by ECO on release 2.0
==========================================================

Releases 1.0 to 2.0 act on a change of ``bist_en`` only outside the three blocked cycles of the change before it (``eco/bist/README.rst``, The fault). With ``bist_en`` low for one, two or three cycles between BIST sessions, the macros drop the accesses that the interface allows from four cycles after the rise, and STATUS.BIST misses the interface's figures. Release 2.1 mends the RTL by patch and the layout by ECO on release 2.0's final database.

Test before and after
---------------------

The new test ``bist_levels`` runs after ``bist`` in the bench run ``+test=bist,bist_levels``. It holds ``bist_en`` low for one to four cycles, writes LB0 in cycles ``t`` + 4 to ``t`` + 6 after each rise and reads the words back, and a monitor judges each STATUS read of 11 patterns of ``bist_en`` against the interface's figures. The bench of ``eco/bist/design.json`` was run on revision 3's RTL (a scratch configuration) and on the patched RTL, at commit 249163d:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=bist,bist_levels``
   * - revision 3 (releases 1.1 and 2.0)
     - BENCH FAIL with 21 errors: 3 lost writes with ``bist_en`` low for one cycle, 2 for two, 1 for three, none for four, and STATUS.BIST wrong in the short-level patterns
   * - release 2.1
     - BENCH PASS, 192 STATUS reads judged

With the monitor's rise figure set to 3 cycles instead of 2, the test failed on the patched RTL (6 errors), so the monitor fails on a wrong figure. ``make bist-function`` passed bench (16 runs), coverage (lines 100 %, branches 99.744 %) and mutants (28 of 30 and 18 of 20, the four survivors of ``tests/mutant_survivors.rst``). ``make bist-units`` passed ``tb_ilp_sram``, whose checks of the macro enables around each change of A_BIST_EN ran on the patched ``ilp_bist``, and the revision 3 register testbench.

ECO
---

Run 033 is ``make bist NUM_CORES=8`` at commit 249163d, on the build cache of run 032: the compact stages were skipped on matching hashes, and the script started from run 032's ``6_final.odb`` (sha256 568b261e...). The patched synthesis took 86 s and the ECO stage, with its report and GDS, 1,003 s.

.. code-block:: text

   bist: registers of the mode change centred at (979, 181) um
   bist: 462 fill cells freed in a 60 um window
   bist: 18 cells in the old next-state logic, 16 of them feed nothing else
   bist: 13 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   bist: routed, slow corner, setup 0.688 ns, hold 0.256 ns
   bist: routed, fast corner, setup 2.655 ns, hold 0.056 ns
   bist: 5 cells added, 0 resized, 16 removed, 2 renamed, 13 nets rerouted

The detailed router needed four iterations (33, 13, 15 and 0 violations), and no antenna, slew or capacitance repair was needed. The picture shows the ECO's region (945 to 1,045 um by 145 to 225 um) with the five new gates and the two renamed registers outlined, drawn by ``scripts/layout_picture.py`` from the GDS and ``scripts/eco_cells.py`` from the DEFs of runs 032 and 033.

.. image:: 033-bist-eco.png

Sign-off
--------

The first ``make bist-signoff`` at commit 249163d failed ``frozen`` on placement with 18 changes, the 16 removed gates and the two renamed registers, because ``[frozen]`` placement counts a removed cell. That sign-off run was stopped, the 18 cells were listed under ``except`` with the reason (commit f7dff82), and ``signoff run --only frozen,goals`` then passed ``frozen`` (``cells_removed`` 18 of at most 36, ``cells_added`` 7 of at most 20, ``cells_moved`` 0).

``make bist-signoff-run`` at commit f7dff82 then gave SIGNOFF PASS in both modes, 30 checks passed, DRC's main rules and all six extra-rule decks without a marker (6,458 s), in 108 minutes beside the ``--release`` runs of releases 1.0 and 1.1. Its ``--record`` step added release 2.1's rows to ``runs/signoff.csv``. The own checks of the first ``make bist-signoff`` had finished on the same layout: four-state, scan shift (chain 7 of 119), scan exit, utilization and TopMetal2 spacing passed, and ``power_ratio`` failed as listed. The clock tree check passed on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 033 (release 2.1)
     - Run 032 (release 2.0)
   * - Setup slack, slow corner, ``func``
     - +0.6877 ns
     - +0.6876 ns
   * - Hold slack, fast corner, ``func``
     - +0.0564 ns (``u_lb3.u_macro/A_BIST_DIN[7]``)
     - +0.0568 ns (the same path)
   * - Hold slack, fast corner, ``scan_shift``
     - +0.065 ns
     - +0.065 ns
   * - Clock pin slew, typical corner
     - 105.9 ps
     - 105.9 ps
   * - ``core_clk`` insertion and skew, slow corner
     - 2.106 to 2.619 ns, 0.513 ns
     - 2.106 to 2.619 ns, 0.513 ns
   * - ``axi_clk`` insertion and skew, slow corner
     - 2.052 to 2.212 ns, 0.160 ns
     - 2.055 to 2.211 ns, 0.156 ns
   * - Static drop, VDD and VSS
     - 0.126 % and 0.122 %
     - 0.13 % and 0.12 %
   * - Standard-cell area (sign-off)
     - 1,250,870 um2
     - 1,250,940 um2
   * - Synthesized cells
     - 41,842
     - 41,984 (revision 3)
   * - Full-load, idle and partial-load power, typical corner (``power_ratio``)
     - 14.167 mW, 1.975 mW, 52.93 % and 70.17 %
     - 14.168 mW, 1.975 mW, 52.94 % and 70.17 %

The patched RTL synthesizes to 142 cells fewer than revision 3's, since synthesis maps the whole design again, while the ECO changes 16 gates; equivalence compares the layout with the new synthesis register by register. The path from ``mode_pipe`` to ``bist_mode``, a register straight to a register on one clock leaf, is not among the worst hold paths. The small changes of ``axi_clk`` insertion and of the port timing come from neighbouring wires that the detailed router moved while it routed the 13 nets.

``make bist-views`` wrote the hand-off views in 341 s. The integrator check passed at both corners with release 2.0's worst port slacks (+1.396 ns of setup at ``rec_ready``, +0.194 ns of hold at ``irq``) and rejected the three broken LEFs, and the LEF is byte for byte the one that ``scripts/views.sh`` writes from release 2.0's database. ``make bist-power`` (10 minutes) gave 14.167 mW at full load and 1.975 mW at idle at the typical corner, and 11.967 mW at full load at the slow corner.

Not checked: the ECO was run once, and was not repeated from an empty cache. Its final files have these sha256 values, for the next comparison:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 of run 033
   * - ``6_final.def``
     - e3ff7dae7526c0f5dd93c5d61d920a6b5e883aec5b517471a7b29481cd3ef4a5
   * - ``6_final.v``
     - 6a91f56a5da195621a96f7cf1442452f13ddac322508f059f9edc36c18a6c5d6
   * - ``6_final.odb``
     - f509905f0a871565018f898f74857b37362381e1fea686f965615d25d79163b2
   * - ``6_final.gds``
     - 60221dbbcf9bcd5d7f92e120662369dd4f2b290184b95e6aaee4a3b1d7717dbd

A slip during the run: ``make bist-views NUM_CORES=4`` changed the thread count in every stage hash, and revision 3's synthesis and the compact floorplan ran again with four threads before the run was stopped in the compact placement. ``make compact-place NUM_CORES=8`` then ran the three stages again with eight threads, after which every later compact stage and the ECO were skipped on matching hashes. The final databases were not touched. A ``--release`` run of release 2.0 that had started beside the slip was stopped and run again afterwards.

Release runs and CI
-------------------

``signoff run signoff/bestla_ilp_bist.toml --release`` at commit 7faca2c gave SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19 against the figures that ``make bist-signoff-run`` wrote, in 26 minutes. ``signoff run --release`` gave SIGNOFF PASS for release 1.0 (30 passed, 49 minutes) and release 1.1 (31 passed, 50 minutes) at commit 249163d, beside the sign-off of release 2.1, and for release 2.0 (31 passed, ``record`` 19 of 19, 38 minutes) at commit f7dff82. CI passed on a clean clone of commit 7faca2c in 1,641 s.
