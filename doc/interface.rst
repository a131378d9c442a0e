Bestla-ILP interface
====================

This document gives everything that can be seen at the ports and registers of ``bestla_ilp``, fully enough to build a bus functional model and a scoreboard from it. The arithmetic that turns base data into reconstructed samples and motion answers is given in the specification (``doc/spec.rst``, sections Residual upsampling, Combiner and Motion upsampling). ``LANES`` is a parameter of the block (2, 4 or 8, set to 2) and ``BEATS`` is 384/``LANES``, 192 at two lanes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock (SDC ``core_clk``), 8.333 ns, every core register and all five SRAMs
   * - ``axi_clk``
     - in
     - register clock (SDC ``axi_clk``), 16.666 ns, from the same source as ``clk`` with rising edges aligned
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous input
   * - ``axi_rst_n``
     - in
     - register reset, active low, asynchronous input
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan test; 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains; ``scan_out`` is 0 before scan insertion

Hold ``rst_n`` and ``axi_rst_n`` low while ``test_mode`` falls at the end of a scan test, and for at least four cycles of each clock after it, because scan leaves arbitrary values in every register, the macros' BIST enable and the reset synchronizers included. A synchronizer that holds a scan value can take its domain out of reset for a cycle as ``test_mode`` falls, and the four cycles let it fill with the pin's level again.

Each reset is synchronized in its own domain, assertion and release alike, by two flip-flops. The domain enters reset at the second or third rising edge of its clock after the pin falls, and leaves it at the second or third rising edge after the pin rises. Hold each reset low for at least four cycles of its own clock (33.3 ns for ``rst_n``, 66.7 ns for ``axi_rst_n``). The two resets are independent and may overlap in any way.

While the core domain is in reset, ``base_res_ready``, ``base_mv_ready``, ``enh_ready`` and ``mv_req_ready`` are low, ``rec_valid``, ``mv_ans_valid``, ``mv_ans_intra``, ``mv_ans_part``, ``mv_ans_entry`` and ``bist_dout`` are 0, and every FIFO, buffer and picture state is cleared. A transfer completed in the two or three cycles between the pin falling and the domain entering reset is discarded. After the core reset the block is idle: software starts a new picture, and every source begins again at the start of a picture. The register domain keeps running. It reads STATUS.CORE_RESET as 1 and STATUS.BUSY as 0, and a picture cut short by the reset raises no DONE. A START written while the core is in reset is dropped.

While the register domain is in reset, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low, and every register returns to its reset value. A picture in flight is not disturbed, because the core copied the size and PICTURE.RES_PRED at its start. Its events (DONE, FRAME_ERROR and RES_PRED_ERROR) are dropped if they come while the register domain is in reset. An event that comes in the cycle in which the register domain leaves reset may be kept or dropped.

In the first cycle after a domain leaves reset its ports are still not ready. Ready outputs rise at the next rising edge of the domain's clock at the earliest, and a source may hold its valid high from the first cycle after the pin rises.

Transfers
---------

Every stream port uses valid/ready. A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high, and the cycle that ends at that edge is called the cycle of the transfer. Times in this document count cycles of ``clk`` from that cycle, unless they name ``axi_clk``. A source must not withdraw valid or change its data before the transfer. Every ready output of the block comes straight from a register and does not depend on the valid in the same cycle. The block can drop a ready while its source holds valid, and it does so as its buffers fill. The block never withdraws ``rec_valid`` or changes ``rec_data`` or ``rec_last`` before the transfer, and it takes ``rec_ready`` as a standard valid/ready sink gives it, in the same cycle.

Base input (west)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``base_res_valid``, ``base_res_ready``
     - in, out
     - handshake of the base residual stream
   * - ``base_res_data[143:0]``
     - in
     - one 4x4 block of 9-bit signed residuals, sample at row ``i`` and column ``j`` in bits ``[9*(4*i+j)+8 : 9*(4*i+j)]``
   * - ``base_res_t8x8``
     - in
     - 1 when the block belongs to an 8x8 luma transform
   * - ``base_mv_valid``, ``base_mv_ready``
     - in, out
     - handshake of the base motion stream
   * - ``base_mv_data[63:0]``
     - in
     - one motion entry for one base luma 4x4 block

A base picture of ``WIDTH`` x ``HEIGHT`` base macroblocks is sent in raster order of base macroblocks. For each base macroblock the residual stream carries 24 blocks: the 16 luma blocks, taking the 8x8 quadrants in z-order (top left, top right, bottom left, bottom right) and the four 4x4 blocks of each quadrant in z-order, then the four Cb blocks and the four Cr blocks, each set in z-order. The block number ``k`` used below is the position in this order (0 to 23). The motion stream carries the 16 entries of the base macroblock in the order of its luma blocks.

The transform flag of a luma quadrant is the ``base_res_t8x8`` of its first block (blocks 0, 4, 8 and 12). The flag on every other block is ignored, chroma included.

A motion entry has these fields. An entry with both use flags at 0 is intra.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - list 0 horizontal vector, signed
   * - 26:14
     - list 0 vertical vector, signed
   * - 40:27
     - list 1 horizontal vector, signed
   * - 53:41
     - list 1 vertical vector, signed
   * - 57:54
     - list 0 reference index
   * - 61:58
     - list 1 reference index
   * - 62
     - list 0 in use
   * - 63
     - list 1 in use

The two base streams are independent, and the block may hold either one while it takes the other. A source must never make one stream wait for the other. Beats sent before a picture starts stay in the input FIFOs and are used by the next picture (or discarded with it, for residual blocks of a picture without residual prediction), since nothing is taken from a base FIFO for a picture before its start, and only a core reset empties them. A source may therefore send the next picture's data as soon as the block takes it. The north FIFO keeps early beats in the same way. How many beats each FIFO takes before the start is not specified, since it follows the FIFO depths.

Upper halves of base macroblocks are not buffered in memory. The block holds the residual and motion of two base macroblocks ahead of the enhancement stream, so during an even enhancement row the base source must deliver one base macroblock (24 blocks and 16 entries) within each time of two enhancement macroblocks, 2 x (``BEATS`` + 32) cycles (448 at two lanes). During odd rows the block takes base data only as line-buffer slots free up, and the base ports stall for most of the row. In a picture without residual prediction the residual port does not stall for slots (Residual prediction control).

Enhancement input (north)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``enh_valid``, ``enh_ready``
     - in, out
     - handshake
   * - ``enh_res[LANES*10-1:0]``
     - in
     - ``LANES`` enhancement residuals, 10-bit signed, lane ``l`` in bits ``[10*l+9 : 10*l]``
   * - ``enh_pred[LANES*8-1:0]``
     - in
     - ``LANES`` predicted samples, 8-bit unsigned, lane ``l`` in bits ``[8*l+7 : 8*l]``
   * - ``enh_res_pred``
     - in
     - residual prediction flag of the macroblock, read on its first beat
   * - ``enh_last``
     - in
     - 1 on the last beat of each macroblock

The enhancement picture has 2 x ``WIDTH`` by 2 x ``HEIGHT`` macroblocks, sent in raster order, ``BEATS`` beats each. Inside a macroblock the beats carry the 16x16 luma samples in raster order, then the 8x8 Cb samples, then the 8x8 Cr samples, ``LANES`` samples a beat, and lane ``l`` carries the sample ``l`` columns right of the beat's first sample. At two lanes that is 128 luma beats, then 32 Cb and 32 Cr beats. ``enh_res_pred`` is read on the first beat of each macroblock and ignored on the others. The block counts beats itself. An ``enh_last`` that disagrees with that count on any beat sets IRQ_STATUS.FRAME_ERROR when that beat is taken from the north FIFO, as RES_PRED_ERROR is, and changes nothing else. The north stream runs independently of the motion requests.

Reconstructed output (east)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - handshake
   * - ``rec_data[LANES*8-1:0]``
     - out
     - ``LANES`` reconstructed samples, lane ``l`` in bits ``[8*l+7 : 8*l]``
   * - ``rec_last``
     - out
     - 1 on the last beat of each macroblock

Each north beat gives exactly one reconstructed beat, in the same order and lane layout. Its samples are computed by the combiner of the specification from the north beat and the upsampled base residual. ``rec_ready`` may be held low for any time, and the block then stops taking north beats once its buffers fill.

With ``rec_ready`` held high, a north source that never waits, and base data delivered at the rate above, the block completes one enhancement macroblock every ``BEATS`` + 32 cycles or less.

Motion requests and answers (east)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mv_req_valid``, ``mv_req_ready``
     - in, out
     - handshake of a motion request; the request has no payload
   * - ``mv_ans_valid``
     - out
     - 1 for one cycle with each answer
   * - ``mv_ans_intra``
     - out
     - 1 when all four answered entries are intra
   * - ``mv_ans_part[1:0]``
     - out
     - partition: 0 16x16, 1 16x8, 2 8x16, 3 8x8
   * - ``mv_ans_entry[255:0]``
     - out
     - four answered entries, the top left 8x8 block's in bits 63:0, then top right, bottom left and bottom right

There is one request for each enhancement macroblock, in raster order. ``mv_req_ready`` stays low before a picture starts, after its last request and in reset. A request accepted in cycle ``t`` is answered in cycle ``t`` + 4, always, and answers have no back-pressure. The answer outputs other than ``mv_ans_valid`` keep their last value between answers.

``mv_req_ready`` is high only while the requested macroblock's four entries are already in the block's prefetch buffer, which holds two macroblocks. Back-to-back requests are accepted in consecutive cycles whenever the buffer holds both macroblocks. A request is seen inside the block only in the cycle after it is accepted, so while the buffer holds a single macroblock ``mv_req_ready`` is high at most every other cycle. Motion runs independently of the north stream. Requests never wait for the north stream. They may run ahead of it by as many macroblocks as the base motion stream has delivered, and lag behind it by any number. The block then stops taking base motion until the requests catch up.

Register interface (south)
--------------------------

The AXI4-Lite slave has 32-bit data and a 12-bit byte address, and runs on ``axi_clk``. It has no protection or cache signals.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``s_axi_awvalid`` (in), ``s_axi_awready`` (out), ``s_axi_awaddr[11:0]`` (in)
   * - write data
     - ``s_axi_wvalid`` (in), ``s_axi_wready`` (out), ``s_axi_wdata[31:0]`` (in), ``s_axi_wstrb[3:0]`` (in)
   * - write response
     - ``s_axi_bvalid`` (out), ``s_axi_bready`` (in), ``s_axi_bresp[1:0]`` (out)
   * - read address
     - ``s_axi_arvalid`` (in), ``s_axi_arready`` (out), ``s_axi_araddr[11:0]`` (in)
   * - read data
     - ``s_axi_rvalid`` (out), ``s_axi_rready`` (in), ``s_axi_rdata[31:0]`` (out), ``s_axi_rresp[1:0]`` (out)
   * - interrupt
     - ``irq`` (out)

``irq`` is high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is set.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x494C, [15:8] revision: 0x02 in release 1.0, 0x03 from revision 3 (release 1.1); [7:0] ``LANES``
   * - 0x004
     - CTRL
     - WO, reads 0
     - [0] START: writing 1 starts a picture
   * - 0x008
     - SIZE
     - RW, reset 0
     - [6:0] WIDTH, base macroblocks per row (1 to 64); [23:16] HEIGHT, base macroblock rows (1 to 255)
   * - 0x00C
     - STATUS
     - RO
     - [0] BUSY, a picture runs; [1] BIST, the memories are in BIST mode; [2] CORE_RESET, the core domain is in reset
   * - 0x010
     - IRQ_STATUS
     - R/W1C, reset 0
     - [0] DONE; [1] FRAME_ERROR; [2] SIZE_ERROR; [3] RES_PRED_ERROR
   * - 0x014
     - IRQ_ENABLE
     - RW, reset 0
     - [3:0] as IRQ_STATUS
   * - 0x018
     - PICTURE
     - RW, reset 0x1
     - [0] RES_PRED: 1 lets the macroblocks of the next picture use residual prediction, 0 states that none of them does
   * - 0x01C
     - RES_PRED_COUNT (revision 3 on; unmapped in revision 2)
     - RO, reset 0
     - [15:0] COUNT: macroblocks that have raised RES_PRED_ERROR since the count was last cleared, saturating at 0xFFFF

Unmapped addresses and unused register bits read 0, and writes to them are ignored. Every response is OKAY. The write address and write data may arrive in either order or together. The block takes one write and one read at a time. AWREADY and WREADY stay low from their handshakes until the write's response is taken, and ARREADY until the read data are taken, so you may present the next request at any time. A write is performed in the cycle after the later of its two handshakes, and BVALID rises in the cycle after that. A read is performed in the cycle after its handshake, and RVALID rises in the cycle after that. STATUS shows the core's state in the second core cycle of the ``axi_clk`` cycle in which the read is performed. If a read and a write are performed in the same cycle, the read returns the value from before the write. BVALID and RVALID stay high until the cycle in which BREADY and RREADY are high. Every input except BREADY and RREADY is registered before it is used, so the block cannot see a handshake until the cycle after it. Each of AWREADY, WREADY and ARREADY is therefore high for one cycle at a time, and while the slave is idle it is high every other cycle. Address bits 1:0 are ignored, and byte strobes apply to every register, the START and clear bits included.

A START write with WIDTH 0, WIDTH above 64 or HEIGHT 0 starts nothing and sets SIZE_ERROR. SIZE_ERROR is set with the write, so a read performed in any later cycle sees it. A legal START starts a picture if the core is idle, out of reset and not in BIST mode, and is dropped otherwise, with no IRQ_STATUS bit set. A read performed at least one ``axi_clk`` cycle after the START write is performed sees BUSY at 1. The core copies WIDTH, HEIGHT and PICTURE.RES_PRED at the start, so a later write to SIZE or PICTURE affects only the next picture, whenever it comes. The picture ends when its last reconstructed beat has been taken, its last motion answer given and its last base residual block taken. DONE is then set and BUSY falls, within 8 core cycles. If a write to IRQ_STATUS clears a bit in the cycle in which its event arrives, the bit stays set.

Residual prediction control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The driver clears PICTURE.RES_PRED before the START of a picture in which no slice can use residual prediction (in every enhancement slice header of the picture, the adaptive and the default residual prediction flags are 0). The block then needs no base residual for that picture and keeps its residual path switched off, which saves most of its power at that load. Leave RES_PRED at 1 for every other picture.

A picture started with RES_PRED at 0 behaves as follows.

- The blocks of the picture are exactly the first 24 x ``WIDTH`` x ``HEIGHT`` base residual blocks transferred after the last block of the previous picture (or after a core reset), those sent before the START included. The block takes them at the normal handshake and in order, and discards them, so the base source needs no change. No other block is discarded. Blocks that the source sends after the picture's last one belong to the next picture and are kept in the input FIFO, as for any picture.
- Discarded blocks take no room in the input FIFO. Within 8 core cycles of the picture's start ``base_res_ready`` is high, and it stays high until the picture's last block has been transferred. It then follows the room in the FIFO, as for any picture.
- The residual port does not stall for line-buffer slots, in odd rows either, and the north stream does not wait for base data. Every macroblock is reconstructed as with ``enh_res_pred`` at 0.
- A macroblock whose first beat (as the block counts beats) has ``enh_res_pred`` at 1 is reconstructed as with ``enh_res_pred`` at 0, and it sets IRQ_STATUS.RES_PRED_ERROR. The bit is set when that beat is taken from the north FIFO, so always before the DONE of its picture. Nothing else changes.
- The picture ends only when its last base residual block has been taken and discarded, in addition to the conditions of every picture. If the base source sends fewer blocks, the picture does not end: BUSY stays 1, a START is dropped and BIST mode is not entered until the last block arrives or the core is reset. A core reset ends the picture without DONE.
- The motion path is not affected.

RES_PRED_COUNT (revision 3 on) counts the RES_PRED_ERROR events, one for each macroblock that raises the bit. It lets the driver tell one stray macroblock from a picture whose slice flags were wrong. The rules are these.

- The count goes up by one at each event that sets IRQ_STATUS.RES_PRED_ERROR or finds it set, whether or not the bit was already set and whether or not IRQ_ENABLE.RES_PRED_ERROR is set, and it stays at 0xFFFF once there. 16 bits hold every macroblock of the largest picture (4 x 64 x 255 = 65,280), so a picture counts in full if the count was cleared before it. Pictures add up until the count is cleared.
- An event belongs to the ``axi_clk`` cycle that ends at the one rising edge of ``axi_clk`` at which its pulse is high.
- A write to IRQ_STATUS with bit 3 at 1 and ``s_axi_wstrb[0]`` at 1 clears the count together with the bit. An event in the cycle in which that write is performed leaves the count at 1, as it leaves the bit set. A write to RES_PRED_COUNT is ignored.
- A read performed in the cycle of an event returns IRQ_STATUS and RES_PRED_COUNT from before it, as a read performed in the cycle of a write does.
- A register-domain reset clears the count, and an event that comes while the register domain is in reset is not counted, as the bit is not set. An event at the first rising edge of ``axi_clk`` after the domain leaves reset may be kept or dropped, and every later event is counted.
- A core reset leaves the count as it is. An event raised in the core cycle before the core domain enters reset may be dropped, since the reset cuts its pulse short, and the bit and the count then stay as they were.
- The count and the bit change at the same ``axi_clk`` edges and are cleared by the same writes and resets, so IRQ_STATUS.RES_PRED_ERROR is 1 exactly while the count is above 0. Each event is a pulse of two core cycles, which one ``axi_clk`` edge samples once, and the first beats of two macroblocks are at least ``BEATS`` core cycles apart, so outside the resets above no event is lost or counted twice.

A picture started with RES_PRED at 1 behaves as the rest of this document describes, and RES_PRED_ERROR is never set by it. A write to PICTURE while a picture runs affects only the next picture. A write during a core reset is kept, since the register domain keeps running, and the core's own copy returns to 1 with its reset. A register-domain reset returns RES_PRED to 1, so the driver must write it again before the next picture without residual prediction. The control has no effect on BIST or scan.

SRAM BIST (south)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bist_en``
     - in
     - requests BIST mode
   * - ``bist_men[4:0]``
     - in
     - memory enable of each macro: 0 to 3 the residual line buffers LB0 to LB3, 4 the motion line buffer LBM
   * - ``bist_addr[8:0]``, ``bist_din[63:0]``, ``bist_bm[63:0]``
     - in
     - address, write data and bit write mask (1 writes the bit)
   * - ``bist_wen``, ``bist_ren``
     - in
     - write and read enables
   * - ``bist_dout[63:0]``
     - out
     - read data

The BIST port runs on ``clk``, and every pin is registered at the boundary. The block enters BIST mode only while no picture runs, and a picture cannot start while ``bist_en`` is high. ``bist_en`` raised during a picture takes effect when the picture ends, if it is still high then. A ``bist_en`` that falls first withdraws the request. STATUS.BIST shows the mode. While no picture runs, STATUS.BIST is 1 in cycle ``c`` exactly when ``bist_en`` was high in at least one of cycles ``c`` - 5 to ``c`` - 2, so a rise of ``bist_en`` in cycle ``t`` makes it 1 from cycle ``t`` + 2 and a fall in cycle ``t`` makes it 0 from cycle ``t`` + 5, whatever ``bist_en`` did before. A rise during a picture makes it 1 from the cycle after BUSY falls. A core reset ends BIST mode. If ``bist_en`` is high as the core leaves reset, the block enters BIST mode again. Allow at least four cycles after ``bist_en`` rises (after STATUS.BIST reads 1, if it rose during a picture or as the core left reset) before the first access, and after the last access before it falls, because the macros take no access in the cycles around a change of their BIST enable. An access presented in cycle ``t`` reaches the macros whose ``bist_men`` bit is set. The data of a read appear on ``bist_dout`` in cycle ``t`` + 4 and hold until the next BIST read, taken from the lowest-numbered macro whose ``bist_men`` bit was set. A read with no ``bist_men`` bit set leaves ``bist_dout`` as it was. Never raise ``bist_wen`` and ``bist_ren`` together. Functional reads do not change ``bist_dout``. Outside BIST mode the other ``bist_*`` pins are ignored.
