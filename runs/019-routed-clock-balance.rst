Run 019: the clock tree balanced again on the routed wires
==========================================================

Runs 011 to 018 missed the clock insertion limit on the routed layout because the balance at the tree stage reads placement estimates, which put the branches below wide clock nets of three or more loads up to 0.44 ns early (``runs/016-clock-estimate.rst``), so that it padded branches that came out the latest. The ECO is the first step that sees the routed wires. Commit a20ba4e adds a balance to ``flow/eco.tcl``, after the routed layout is extracted and before any repair:

- It reads the arrival at every register and SRAM clock pin of both clocks from the extracted wires (slow corner, late derate of the constraints).
- While a sink is later than 2.55 ns, it takes out the padding cell (``clk_skew*``) nearest that sink whose removal keeps the earliest sink below it above 2.05 ns (2.55 ns less 0.5 ns of skew), one cell on any path in a round. The saving it counts is the cell's own delay with its output wire. A padding cell goes only from inside a chain, or where it is a chain of one whose driver then takes the loads back, so that the last buffer of a longer chain, which drives the branch's wire, stays.
- It then steps up, in up to three rounds, the clock buffer nearest each sink still later than 2.55 ns, the trunk excepted.

The 0.15 ns left below the limit is for routing the design again and for sign-off's extraction. Run 019 took run 017's database up to detailed routing (run 015's stage stamps and results) and ran the ECO and final stages at ``NUM_CORES=8``, with run 017's sign-off sharing the cores.

The balance in the ECO
----------------------

::

   eco: clock round 1, sinks 2.072 to 2.701 ns
   eco: clock padding clk_skew49498 (sg13g2_buf_8, 0.168 ns) out above 1872 sinks from 2.362 to 2.701 ns
   eco: clock padding clk_skew49478 (sg13g2_buf_8, 0.185 ns) out above 870 sinks from 2.252 to 2.649 ns
   eco: clock padding clk_skew49400 (sg13g2_buf_1, 0.107 ns) out above 1940 sinks from 2.224 to 2.589 ns
   eco: clock round 2, sinks 2.072 to 2.579 ns
   eco: clock step-up round 1, latest 2.579 ns, 11 sinks late
   eco: clock step-up round 2, latest 2.540 ns, 0 sinks late
   eco: 3 clock buffers stepped up

The three padding cells sat above the ``u_write`` stage words and two upsampler segment groups, each a single buffer that the tree stage had added from the estimate. The rest of the ECO ran as in run 017: 4,511 endpoints with hold violations under the repair's clock derates, 1,483 hold buffers (1,711 in run 017), 4,096 cells new or resized, then the second route with 0 violations after 307 and 12 diodes: 5.06 m of wire, 426,483 vias. The stage took 66 minutes.

Results
-------

Sign-off's ``parasitics`` and ``slack`` checks ran alone (``signoff run --only parasitics,slack --out build/signoff-019``, 5 minutes) from a clean clone of commit a20ba4e with ``build/flow`` linked to the run's cache, and ``make own-clock-tree SIGNOFF_SPEF=build/signoff-019/parasitics`` read their SPEF.

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 017
     - Run 019
   * - ``core_clk`` on sign-off's slow SPEF
     - 2.132 to 2.773 ns, skew 0.640 ns (fail)
     - 2.135 to 2.643 ns, skew 0.508 ns (pass)
   * - ``axi_clk`` on sign-off's slow SPEF
     - 2.094 to 2.340 ns, skew 0.246 ns
     - 2.089 to 2.337 ns, skew 0.249 ns
   * - sign-off setup, slow corner
     - +0.165 ns
     - +0.330 ns
   * - sign-off hold, fast corner
     - +0.050 ns
     - +0.041 ns
   * - full load, typical corner (``make power``)
     - 14.185 mW (clock 3.709 mW)
     - 14.132 mW (clock 3.662 mW)

The latest pin is still a ``u_write`` stage word (``g_slot[0].g_word[7]``), now 2.643 ns. The ECO read 2.540 ns; sign-off's reading of the final route is 0.103 ns later. Of that, about 0.04 ns is the reading itself: on run 017's first route, the ECO session read the latest pin at 2.701 ns, and a scratch session with the kit's Liberty, the ``func`` mode and the same SPEF read 2.742 ns. The flow times with the platform's copy of the standard-cell Liberty (revision 0.1.3), sign-off with the kit's (revision 0.1.4), whose pin capacitances differ; the mode and the number of corners loaded also differed between the two sessions, and the share of each was not separated. The rest is the second route. Setup gained 0.165 ns, since the stage words' earlier clock helps the paths that they launch.

``make power`` and ``make views`` (with ``make views-check``) ran on this layout from the run's worktree: full load 14.132 mW, idle 1.926 mW, partial load with the control off 7.468 mW (52.8 %), with it on 9.891 mW, full load at the slow corner 11.931 mW; the views passed their use by the integrator's check.

Sign-off of the whole layout
----------------------------

``make signoff`` started from a clean clone of commit b3aa213 (which adds only the pending row's removal) and was stopped after 10 minutes, when ``electrical`` failed:

::

   FAIL  electrical   17 of 19 items passed, 531 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _32252_/A 2.546 ns (at most 2.507), _32243_/Y 2.546 ns (at most 2.507)

The net is ``_05128_`` in the BIST read logic, from an ``sg13g2_a221oi_1`` (the kit has no stronger a221oi) at (1153.9, 846.7) um to an ``sg13g2_nand3_1`` 250 um south. The ECO repaired on the first route, where the net had 0.063 pF (sign-off's extraction of run 017: 0.058 pF); the second route took it a long way round, to 0.113 pF. No margin on the first route covers a detour of that size, so the last step of the flow has to read the final wires: run 020 adds it. Every other check that had ended by then passed (lock, design, size, structure, bench, equiv, crossings, coverage, placement, grid, antenna, parasitics, slack, corners).
