Revision 3 ECO
==============

Revision 3 adds RES_PRED_COUNT at 0x01C and sets ID[15:8] to 0x03 (``doc/interface.rst``, register map and residual prediction control). It is made by ECO on the final database of release 1.0, so that the integrator keeps the pins, outline and placement of 1.0. The RTL and testbench of 1.0 stay as they are, and ``make final`` and ``make signoff`` still build and judge 1.0.

.. list-table::
   :header-rows: 1

   * - File
     - Purpose
   * - ``rtl.patch``
     - the change to ``rtl/ilp_axi_regs.sv``
   * - ``tb.patch``
     - the reference model and tests of revision 3, against ``tb/``
   * - ``design.json``
     - the design description of the patched RTL and testbench, under ``build/rev3/``
   * - ``eco.tcl``
     - the ECO on a copy of release 1.0's ``6_final.odb``

Targets
-------

``make rev3`` applies the patches to a copy under ``build/rev3/`` (``make rev3-sources``), synthesizes the patched RTL with the settings of 1.0 (``make rev3-synth``, the netlist that equivalence compares the ECO layout with), and runs ``eco.tcl`` on a copy of 1.0's final database as the flow variant ``rev3``, followed by the flow's final report and GDS. ``make rev3-signoff`` runs ``signoff/bestla_ilp_rev3.toml`` in both modes beside the project's own checks on the revision 3 layout. ``make rev3-views`` and ``make rev3-power`` write the hand-off views and the power table. ``make rev3-function`` and ``make rev3-units`` are the function checks that CI runs.

The ECO
-------

The script finds every object it uses by query: the register unit's registers by their RTL names, the clock leaves by the names of the tree builder's nets, and chain 7 by walking it from ``scan_in[7]`` through each register's SCD pin. It does the following.

#. It frees the fill in a 150 um window around the centre of the register unit's registers, and places the new cells there in free sites. Every cell of 1.0 is locked while the new cells are legalized.
#. It builds the count (16 registers, a carry chain from the register outputs, and the clear and saturation terms), the decodes of the clearing write and of reads of words 0 and 7, and nine new read data registers for bits 7 to 15. Release 1.0 held bits 7, 8 and 10 to 15 low with tie cells and drove bit 9 from the register of ID bits 24, 27 and 30, which no longer match it. Bits 0 to 6 keep their registers, and the count is ORed into the data that they load. The tie cells stay in place, each on a net of its own without loads, because a cell with no connection drops out of the netlist.
#. It clocks the count from a branch of its own, a copy of the root buffer of the register unit's ungated ``axi_clk`` tree on the same net with two buf_4 leaves, so that the count sees the same depth of clock as IRQ_STATUS. The new read data registers hang from two more branch buffers below the read data gate's driver. Reset and scan enable reach the new registers through buffers of their own. Every leaf drives at most eight registers and sits at their centroid.
#. It links the 25 new registers into chain 7 where the chain passes nearest to them (119 registers instead of 94).
#. It repairs slew, capacitance and fanout with every cell and untouched net of 1.0 held (``set_dont_touch``), legalizes the new and resized cells, frees the wires of every touched net and routes them, repairs antennas in the same way, fills the freed sites and writes the database. Only then does it extract the wires and time them, because extraction drops the detailed router's patch wires from the database in memory. If setup, hold, slew or capacitance then needs a repair, the repair is routed again and the database written again.

Estimate
--------

Written before the first full run of the ECO: 24 registers, 8 output buffers, about 115 gates and buffers for the logic, the event fanout and the clock, reset and scan-enable taps, and about 30 cells of repair and antenna diodes, 180 cells in all. The sign-off goal ``cells_added`` is twice that, 360.

The estimate missed read data bit 9, which equivalence showed needs a register of its own (``runs/022-rev3-eco.rst``), so the change has 25 registers. The goal stays as written.
