Release 1.0: sign-off of run 021 at commit 8a08ab6
==================================================

Commit 8a08ab6 took the drc row out of ``signoff/pending`` and named itself the candidate for release 1.0 in the README and the release notes; its flow inputs are those of commit ff612be, so its layout is run 021's (``runs/021-touchup-patches.rst``). Two clean clones of it were made, each with an empty ``build/`` link whose ``flow`` folder was linked to run 021's build cache. In both, every flow stage (synthesis to final) reported ``inputs unchanged, skipped`` on matching input hashes, so both judged run 021's layout without rebuilding it. The flow was not rebuilt from an empty cache for this sign-off: run 021's layout is built from run 015's database up to detailed routing, run 019's ECO and run 021's final stage, which together take about seven hours on this machine.

``make signoff``
----------------

``make signoff NUM_CORES=8`` ran in the first clone from 19:13 to 23:09 (3 hours 56 minutes). ``signoff run signoff/bestla_ilp.toml -j 8 --record`` gave SIGNOFF PASS in both modes ``func`` and ``scan_shift``:

::

   PASS  lvs          10 of 10 items passed, 1765 s
   PASS  drc          3 of 3 items passed, 14001 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bestla_ilp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's main rules (decks front, back and wells, 13 to 15 minutes each) and all six extra-rule decks, and none gave a marker. The two slow decks took 195 minutes (extra0) and 217 minutes (extra4), against 227 and 265 minutes on run 017's layout with other runs sharing the cores; the other four took 15 to 38 minutes. Density was not checked, and the SRAMs are black boxes to DRC, as the notes say. The figures written to ``runs/signoff.csv`` are the same as those of run 021's ``--record`` run, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 021, ``make signoff`` of 8a08ab6
   * - setup slack, slow corner
     - at least 0
     - +0.350 ns
   * - hold slack, fast corner
     - at least 0
     - +0.045 ns
   * - cycles per enhancement macroblock
     - at most 245
     - 197
   * - motion answer time
     - at most 10 cycles
     - 4
   * - standard-cell area
     - (reported)
     - 1,244,200 um2
   * - wire
     - (reported)
     - 5.06 m
   * - power (sign-off, typical corner)
     - (reported)
     - 13.771 mW

Beside it, the project's own checks passed: four-state simulation, scan shift through all eight chains (1,655, 1,655, 1,656, 1,655, 1,656, 1,655, 1,656 and 94 registers), utilization (52.63 % at the floorplan, 54.78 % placed), TopMetal2 spacing (0 spaces under 5 um), power ratios (idle 13.53 % of full load in standard cells, partial load 52.73 %), and, run last on sign-off's slow SPEF, the clock tree: ``core_clk`` 11,598 sinks at 2.134 to 2.642 ns with 0.508 ns of skew, ``axi_clk`` 94 sinks at 2.087 to 2.337 ns with 0.250 ns (limits 2.7 and 0.6 ns).

``signoff run --release``
-------------------------

``signoff run signoff/bestla_ilp.toml --release -j 4`` ran in the second clone from 19:14 to 20:05 (50 minutes), beside ``make signoff``, and gave SIGNOFF PASS:

::

   PASS  drc          3 of 3 items passed, 3003 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bestla_ilp: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run leaves out the kit's extra rules for a block of over 10,000 cells; ``make signoff`` above ran them. ``record`` compared the run's 19 figures with ``runs/signoff.csv`` and found each within its bound.

Other runs at the same commit
-----------------------------

- ``make power views`` in the second clone after the release run (22 minutes): the power table came out figure for figure as run 021's (full load 14.109 mW with 3.638 mW in the clock network, idle 1.893 mW, partial load 7.440 mW with the control off and 9.868 mW with it on, full load at the slow corner 11.911 mW, all 200,743 pins annotated), and ``make views-check`` passed with the same port slacks as ``runs/handoff-views-021.rst`` and failed on each of its three broken LEFs, as it must.
- ``.ci/run`` on a third clean clone with an empty HOME and an empty ``build/`` link passed in 32 minutes.

Not done
--------

- The flow was not rebuilt from an empty cache at this commit (see above).
- The cause of the two slow extra-rule decks (over three hours each here, against 108 minutes for all DRC on run 011's layout) was not looked for.
