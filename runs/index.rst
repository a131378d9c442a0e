Runs
====

One row for each run that reached a flow stage. Slack figures are at the slow corner in the ``func`` mode, from the flow's own reports unless the record says sign-off. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - 001
     - 13fa723
     - synthesis at 2, 4 and 8 lanes
     - 
     - 
     - 
     - 
     - 
     - 776,266 (2 lanes)
     - ``001-lane-count.rst``
   * - 002
     - 7e7edbb
     - detailed placement
     - +0.53
     - 0
     - -0.65 (before the tree)
     - 
     - 
     - 779,394 (synthesis)
     - ``002-first-placement.rst``
   * - 003
     - 3d17013
     - clock tree and post-tree repair
     - +0.27
     - 0
     - +0.01
     - 
     - 
     - 
     - ``003-clock-tree.rst``
   * - 004
     - 3d17013
     - global route (stopped with GRT-0116 after repair)
     - no violation
     - 0
     - -0.494 before repair
     - 0 in the first pass
     - 
     - 
     - ``004-first-global-route.rst``
   * - 005
     - 045c9d6
     - global route, no overflow; detailed route started
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``005-global-route-after-margins.rst``
   * - 006
     - 045c9d6
     - detailed route, fill, GDS; sign-off run in part
     - -0.260 (sign-off)
     - 
     - -0.235 (sign-off, slow)
     - 0
     - 0
     - 
     - ``006-first-routed-layout.rst``
   * - 007
     - 64e7ae8
     - ECO on routed parasitics, routed again, GDS; complete sign-off
     - -0.409 (sign-off)
     - -0.994 (sign-off, 4 endpoints)
     - -0.019 (sign-off, fast)
     - 0
     - not judged (stopped)
     - 1,076,621 (placed)
     - ``007-eco-and-full-signoff.rst``
   * - 008
     - f01dd35
     - ECO with margins, routed again, GDS; complete sign-off
     - -0.332 (sign-off)
     - -0.919 (sign-off, 4 endpoints)
     - -0.021 (sign-off, fast)
     - 0
     - 0 markers
     - 1,076,621 (placed)
     - ``008-eco-margins.rst``
   * - 009
     - 49fa528
     - ECO with placement estimates under the SPEF, routed again, GDS; sign-off but DRC
     - -0.093 (sign-off)
     - -0.111 (sign-off, 2 endpoints)
     - +0.001 (sign-off, fast)
     - 0
     - not judged
     - 1,076,621 (placed)
     - ``009-eco-placement-estimates.rst``
   * - 010
     - 10f2545
     - residual prediction control and decoded selects, detailed route without ECO
     - +0.025 (routed, extracted)
     - 0
     - -0.180 (routed, extracted)
     - 0
     - 0 routing violations
     - 1,094,227 (placed)
     - ``010-residual-control-route.rst``
   * - 011
     - e7d8338
     - clock tree sized by load, ECO, GDS; complete sign-off
     - +0.515 (sign-off)
     - 0
     - -0.010 (sign-off, fast, 2 scan endpoints)
     - 0
     - 0 markers
     - 1,180,480 (sign-off)
     - ``011-clock-tree-by-load.rst``
   * - 012
     - 9bfeb46
     - wide gates from the root clock, ECO, GDS; sign-off but DRC
     - +0.341 (sign-off)
     - 0
     - +0.007 (sign-off, fast)
     - 0
     - not judged
     - 
     - ``012-gates-from-root.rst``
   * - 013
     - 6c69919
     - clock branches clustered by the project; stopped in detailed routing
     - +0.274 (after the tree)
     - 
     - +0.050 (after the tree)
     - 
     - 
     - 
     - ``013-own-clock-branches.rst``
   * - 014
     - b30d98e
     - leaves bounded in span, buffers sized twice; stopped in the ECO
     - +0.228 (after the tree)
     - 
     - +0.045 (after the tree)
     - 0
     - 0 routing violations
     - 
     - ``014-leaf-span.rst``
   * - 015
     - b18ddf1
     - balance window 0.1 ns below the latest sink, ECO, GDS; sign-off
     - +0.220 (sign-off)
     - 0
     - -0.008 (sign-off, fast, 1 scan endpoint)
     - 0
     - 0 markers, main rules (release run); extra rules not judged
     - 1,192,600 (sign-off)
     - ``015-balance-margin.rst``
   * - 016
     - scratch (not committed)
     - clock tree trials from run 015's placement (spans bounded at every level; stars at wide top nets), read with placement and global-route estimates; no route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``016-clock-estimate.rst``
   * - 017
     - a0484c6
     - run 015's route, ECO with the hold repair's clock derate, GDS; sign-off
     - +0.165 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 markers, main and extra rules (``make signoff`` of 1889a59, 4 h 41 min; SIGNOFF PASS); the first sign-off had timed out on 2 extra decks
     - 1,241,900 (sign-off)
     - ``017-hold-clock-derate.rst``
   * - 018
     - branch commit 2b5a798 (not on main)
     - balance delay cells legalized each round, from run 015's placement; route, ECO, GDS; sign-off's parasitics and slack only
     - +0.051 (sign-off)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - not run
     - 
     - ``018-legalized-balance.rst``
   * - 019
     - a20ba4e
     - run 017's route, ECO with the clock tree balanced again on the extracted wires, GDS; sign-off's parasitics and slack, then ``make signoff`` stopped at ``electrical``
     - +0.330 (sign-off)
     - 0
     - +0.041 (sign-off, fast)
     - 0
     - not judged (stopped)
     - 
     - ``019-routed-clock-balance.rst``
   * - 020
     - d78355b
     - run 019's ECO, touch-up of the final wires, GDS; ``make signoff`` stopped at ``routing`` (patch wires lost)
     - +0.350 (touch-up)
     - 0
     - +0.045 (touch-up, fast)
     - 0
     - not judged (stopped)
     - 
     - ``020-final-touchup.rst``
   * - 021
     - ff612be
     - run 019's ECO, touch-up writing before its extraction, GDS; sign-off of every check but drc; ``make signoff`` and ``signoff run --release`` of commit 8a08ab6, both SIGNOFF PASS
     - +0.350 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0
     - 0 markers, main and extra rules (``make signoff`` of 8a08ab6)
     - 1,244,200 (sign-off)
     - ``021-touchup-patches.rst``, ``release-1.0.rst``
   * - 022
     - 7ea140b
     - revision 3 ECO on run 021's final database, GDS; netlist unreadable (cells named as their nets)
     - +0.350 (ECO extraction)
     - 0
     - +0.045 (ECO extraction, fast)
     - 
     - not judged
     - 
     - ``022-rev3-eco.rst``
   * - 023
     - 83432af
     - revision 3 ECO, GDS; sign-off without DRC failed equiv and rtl (read data bit 9), clocks, routing and goals
     - +0.350 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0
     - not judged
     - 1,247,100 (sign-off)
     - ``022-rev3-eco.rst``
   * - 024
     - 4ded127
     - revision 3 ECO, GDS; the layout of release 1.1; ``make rev3-signoff`` and ``signoff run --release`` of commit a33c7bf, both SIGNOFF PASS
     - +0.350 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0
     - 0 markers, main rules and all six extra-rule decks
     - 1,247,300 (sign-off)
     - ``022-rev3-eco.rst``, ``release-1.1.rst``
   * - 025
     - c59c9d2 without the review's changes
     - compact outline, placement (LBM at the middle, density 0.66); database lost with its machine
     - +0.987 (placed)
     - 0
     - 
     - 
     - 
     - 
     - ``026-compact-placement.rst``
   * - 026
     - c59c9d2
     - compact outline, placement with LBM seven rows down; global route of the placed database
     - +0.951 (placed)
     - 0
     - 
     - 0 (global route of the placed database)
     - 
     - 1,101,758 (placed)
     - ``026-compact-placement.rst``
   * - 027
     - c59c9d2
     - release 1.0 rebuilt from empty to GDS; final DEF, netlist and database equal to the release's
     - 
     - 
     - 
     - 
     - 
     - 
     - ``027-release-1.0-rebuild.rst``
   * - 028
     - c59c9d2
     - compact variant: clock tree and global route; cut off in detailed route with its machine
     - +0.845 (after the tree)
     - 0
     - -0.229 (after the tree, one SRAM BIST pin)
     - 0
     - 
     - 
     - ``028-compact-route.rst``
   * - 029
     - 65cf1d3
     - compact variant to GDS from empty (c59c9d2 up to the ECO, the touch-up in rounds of 65cf1d3); the layout of release 2.0; ``make compact-signoff`` and ``signoff run --release`` of commit 9768533, both SIGNOFF PASS
     - +0.688 (sign-off)
     - 0
     - +0.057 (sign-off, fast corner)
     - 0
     - 0 markers, main rules and all six extra-rule decks
     - 1,250,940 (sign-off)
     - ``029-compact-final.rst``, ``release-2.0.rst``
   * - 030
     - ee3bc56
     - release 1.0 to GDS from empty, then revision 3's ECO (``make rev3``), with ``flow/slew_buffer.tcl`` among the final stage's inputs; 1.0's final DEF, netlist and database byte for byte release 1.0's
     - +0.350 (sign-off, 1.0)
     - 0
     - +0.045 (sign-off, fast corner)
     - 0
     - 0 markers, main rules
     - 
     - ``030-final-stage-inputs.rst``
   * - 031
     - ee3bc56
     - compact variant from empty to the end of the ECO (run 029's figures); final stage stopped unfinished
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``030-final-stage-inputs.rst``
   * - 032
     - 1246156
     - compact variant's final stage with ``flow/slew_buffer.tcl`` among its inputs (stages up to the ECO of run 031 skipped); three touch-up rounds as in run 029; ``signoff run --release`` SIGNOFF PASS, ``record`` 19 of 19
     - +0.688 (sign-off)
     - 0
     - +0.057 (sign-off, fast corner)
     - 0
     - 0 markers, main rules
     - 1,250,940 (sign-off)
     - ``032-compact-final-stage.rst``
   * - 033
     - 249163d
     - release 2.1: ECO of the BIST mode change on run 032's database (16 gates removed, 5 added, two registers renamed, 13 nets routed); ``make bist-signoff-run`` at f7dff82 SIGNOFF PASS (30 passed, DRC with all six extra-rule decks) after the ``frozen`` except list; own checks pass but ``power_ratio`` as listed
     - +0.688 (sign-off)
     - 0
     - +0.056 (sign-off, fast corner)
     - 0
     - 0 markers, main and extra rules
     - 1,250,870 (sign-off)
     - ``033-bist-eco.rst``
