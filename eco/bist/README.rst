Release 2.1 ECO
===============

Release 2.1 mends the BIST mode change of release 2.0. It is made by ECO on release 2.0's final database, so that the integrator keeps the pins, outline and placement of 2.0. The RTL and testbench of release 1.0 stay as they are, and revision 3's patches are applied first.

.. list-table::
   :header-rows: 1

   * - File
     - Purpose
   * - ``rtl.patch``
     - the change to ``rtl/ilp_bist.sv``, against revision 3's RTL
   * - ``tb.patch``
     - the test of short ``bist_en`` levels and the STATUS.BIST monitor, against revision 3's testbench
   * - ``design.json``
     - the design description of the patched RTL and testbench, under ``build/bist/``
   * - ``eco.tcl``
     - the ECO on a copy of release 2.0's ``6_final.odb``

The fault
---------

Release 2.0 acted on a change of ``bist_request`` only in a cycle outside the three blocked cycles of the change before it. A change of ``bist_en`` that came during another change's blocked cycles waited, and was lost if ``bist_en`` changed back meanwhile. With ``bist_en`` low for one to three cycles between sessions, the blocked cycles of the re-entry fell on accesses that the interface allows from four cycles after the rise, and the macros dropped them. STATUS.BIST then missed the interface's figures as well.

The mended logic follows the wanted mode through two registers to ``bist_mode``, whatever ``bist_en`` did before, and raises ``access_block`` in every cycle unless the wanted mode held one value in the four cycles before it. STATUS.BIST in cycle *c* is then 1 exactly when ``bist_en`` was high in one of cycles *c* - 5 to *c* - 2, and every access presented while ``bist_en`` has been high for four cycles reaches the macros. The macros still see no access in the cycle before, the cycle of and the cycle after each change of A_BIST_EN. The registers stay five: ``guard[1:0]`` become ``mode_pipe`` and ``mode_changed``.

Targets
-------

``make bist`` applies the patches to a copy under ``build/bist/`` (``make bist-sources``), synthesizes the patched RTL with the settings of revision 3's synthesis (``make bist-synth``, the netlist that equivalence compares the ECO layout with), and runs ``eco.tcl`` on a copy of release 2.0's final database as the flow variant ``bist``, followed by the flow's final report and GDS. ``make bist-signoff`` runs ``signoff/bestla_ilp_bist.toml`` in both modes beside the project's own checks on the new layout. ``make bist-views``, ``make bist-power`` and ``make bist-paths`` write the hand-off views, the power table and the path report. ``make bist-function`` and ``make bist-units`` are the function checks that CI runs.

The ECO
-------

The script finds the five registers of the mode change by their RTL names and does the following.

#. It collects the next-state logic in the fan-in of their D pins and removes every cell of it that feeds nothing else (16 cells on release 2.0). Two inverters that also feed other logic stay.
#. It renames ``u_bist.guard[0]`` and ``u_bist.guard[1]`` to the names that synthesis gives ``mode_pipe`` and ``mode_changed``, because equivalence pairs registers by name. They keep their place, clock, reset and scan links, so no chain changes.
#. It builds the new logic from five gates (``nor2b``, two ``xor2``, ``or3`` and ``or2``) in free sites beside the registers, with every cell of 2.0 locked while they are legalized.
#. It routes every net that gained or lost a pin, repairs antennas, fills the freed sites and writes the database, then times the change on extracted wires and repairs it on the new cells and touched nets alone.

The script keeps its own copy of the extraction, placement and routing procedures of ``eco/rev3/eco.tcl``, because that file is an input of release 1.1's ECO stage and a change to it would build release 1.1 again.

Estimate
--------

Written before the first full run of the ECO: 16 gates and the two renamed registers removed, and 5 gates, the two renamed registers and about 3 cells of repair added, so 18 removed and 10 added. The sign-off goals ``cells_removed`` and ``cells_added`` are twice that, 36 and 20.
