Run 014: leaves bounded in span
===============================

Commit b30d98e cuts a clock leaf in two while the half-perimeter of its sinks' box exceeds 200 um, and branches a gate net of eight sinks or fewer when it is that wide. A first clock tree stage with this change alone gave a balance window of 2.184 to 2.434 ns: the latest registers, in the stage words of ``u_write``, sat below gate drivers left at drive 8 with 0.33 ns of slew at their loads, which a second pass of the buffer sizing over the same tree steps up. The run below has both changes. It was stopped in the ECO stage, once run 015 showed the lower insertion delay.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 013
     - Run 014
   * - Buffers sized in the tree
     - 1,824
     - 3,203 (buf_1 1,160, buf_2 660, buf_4 944, buf_8 206, buf_16 233)
   * - Leaves by half-perimeter
     - 1,286 below 300 um, 197 from 300 to 1,202 um
     - 1,681 below 100 um, 999 from 100 to 200 um
   * - Balance window
     - 2.048 to 2.298 ns
     - 2.088 to 2.338 ns (214 delay cells)
   * - Worst clock pin slew, typical corner, placement estimate
     - 261 ps at a register, 50 pins over 150 ps
     - 139 ps at a clock gate, none over 150 ps
   * - Worst slack after the tree, setup and hold
     - +0.274 ns, +0.050 ns
     - +0.228 ns, +0.045 ns

The slew and span figures come from ``4_cts.odb`` with clock wires estimated on Metal4 and Metal5, as the balance step estimates them; the estimate with the kit's default clock layers is higher and was not used to judge.

Route
-----

Global route: 0 overflow, 35.41 % of the routing resource. ``scripts/own/clock_tree.tcl`` on the global-route database, with its parasitics estimated from the global route, gave ``core_clk`` from 2.187 to 2.684 ns with 0.497 ns of skew, inside the 2.7 ns limit by only 0.016 ns. The latest registers were padded branches (``u_motion.u_stage.g_slot[1].g_word[6]``, three delay chains above them), about 0.2 ns later than the balance step's estimate put them, while the latest unpadded register came at 2.43 ns. Detailed routing ended with 0 violations; the antenna repair then inserted 651 diodes. The route stage took 75 minutes, with run 015 sharing the cores.
