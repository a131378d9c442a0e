// Bestla-ILP inter-layer block

module bestla_ilp #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  // base input
  input  logic                base_res_valid,
  output logic                base_res_ready,
  input  logic [143:0]        base_res_data,
  input  logic                base_res_t8x8,
  input  logic                base_mv_valid,
  output logic                base_mv_ready,
  input  logic [63:0]         base_mv_data,

  // enhancement input
  input  logic                enh_valid,
  output logic                enh_ready,
  input  logic [LANES*10-1:0] enh_res,
  input  logic [LANES*8-1:0]  enh_pred,
  input  logic                enh_res_pred,
  input  logic                enh_last,

  // reconstructed output
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [LANES*8-1:0]  rec_data,
  output logic                rec_last,

  // motion requests and answers
  input  logic                mv_req_valid,
  output logic                mv_req_ready,
  output logic                mv_ans_valid,
  output logic                mv_ans_intra,
  output logic [1:0]          mv_ans_part,
  output logic [255:0]        mv_ans_entry,

  // register interface
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                irq,

  // SRAM BIST
  input  logic                bist_en,
  input  logic [4:0]          bist_men,
  input  logic [8:0]          bist_addr,
  input  logic [63:0]         bist_din,
  input  logic [63:0]         bist_bm,
  input  logic                bist_wen,
  input  logic                bist_ren,
  output logic [63:0]         bist_dout
);

  logic                core_rst_n;
  logic                regs_rst_n;

  // register domain to core
  logic [6:0]          cfg_width;
  logic [7:0]          cfg_height;
  logic                start;

  // picture control
  logic                busy;
  logic                pic_start;
  logic [6:0]          width;
  logic [7:0]          height;
  logic                done_event;
  logic                frame_error_event;
  logic                mv_done;
  logic                upsampler_idle;
  logic                combiner_idle;
  logic                frame_error;
  logic                stage_set;
  logic                stage_set_slot;
  logic                lb_set;
  logic [5:0]          lb_set_slot;
  logic [1:0]          stage_full;
  logic [63:0]         lb_full;
  logic                mb_ready;
  logic                odd_row;
  logic                stage_slot;
  logic [6:0]          column;
  logic                mb_passed;

  // residual path
  logic [12*145-1:0]   stage_data;
  logic                lb_rd_req;
  logic                lb_rd_req_next;
  logic [8:0]          lb_rd_addr;
  logic [3:0]          lb_req;
  logic                lb_req_next;
  logic                lb_we;
  logic [8:0]          lb_addr;
  logic [255:0]        lb_din;
  logic [255:0]        lb_bm;
  logic                lb_start;
  logic [3:0]          lb_word_next;
  logic [255:0]        lb_word;
  logic                run;
  logic                run_next;
  logic                advance_en;
  logic                beat_valid;
  logic                beat_last;
  logic                beat_keep;
  logic [LANES*9-1:0]  beat_up;
  logic [LANES*10-1:0] beat_res;
  logic [LANES*8-1:0]  beat_pred;

  // motion line buffer
  logic                lbm_req;
  logic                lbm_req_next;
  logic                lbm_we;
  logic [8:0]          lbm_addr;
  logic [63:0]         lbm_din;
  logic [63:0]         lbm_bm;
  logic [63:0]         lbm_rdata;
  logic                lbm_rvalid;

  // BIST
  logic                bist_request;
  logic                bist_active;
  logic                bist_mode;
  logic                access_block;
  logic [4:0]          macro_bist_men;
  logic                macro_bist_wen;
  logic                macro_bist_ren;
  logic [8:0]          macro_bist_addr;
  logic [63:0]         macro_bist_din;
  logic [63:0]         macro_bist_bm;
  logic [5*64-1:0]     capture;
  logic                cfg_res_pred;
  logic                res_pred_error_event;
  logic                residual_on;
  logic                discard_on;
  logic                base_done;
  logic                res_pred_error;
  logic                lb_set_next;
  logic                mb_passed_next;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Synchronize each reset in its own domain
  ilp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  ilp_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_pin (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (regs_rst_n)
  );

  // Registers on axi_clk
  // The core reads the size and start registers directly, and the AXI side
  // reads the core's status and event registers directly. Both clocks are
  // edge aligned and timed together, so no synchronizer is needed.
  ilp_axi_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (axi_clk),
    .rst_n             (regs_rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_res_pred      (cfg_res_pred),
    .start             (start),
    .core_busy         (busy),
    .core_bist         (bist_active),
    .core_reset        (~core_rst_n),
    .done_event        (done_event),
    .frame_error_event (frame_error_event),
    .res_pred_error_event (res_pred_error_event)
  );

  // Sequence the pictures
  ilp_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_res_pred      (cfg_res_pred),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .busy              (busy),
    .pic_start         (pic_start),
    .residual_on       (residual_on),
    .discard_on        (discard_on),
    .width             (width),
    .height            (height),
    .done_event        (done_event),
    .frame_error_event (frame_error_event),
    .res_pred_error_event (res_pred_error_event),
    .mv_done           (mv_done),
    .upsampler_idle    (upsampler_idle),
    .combiner_idle     (combiner_idle),
    .frame_error       (frame_error),
    .res_pred_error    (res_pred_error),
    .base_done         (base_done),
    .stage_set         (stage_set),
    .stage_set_slot    (stage_set_slot),
    .lb_set            (lb_set),
    .lb_set_next       (lb_set_next),
    .lb_set_slot       (lb_set_slot),
    .stage_full        (stage_full),
    .lb_full           (lb_full),
    .mb_ready          (mb_ready),
    .odd_row           (odd_row),
    .stage_slot        (stage_slot),
    .column            (column),
    .mb_passed         (mb_passed),
    .mb_passed_next    (mb_passed_next)
  );

  // Write base residuals to the stage and the residual line buffer
  ilp_lb_write u_write (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .base_res_valid (base_res_valid),
    .base_res_data  (base_res_data),
    .base_res_t8x8  (base_res_t8x8),
    .base_res_ready (base_res_ready),
    .pic_start      (pic_start),
    .residual_on    (residual_on),
    .discard_on     (discard_on),
    .width          (width),
    .height         (height),
    .base_done      (base_done),
    .stage_full     (stage_full),
    .lb_full        (lb_full),
    .stage_set      (stage_set),
    .stage_set_slot (stage_set_slot),
    .lb_set         (lb_set),
    .lb_set_next    (lb_set_next),
    .lb_set_slot    (lb_set_slot),
    .stage_rd_slot  (stage_slot),
    .stage_rd_data  (stage_data),
    .lb_rd_req      (lb_rd_req),
    .lb_rd_req_next (lb_rd_req_next),
    .lb_rd_addr     (lb_rd_addr),
    .lb_req         (lb_req),
    .lb_req_next    (lb_req_next),
    .lb_we          (lb_we),
    .lb_addr        (lb_addr),
    .lb_din         (lb_din),
    .lb_bm          (lb_bm)
  );

  // Read odd-row sets back
  ilp_lb_read u_read (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .busy        (residual_on),
    .start       (lb_start),
    .column      (column),
    .rd_req      (lb_rd_req),
    .rd_req_next (lb_rd_req_next),
    .rd_addr     (lb_rd_addr),
    .capture     (capture[255:0]),
    .word_next   (lb_word_next),
    .word_data   (lb_word)
  );

  // Upsample the base residual
  ilp_res_upsampler #(
    .LANES (LANES)
  ) u_upsampler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enh_valid    (enh_valid),
    .enh_ready    (enh_ready),
    .enh_res      (enh_res),
    .enh_pred     (enh_pred),
    .enh_res_pred (enh_res_pred),
    .enh_last     (enh_last),
    .busy         (busy),
    .pic_start    (pic_start),
    .residual_on  (residual_on),
    .mb_ready     (mb_ready),
    .odd_row      (odd_row),
    .odd_column   (column[0]),
    .mb_passed    (mb_passed),
    .mb_passed_next (mb_passed_next),
    .frame_error  (frame_error),
    .res_pred_error (res_pred_error),
    .idle         (upsampler_idle),
    .stage_data   (stage_data),
    .lb_start     (lb_start),
    .lb_word_next (lb_word_next),
    .lb_word      (lb_word),
    .run          (run),
    .run_next     (run_next),
    .advance_en   (advance_en),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_keep    (beat_keep),
    .beat_up      (beat_up),
    .beat_res     (beat_res),
    .beat_pred    (beat_pred)
  );

  // Combine and send the reconstructed beats
  ilp_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .busy       (busy),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_keep  (beat_keep),
    .beat_up    (beat_up),
    .beat_res   (beat_res),
    .beat_pred  (beat_pred),
    .advance_en (advance_en),
    .run        (run),
    .run_next   (run_next),
    .idle       (combiner_idle),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last)
  );

  // Answer the motion requests
  ilp_motion u_motion (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .base_mv_valid (base_mv_valid),
    .base_mv_data  (base_mv_data),
    .base_mv_ready (base_mv_ready),
    .mv_req_valid  (mv_req_valid),
    .mv_req_ready  (mv_req_ready),
    .mv_ans_valid  (mv_ans_valid),
    .mv_ans_intra  (mv_ans_intra),
    .mv_ans_part   (mv_ans_part),
    .mv_ans_entry  (mv_ans_entry),
    .pic_start     (pic_start),
    .cfg_width     (width),
    .cfg_height    (height),
    .mv_done       (mv_done),
    .lbm_req       (lbm_req),
    .lbm_req_next  (lbm_req_next),
    .lbm_we        (lbm_we),
    .lbm_addr      (lbm_addr),
    .lbm_din       (lbm_din),
    .lbm_bm        (lbm_bm),
    .lbm_rdata     (lbm_rdata),
    .lbm_rvalid    (lbm_rvalid)
  );

  // Register the BIST port
  ilp_bist u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_en_pin    (bist_en),
    .bist_men_pin   (bist_men),
    .bist_addr_pin  (bist_addr),
    .bist_din_pin   (bist_din),
    .bist_bm_pin    (bist_bm),
    .bist_wen_pin   (bist_wen),
    .bist_ren_pin   (bist_ren),
    .bist_dout_pin  (bist_dout),
    .picture_busy   (busy),
    .bist_request   (bist_request),
    .bist_active    (bist_active),
    .bist_mode      (bist_mode),
    .access_block   (access_block),
    .bist_men       (macro_bist_men),
    .bist_wen       (macro_bist_wen),
    .bist_ren       (macro_bist_ren),
    .bist_addr      (macro_bist_addr),
    .bist_din       (macro_bist_din),
    .bist_bm        (macro_bist_bm),
    .capture        (capture)
  );

  // Residual line buffer LB0 to LB3
  // Macro m holds bits 64m to 64m+63 of each 256-bit word.
  ilp_sram_512x64 u_lb0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .req          (lb_req[0]),
    .req_next     (lb_req_next),
    .we           (lb_we),
    .addr         (lb_addr),
    .din          (lb_din[0 +: 64]),
    .bm           (lb_bm[0 +: 64]),
    .rdata        (capture[0 +: 64]),
    .rvalid       (),
    .bist_mode    (bist_mode),
    .bist_men     (macro_bist_men[0]),
    .bist_wen     (macro_bist_wen),
    .bist_ren     (macro_bist_ren),
    .bist_addr    (macro_bist_addr),
    .bist_din     (macro_bist_din),
    .bist_bm      (macro_bist_bm),
    .access_block (access_block)
  );

  ilp_sram_512x64 u_lb1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .req          (lb_req[1]),
    .req_next     (lb_req_next),
    .we           (lb_we),
    .addr         (lb_addr),
    .din          (lb_din[64 +: 64]),
    .bm           (lb_bm[64 +: 64]),
    .rdata        (capture[64 +: 64]),
    .rvalid       (),
    .bist_mode    (bist_mode),
    .bist_men     (macro_bist_men[1]),
    .bist_wen     (macro_bist_wen),
    .bist_ren     (macro_bist_ren),
    .bist_addr    (macro_bist_addr),
    .bist_din     (macro_bist_din),
    .bist_bm      (macro_bist_bm),
    .access_block (access_block)
  );

  ilp_sram_512x64 u_lb2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .req          (lb_req[2]),
    .req_next     (lb_req_next),
    .we           (lb_we),
    .addr         (lb_addr),
    .din          (lb_din[128 +: 64]),
    .bm           (lb_bm[128 +: 64]),
    .rdata        (capture[128 +: 64]),
    .rvalid       (),
    .bist_mode    (bist_mode),
    .bist_men     (macro_bist_men[2]),
    .bist_wen     (macro_bist_wen),
    .bist_ren     (macro_bist_ren),
    .bist_addr    (macro_bist_addr),
    .bist_din     (macro_bist_din),
    .bist_bm      (macro_bist_bm),
    .access_block (access_block)
  );

  ilp_sram_512x64 u_lb3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .req          (lb_req[3]),
    .req_next     (lb_req_next),
    .we           (lb_we),
    .addr         (lb_addr),
    .din          (lb_din[192 +: 64]),
    .bm           (lb_bm[192 +: 64]),
    .rdata        (capture[192 +: 64]),
    .rvalid       (),
    .bist_mode    (bist_mode),
    .bist_men     (macro_bist_men[3]),
    .bist_wen     (macro_bist_wen),
    .bist_ren     (macro_bist_ren),
    .bist_addr    (macro_bist_addr),
    .bist_din     (macro_bist_din),
    .bist_bm      (macro_bist_bm),
    .access_block (access_block)
  );

  // Motion line buffer LBM
  ilp_sram_512x64 u_lbm (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .req          (lbm_req),
    .req_next     (lbm_req_next),
    .we           (lbm_we),
    .addr         (lbm_addr),
    .din          (lbm_din),
    .bm           (lbm_bm),
    .rdata        (lbm_rdata),
    .rvalid       (lbm_rvalid),
    .bist_mode    (bist_mode),
    .bist_men     (macro_bist_men[4]),
    .bist_wen     (macro_bist_wen),
    .bist_ren     (macro_bist_ren),
    .bist_addr    (macro_bist_addr),
    .bist_din     (macro_bist_din),
    .bist_bm      (macro_bist_bm),
    .access_block (access_block)
  );

  assign capture[256 +: 64] = lbm_rdata;

endmodule
