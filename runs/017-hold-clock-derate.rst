Run 017: hold repair with the clock paths derated
=================================================

Run 015 missed hold by 0.008 ns at one scan connection at the fast corner, after the ECO had repaired it to +0.100 ns: routing the design a second time moved clock arrivals by up to 0.144 ns (``runs/016-clock-estimate.rst``). Commit a0484c6 repairs hold in the ECO with the clock paths derated to 0.90 early and 1.10 late, against the constraints' 0.95 and 1.05, so that the margin grows with the clock path that launch and capture do not share; setup is repaired with the constraints' derates as before. The same commit makes ``make signoff`` run ``scripts/own/clock_tree.tcl`` after sign-off, on sign-off's SPEF of each corner.

Run 017 took run 015's database up to detailed routing (its stage stamps and results, flow inputs of commit b18ddf1 up to the route) and ran the ECO and final stages at ``NUM_CORES=8``. ``make signoff`` ran from a clean clone of commit a0484c6 with ``build/flow`` linked to the run's cache, so every flow stage was skipped on matching input hashes and every check ran anew.

Flow
----

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 015
     - Run 017
   * - routed, before the ECO (ECO's extraction)
     - setup -0.340 ns, hold -0.078 ns (fast)
     - the same database
   * - endpoints with hold violations in the repair
     - 969
     - 4,379 (with the repair's derates)
   * - hold buffers inserted
     - 79
     - 1,711
   * - cells new or resized
     - 974
     - 3,982
   * - repaired, before routing again
     - setup +0.485 ns, hold +0.100 ns (fast)
     - setup +0.518 ns, hold +0.124 ns (fast, with the constraints' derates)
   * - routed again
     - 0 violations; 5.03 m of wire, 413,914 vias
     - 0 violations after 313 and 4 diodes; 5.06 m of wire, 426,446 vias; 67 minutes with another run sharing the cores

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 015
     - Run 017
   * - setup, slow corner, ``func``
     - +0.220 ns
     - +0.165 ns
   * - hold, fast corner, ``func``
     - -0.008 ns (1 endpoint)
     - +0.050 ns
   * - hold, fast corner, ``scan_shift``
     - -0.008 ns (1 endpoint)
     - +0.082 ns

``make signoff`` ran for about 3 hours 20 minutes and gave SIGNOFF FAIL. Every check passed in both modes except ``slack``, which failed only on its pending row for run 015's hold miss (``nothing fails under the pending row bestla_ilp:slack: remove the row``), and ``drc``, below. LVS (10 items), antennas, IR (1.58 mV or 0.13 % on VDD, 1.41 mV or 0.12 % on VSS), clocks, electrical, gatesim, equivalence, crossings, bench (197 cycles per macroblock, motion answer in 4 cycles), coverage and mutants (the same four survivors) passed. Of DRC, the main rules (front, back, wells) and the extra-rule decks extra1, extra2, extra3 and extra5 gave no marker; extra0 (181 rules, NW.* among them) and extra4 (LU.c and LU.c1), in KLayout's flat mode on one thread each, did not end within sign-off's time-out:

::

   OPEN  drc          2 of 3 items passed, 11957 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The drc item was left open under its pending row. Run 015's sign-off had left the same two decks running after 160 minutes; run 011's layout passed every deck in 108 minutes in all. ``signoff/bestla_ilp.toml`` now sets ``patience = 3``. The ``--record`` step wrote the run's 17 figures to ``runs/signoff.csv`` (setup slack 0.165, hold slack 0.050 ns, power 13.822 mW, cell area 1,241,900 um2, 5.06 m of wire).

A second run, ``signoff run signoff/bestla_ilp.toml --record --only`` with every check but drc (the other N/A checks left out), ran from a clean clone of commit 3810d94, whose ``signoff/pending`` no longer holds the hold row, with ``build/flow`` linked to the run's cache. All 28 checks passed, ``slack`` among them, in 29 minutes, and it wrote the same 17 figures to ``runs/signoff.csv``; its verdict was SIGNOFF PARTIAL, since drc did not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 015
     - Run 017
   * - ``core_clk`` insertion, skew, on sign-off's slow SPEF
     - 2.119 to 2.777 ns, 0.658 ns (read in run 016)
     - 2.132 to 2.773 ns, 0.640 ns (fail, both)
   * - ``axi_clk`` insertion, skew, on sign-off's slow SPEF
     - 
     - 2.094 to 2.340 ns, 0.246 ns
   * - full load, typical corner (``power_ratio.sh``)
     - 13.970 mW
     - 14.185 mW
   * - partial load (control off) / full load
     - 52.16 %
     - 52.71 % (pass)
   * - idle / full load, standard cells
     - 13.65 %
     - 13.71 % (pass, idle 1.927 mW)

Scan shift through all eight chains (1,655, 1,655, 1,656, 1,655, 1,656, 1,655, 1,656 and 94 registers), the four-state simulation, utilization (52.63 % at floorplan, 54.78 % placed) and the TopMetal2 spacing passed. The clock tree check, which ``make signoff`` runs last on sign-off's SPEF, failed with the figures above (it was also run by hand on the same SPEF while DRC went on, with the same result).

The hold miss is closed with 0.050 ns left at the fast corner, as sign-off reads it, for 1,632 more hold buffers than run 015, 0.055 ns of setup slack and 0.215 mW of full-load power. The clock tree is run 015's, so the insertion and skew misses stand as run 016 measured them; the small differences come from the second route.

Sign-off with patience 3
------------------------

``make signoff NUM_CORES=8`` ran again on this layout from a clean clone of commit 1889a59, whose ``signoff/bestla_ilp.toml`` sets ``patience = 3`` and whose ``signoff/pending`` holds only the clock tree row (a project key), with ``build/flow`` linked to the run's cache. DRC ran to its end this time and gave no marker over the main rules and all six decks of the extra rules:

::

   PASS  drc          3 of 3 items passed, 16882 s
   SIGNOFF PASS bestla_ilp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Deck extra0 took 13,617 s (3 hours 47 minutes) and extra4 (LU.c and LU.c1) 15,882 s (4 hours 25 minutes), each in KLayout's flat mode on one thread; run 011's layout had passed every deck in 108 minutes, and why these two decks now take over twice as long was not found. The sign-off command passed in both modes; the ``--record`` step wrote the same 17 figures. The project's clock tree check, which ``make signoff`` runs last, failed as before (``core_clk`` 2.773 ns, skew 0.640 ns), and every other own check passed. This is the first SIGNOFF PASS of the design; the layout that it passed is not the project's layout any more, since run 019 changed the clock tree and run 021 is the layout of record.
