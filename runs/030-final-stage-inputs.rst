Runs 030 and 031: every layout built again after the final stage's inputs changed
===================================================================================

The final stage of release 1.0 and of the compact variant runs ``flow/touchup.tcl``, which sources ``flow/slew_buffer.tcl`` in its second and third rounds, and release 2.0's layout took three rounds. The file was in no stage's inputs, so an edit of it alone left the final stage's hash unchanged and the stage was skipped with the old database. Commit ee3bc56 adds it to ``FINAL_INPUTS``, which the compact variant's final stage inherits and revision 3's ECO hashes through release 1.0's final stamp.

Every other project file that a stage's scripts source or read was already an input of that stage or of one before it, whose stamp the stage hashes. The check followed each ``source`` and each file that the hooks open (``grep`` of ``flow/*.tcl``, ``flow/*.mk``, ``eco/rev3/eco.tcl`` and the SDC files) and each hook that ``flow/config.mk``, ``flow/compact.mk`` and the Makefile name. Left out of every hash, as before: the tools' own files (OpenROAD-flow-scripts and its platform files such as ``setRC.tcl``, the kit, and the sign-off command's ``sdc.tcl``, which the SDC sources), and the stage's command line in the Makefile (its flow targets and variables). A change to any of these needs the stage's stamp removed by hand.

The machine was new and its build cache empty, so every stage of every variant ran from nothing with the files of commit ee3bc56: run 030 is ``make rev3 NUM_CORES=8`` (release 1.0's synthesis to its final stage, then revision 3's synthesis and ECO), and run 031 is ``make compact NUM_CORES=8``, side by side from 19:51, with CI beside them from 20:20 to 20:59.

Release 1.0 and revision 3 (run 030)
------------------------------------

Release 1.0's final stage ran with the new hash and gave the released files byte for byte. The final database matches the sha256 of run 027 and of release 1.0 as well, not the other bytes that the final stage gave after the touch-up change of commit 65cf1d3 (``runs/029-compact-final.rst``).

.. list-table::
   :header-rows: 1

   * - File
     - sha256 of run 030
     - Release 1.0 (``runs/release-1.0.rst``, run 027)
   * - ``6_final.def``
     - 79418d3d2aa797816f9163d246842546305b2f8b7d84e326d670ddda44173766
     - the same
   * - ``6_final.v``
     - 622bd55ec858dfad936f892fe882b3f6734e0dfe005382d3e30d3cce0c7dd49a
     - the same
   * - ``6_final.odb``
     - f446dfd67c955520406fa5bd65cd29930f3a8825f6d9b6db6cf30b93e6c502e6
     - the same

No sha256 of revision 3's final files was recorded before, and the cache that held run 024's layout went with the old machine, so its files were compared by the figures that ``signoff run --release`` records and compares (``record``, below). For the next comparison, run 030's revision 3 files are:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 of run 030, revision 3
   * - ``6_final.def``
     - 993ad614fad9f660ce5f640e6dffecbba1275070a38d33d0ad79508046c3bd50
   * - ``6_final.v``
     - c0ceedc82e5a8e8ae6731c234a6ac13a73bf6b07790b76c11eaa7677cae192a2
   * - ``6_final.odb``
     - ee6602080ff47e6a6b7094f69fc72cd2ad0dd3c27048b0962fe1bf59d3fa5c3a

Stage times at ``NUM_CORES=8``, on 15 cores of 2.0 GHz shared with run 031 and, for 39 minutes, CI:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 030
     - Run 027 (release 1.0, earlier machine)
   * - synthesis
     - 64 s
     - 48 s
   * - floorplan
     - 26 s
     - 16 s
   * - placement
     - 1,072 s
     - 577 s
   * - clock tree
     - 576 s
     - 254 s
   * - route
     - 4,510 s
     - 1,790 s
   * - ECO
     - 3,783 s
     - 1,749 s
   * - final
     - 3,835 s
     - 1,944 s
   * - revision 3 ECO, report and GDS
     - 1,305 s
     - 1,029 s (session 13)

Sign-off of run 030
-------------------

Both ``--release`` runs ran side by side in the project (where ``lock`` compares), with ``-j 6``, at commit 53b3454 with this record uncommitted, and with ``signoff/pending`` holding the own row ``power_ratio`` (partial load with the control at 1), which neither run counted as open.

- ``signoff run signoff/bestla_ilp.toml --release``: SIGNOFF PASS, 30 checks passed (N/A: frozen and rebuilt, none configured; levels, the block is flat; faults, none listed), ``lock`` and ``record`` 19 of 19 among them, in 1,849 s. Setup slack +0.350 ns and hold slack +0.045 ns, DRC of the main rules with no marker (a release leaves the extra rules out above 10,000 cells).
- ``signoff run signoff/bestla_ilp_rev3.toml --release``: SIGNOFF PASS, 31 checks passed, ``frozen`` 4 of 4, ``goals`` 7 of 7 (289 nets rerouted, as released) and ``record`` 19 of 19 among them, in 1,847 s. Setup slack +0.350 ns and hold slack +0.045 ns.

``make own-checks`` on release 1.0's layout (1,139 s) passed four-state, scan shift (chains of 1,655 or 1,656 registers and chain 7 of 94), scan exit, utilization and TopMetal2 spacing. ``scripts/own/power_ratio.sh`` failed, as it must, on the row that ``signoff/pending`` lists:

.. code-block:: text

   power_ratio: idle / full load, standard cells: 13.53 % (limit 15 %)
   power_ratio: partial load, residual prediction control off / full load, total: 52.73 % (limit 55 %)
   power_ratio: partial load, residual prediction control on / full load, total: 69.94 % (limit 55 %)
   FAIL: partial load with the control on at 69.94 % of full load

``make rev3-own-checks`` on revision 3's layout (1,197 s) passed the same checks, with chain 7 of 119 registers, and ``scripts/own/power_ratio.sh`` failed on the same row: idle 14.05 %, partial load 53.01 % with the control off and 70.12 % with it on, against 15 % and 55 %.

Compact variant (run 031)
-------------------------

Run 031 reached the end of the ECO stage with run 029's figures: the global route's use of Metal2 and Metal3 (63.33 % and 61.69 %), the ECO's 1,146 hold buffers and 4,785,564 um of wire after routing again. Placement took 1,576 s, the clock tree 598 s, the route 6,108 s and the ECO 4,293 s. Its final stage started at 00:04 and was stopped, because at this machine's pace (run 029 took 5,972 s with three touch-up rounds, and the other stages here took 1.4 to 2.5 times as long as on the earlier machine) it could not end in time for this work to land. The compact layout was therefore not built again, its final files were not compared, and its ``--release`` run was not made. Its stamps up to the ECO are in the build cache, which the next session may find again.

Run 032 then built the compact variant's final stage on these stamps and judged it (``runs/032-compact-final-stage.rst``).
