Integration notes
=================

This note is for the chip team that places ``bestla_ilp`` in the decoder. The ports, registers and transfer rules are in ``doc/interface.rst``, and the function and structure in ``doc/spec.rst``.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/views/``. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``bestla_ilp.gds``
   * - abstract
     - ``bestla_ilp.lef``
   * - timing, one file a corner
     - ``bestla_ilp_slow_1p08V_125C.lib``, ``bestla_ilp_typ_1p20V_25C.lib``, ``bestla_ilp_fast_1p32V_m40C.lib``
   * - netlist
     - ``bestla_ilp.v``
   * - parasitics, extracted with the flow's rules
     - ``bestla_ilp.spef``
   * - constraints
     - ``bestla_ilp.sdc`` (both modes, selected by ``SIGNOFF_MODE``)

Each timing view is written in an OpenROAD session with only its own corner loaded, because with several corners loaded the fast view takes the slow corner's clock-to-output times and hides hold misses at the top.

Clocks and resets
-----------------

Drive ``clk`` and ``axi_clk`` from one source with rising edges aligned, ``axi_clk`` at half the rate. The block's insertion delay is specified at most 2.7 ns on both clocks with skew within 0.6 ns, so that the chip's tree can balance it against the base decoder and motion compensation blocks. The latest layout (run 009) has 2.254 to 2.701 ns on ``core_clk`` and 2.416 to 2.424 ns on ``axi_clk`` at the slow corner, so ``core_clk`` is 1 ps over until the tree is balanced again. Both resets are asynchronous inputs with a minimum low time of four cycles of their own clock. Each is synchronized inside the block, so they need no timing at the top beyond a bound on their wire.

Test
----

Scan is full, with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 6 hold core-domain registers and chain 7 the register-file domain. In scan shift both clock ports carry the 25 MHz test clock, with ``scan_en`` and ``test_mode`` high. ``test_mode`` holds every SRAM disabled and hands both resets to their pins. Hold both resets low while ``test_mode`` falls. The SRAMs are tested through the BIST port by the chip's BIST controller, as ``doc/interface.rst`` (SRAM BIST) describes.

Power
-----

VDD and VSS are TopMetal1 straps over the whole block. TopMetal2 is free for the chip's grid, which joins the block's straps by vias. The static drop inside the block is held to its share of the chip's budget, because the drops of the levels add.
