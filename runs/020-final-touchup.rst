Run 020: a touch-up on the final wires
======================================

Run 019's sign-off failed ``electrical`` on one net that the ECO's second route had taken a long way round (``runs/019-routed-clock-balance.rst``). The ECO repairs on the first route's wires, so a net that the second route lengthens is seen by nothing in the flow. Commits 5cee76c and d78355b add ``flow/touchup.tcl`` to the final stage, between the copy of the ECO's route (``6_1_fill.odb``) and the final report:

- It extracts the final wires as the ECO does (the kit's rules and via resistances, capacitance scaled by 1.12 and 0.88 for the two corners) and counts the pins over their slew or capacitance limit. With none, it wrote the database back (commit ff612be, run 021, leaves the copy alone instead).
- Otherwise it repairs slew, capacitance and fan-out with 10 % margin, legalizes only new and resized cells, frees the wires of every net that reaches them and routes those nets again, globally and in detail (``global_route -start_incremental`` and ``-end_incremental``), repairs antennas as the flow does and fills the rows again.
- The detailed router stops with DRT-1010 (``Unsupported non-orthogonal wire``) on some wires that it wrote itself and reads back in a new session: a turn whose next point carries a wire extension comes back as one diagonal segment. The step catches the error, takes the nets that it names, frees their wires, marks them for the incremental global route by taking one pin off and putting it back, and routes again, at most three times.
- It extracts the result and counts the violations again, so that the log shows what sign-off will find, and then writes the database (commit ff612be, run 021, writes it before this extraction; see Sign-off below).

The step reads ``6_1_fill.odb``, which the stage copies from the ECO's route each time, and writes it back, so running the stage again starts afresh. Run 020 ran the final stage on run 019's ECO (same cache) at ``NUM_CORES=8``.

Touch-up
--------

::

   touchup: routed, 2 pins over their slew limit, 0 over their capacitance limit
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0035] Found 12 fanout violations.
   [INFO RSZ-0038] Inserted 17 buffers in 14 nets.
   touchup: 17 cells new or resized, 29 nets to route again
   touchup: detailed routing attempt 1 stopped on 33 nets whose wires it cannot read; freeing them
   [INFO DRT-0199]   Number of violations = 20134.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   touchup: routed again, 0 pins over their slew limit, 0 over their capacitance limit

The 12 fan-out repairs are nets that the flow's repair counts over the fan-out limit of 8 and that sign-off's ``electrical`` check had passed on run 019; the repair buffers them all the same. The first detailed route stopped on 33 nets that the repair had not touched, with 34 distinct diagonal segments: 22 at the pins of the four corner SRAMs (y = 202.55 and 1,368.49 um), 8 at the pins of the rotated SRAM LBM (x = 201.36 um) and 4 at port pins on the die's edge. The second ran to 0 violations, but its first iteration had 20,134, as many as the ECO's full route (19,977): the router routed the whole design again from the global route's guides rather than the freed nets alone. Antenna repair then inserted 57 and 3 diodes in two rounds, each with a detailed route. The final route has 5.06 m of wire and 426,118 vias. The stage took 65 minutes, most of it in the three detailed routes.

.. list-table::
   :header-rows: 1

   * - Reading (touch-up's extraction)
     - Run 019
     - Run 020
   * - pins over their slew limit, slow corner
     - 2 (2.546 ns against 2.507 ns)
     - 0
   * - setup, slow corner
     - +0.330 ns
     - +0.350 ns
   * - hold, fast corner
     - +0.041 ns
     - +0.045 ns

The setup and hold figures of run 019 are the touch-up's own reading before its repair, and equal sign-off's for run 019 (``runs/019-routed-clock-balance.rst``), so this extraction reads the final wires as sign-off does.

Since the detailed router routes everything again, the touch-up is a third route of the design, not a local patch: clock arrivals and hold margins move as they did between the ECO's two routes. It found its own result clean; a design whose third route breaks a limit again would show it in the step's last count and fail sign-off, and the step does not loop on it.

Sign-off
--------

``make signoff`` ran from a clean clone of commit d78355b with ``build/flow`` linked to the run's cache and was stopped after 20 minutes, once ``routing`` had failed:

::

   FAIL  routing      5 of 9 items passed, 1162 s
           fail rules/Metal_Spacing/Metal2: 3 in .../routing/violations.txt: net39082 at 1476.915 1143.008 um, ...
           fail rules/Min_Area/Metal2: 8126 in .../routing/violations.txt: _00003_ at 431.520 323.820 um, ...
           fail rules/Min_Area/Metal3: 1319 ...
           fail rules/Min_Area/Metal4: 431 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The touch-up had extracted the final wires to count the violations and written the database after that, so the router's patch wires, which fill out short wires to the minimum area, were gone from it. Commit ff612be writes the database before the closing extraction and leaves the stage's copy alone when nothing is repaired (run 021). Every other check that had ended passed, ``electrical`` among them: lock, design, size, structure, bench, equiv, coverage, crossings, parasitics, electrical, slack, corners, placement, antenna, grid, macros, power, exceptions, constrained, clocks, gatesim, sdc and ir. On this run's sign-off parasitics, ``scripts/own/clock_tree.tcl`` read ``core_clk`` at 2.134 to 2.642 ns (skew 0.508 ns) and ``axi_clk`` at 2.087 to 2.337 ns (skew 0.250 ns), both within the limits.
