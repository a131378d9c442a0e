Run 032: the compact variant's final stage with ``flow/slew_buffer.tcl`` among its inputs
=========================================================================================

Commit ee3bc56 made ``flow/slew_buffer.tcl`` an input of the final stage, and the compact variant's final stage inherits that list (``runs/030-final-stage-inputs.rst``). Run 031 built the compact variant from an empty cache to the end of its ECO stage with run 029's figures, and its final stage was stopped unfinished. Run 032 is ``make compact NUM_CORES=8`` at commit 1246156 on the same machine and cache, from 01:51 to 04:07 with nothing else running: the sources, revision 3's synthesis and every compact stage up to the ECO were skipped on matching input hashes, and the final stage ran with the new hash.

Final touch-up
--------------

The touch-up took the same three rounds as run 029 (``runs/029-compact-final.rst``, Final touch-up), on the same pins and nets:

.. list-table::
   :header-rows: 1

   * - Round
     - Run 032
     - Run 029
   * - 1
     - ``u_lb3.u_macro/A_BIST_BM[10]`` over its limit on the ECO's wires; 13 nets repaired, 47 routed again; then 2 pins over
     - the same
   * - 2
     - ``net50820`` and ``net50827`` buffered at their driver; then 10 pins of ``net56247`` over
     - the same
   * - 3
     - ``net56247`` buffered at its driver; then no pin over a limit
     - the same

The touch-up's own timing after its last round was +0.688 ns of setup slack and +0.057 ns of hold slack, which is what sign-off reads below. Each round stopped its first detailed routing attempt on 46 nets whose wires it cannot read and routed them again after freeing them, as in run 029. The stage took 8,134 s, against 5,972 s in run 029 on the earlier machine.

Final files
-----------

No sha256 of release 2.0's final files was recorded, and the cache that held run 029's layout went with the earlier machine, so run 032's files were compared with the release by the figures that ``signoff run --release`` records and compares (``record``, below). For the next comparison, run 032's files are:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 of run 032
   * - ``6_final.def``
     - 810e660d3582465ff3f7971e27ed68ce6f4c62ca3253b72b5bacfd648f58fef8
   * - ``6_final.v``
     - 0423fc8eece0d981b8296f8b50f8f96273b88ac3502ca4fa960e007587d3a310
   * - ``6_final.odb``
     - 568b261eae302a776399b33b386a376e57e89cbd183f735140b39e57430653cd
   * - ``6_final.gds``
     - 3b1633e274d8d34a8a4aaf084870ffdd74c53db86b57b391a81b6d728630017a

Sign-off of run 032
-------------------

``signoff run signoff/bestla_ilp_compact.toml --release -j 6``, in the project (where ``lock`` compares), at commit 1246156 with this record uncommitted, beside ``make compact-own-checks``, with release 1.0's final database of run 030 for the frozen pin order and with ``signoff/pending`` holding the own row ``power_ratio``, which the run did not count as open:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 378 s
   PASS  slack        39 of 39 items passed, 431 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=2.7964e+06 core_area_um2=2.7236e+06 cell_area_um2=1.2509e+06 wire_length_um=4.7865e+06 power_mw=13.798 period_ns=8.333 setup_slack_ns=0.68762 hold_slack_ns=0.056775 timed_endpoints=51457 exceptions=6 excepted_endpoints=2286 max_delays_ns=8.333
   SIGNOFF PASS bestla_ilp_compact: 31 passed; not applicable: rebuilt, levels, faults

The run took 1,566 s. Its DRC ran the main rules only (a release leaves the kit's extra rules out above 10,000 cells) and found no marker. ``record`` judges the run's figures to within 2 % of ``runs/signoff.csv``; compared by script, each of the 17 rows that the file holds for the compact variant (the bench's four figures, synthesis cells, die, core and cell area, wire length, power, period, setup and hold slack, timed endpoints, exceptions, excepted endpoints and the largest max delay) is equal to run 032's figure to the six digits that the file writes.

``make compact-own-checks`` (1,253 s) passed four-state, scan shift (chains of 1,655 or 1,656 registers and chain 7 of 119), scan exit, utilization (65.17 % at the floorplan, 73.49 % final) and TopMetal2 spacing. ``scripts/own/power_ratio.sh`` failed on the row that ``signoff/pending`` lists, with run 029's figures:

.. code-block:: text

   power_ratio: idle / full load, standard cells: 14.06 % (limit 15 %)
   power_ratio: partial load, residual prediction control off / full load, total: 52.94 % (limit 55 %)
   power_ratio: partial load, residual prediction control on / full load, total: 70.17 % (limit 55 %)
   FAIL: partial load with the control on at 70.17 % of full load

Not run again on this layout: the full ``make compact-signoff`` with the kit's extra DRC rules (run at commit 9768533 on run 029's layout), ``make compact-views`` and ``make compact-power`` beyond the power figures of the own check above.

Releases 1.0 and 1.1 at the same commit
---------------------------------------

At commit 1d369bb, which added this record, ``signoff run --release`` of the other two releases ran again in the project with ``-j 4`` each, side by side and beside CI, on run 030's layouts:

- ``signoff/bestla_ilp.toml``: SIGNOFF PASS, 30 checks passed, ``lock``, ``goals`` and ``record`` 19 of 19 among them, setup slack +0.350 ns and hold slack +0.045 ns, in 2,557 s.
- ``signoff/bestla_ilp_rev3.toml``: SIGNOFF PASS, 31 checks passed, ``lock``, ``frozen`` 4 of 4, ``goals`` 7 of 7 and ``record`` 19 of 19 among them, in 2,569 s.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit 1d369bb in 1,850 s beside those two runs.
