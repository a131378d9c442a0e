// Motion path

module ilp_motion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // base motion port
  input  logic         base_mv_valid,
  input  logic [63:0]  base_mv_data,
  output logic         base_mv_ready,

  // motion requests and answers
  input  logic         mv_req_valid,
  output logic         mv_req_ready,
  output logic         mv_ans_valid,
  output logic         mv_ans_intra,
  output logic [1:0]   mv_ans_part,
  output logic [255:0] mv_ans_entry,

  // picture control
  input  logic         pic_start,
  input  logic [6:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  output logic         mv_done,

  // LBM wrapper
  output logic         lbm_req,
  output logic         lbm_req_next,
  output logic         lbm_we,
  output logic [8:0]   lbm_addr,
  output logic [63:0]  lbm_din,
  output logic [63:0]  lbm_bm,
  input  logic [63:0]  lbm_rdata,
  input  logic         lbm_rvalid
);

  logic         start_q;
  logic         run_q;
  logic         unit_enable_q;
  logic         done_q;
  logic         unit_clk;

  logic         fifo_rd_en;
  logic         fifo_rd_valid;
  logic [63:0]  fifo_rd_data;
  logic         fifo_empty;

  logic         stage_wr_en;
  logic         stage_wr_slot;
  logic [2:0]   stage_wr_word;
  logic [63:0]  stage_wr_data;
  logic         stage_rd_slot;
  logic [511:0] stage_rd_data;

  logic [1:0]   stage_full;
  logic [63:0]  lbm_full;
  logic         stage_release;
  logic         stage_release_slot;
  logic         lbm_release;
  logic [5:0]   lbm_release_slot;
  logic         read_request;
  logic [8:0]   read_address;

  logic         pop;
  logic [255:0] head_entries;
  logic         head_last;
  logic         answer_last;

  // Run the unit clock from picture start to the last answer
  // The unit sees the start one cycle late, because its gate opens only
  // after the enable register has taken pic_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      run_q <= 1'b0;
      unit_enable_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      start_q <= pic_start;
      unit_enable_q <= pic_start || run_q;
      if (pic_start) begin
        run_q <= 1'b1;
        done_q <= 1'b0;
      end else if (answer_last) begin
        run_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign mv_done = done_q;

  ilp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Take base motion on the free-running clock
  // The FIFO stays outside the unit gate so that beats sent before a
  // picture starts are still taken.
  /* verilator lint_off PINCONNECTEMPTY */
  ilp_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (base_mv_valid),
    .in_data  (base_mv_data),
    .in_ready (base_mv_ready),
    .in_drop_next (1'b0),
    .in_dropped (),
    .rd_en    (fifo_rd_en),
    .skip     (1'b0),
    .rd_data  (fifo_rd_data),
    .rd_valid (fifo_rd_valid),
    .empty    (fifo_empty),
    .full     (),
    .count    (),
    .count_next ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ilp_stage #(
    .WIDTH (64),
    .WORDS (8)
  ) u_stage (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_en      (stage_wr_en),
    .wr_slot    (stage_wr_slot),
    .wr_word    (stage_wr_word),
    .wr_data    (stage_wr_data),
    .wr_data_en (fifo_rd_valid),
    .rd_slot    (stage_rd_slot),
    .rd_data    (stage_rd_data)
  );

  ilp_mv_write u_write (
    .clk                (unit_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (start_q),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .fifo_empty         (fifo_empty),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_valid      (fifo_rd_valid),
    .fifo_rd_data       (fifo_rd_data),
    .stage_wr_en        (stage_wr_en),
    .stage_wr_slot      (stage_wr_slot),
    .stage_wr_word      (stage_wr_word),
    .stage_wr_data      (stage_wr_data),
    .stage_full         (stage_full),
    .lbm_full           (lbm_full),
    .stage_release      (stage_release),
    .stage_release_slot (stage_release_slot),
    .lbm_release        (lbm_release),
    .lbm_release_slot   (lbm_release_slot),
    .read_request       (read_request),
    .read_address       (read_address),
    .lbm_req            (lbm_req),
    .lbm_req_next       (lbm_req_next),
    .lbm_we             (lbm_we),
    .lbm_addr           (lbm_addr),
    .lbm_din            (lbm_din),
    .lbm_bm             (lbm_bm)
  );

  ilp_mv_prefetch u_prefetch (
    .clk                (unit_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (start_q),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .stage_full         (stage_full),
    .lbm_full           (lbm_full),
    .stage_release      (stage_release),
    .stage_release_slot (stage_release_slot),
    .lbm_release        (lbm_release),
    .lbm_release_slot   (lbm_release_slot),
    .stage_rd_slot      (stage_rd_slot),
    .stage_rd_data      (stage_rd_data),
    .read_request       (read_request),
    .read_address       (read_address),
    .lbm_rdata          (lbm_rdata),
    .lbm_rvalid         (lbm_rvalid),
    .pop                (pop),
    .mv_req_ready       (mv_req_ready),
    .head_entries       (head_entries),
    .head_last          (head_last)
  );

  ilp_mv_upsampler u_upsampler (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mv_req_valid (mv_req_valid),
    .mv_req_ready (mv_req_ready),
    .pop          (pop),
    .head_entries (head_entries),
    .head_last    (head_last),
    .mv_ans_valid (mv_ans_valid),
    .mv_ans_intra (mv_ans_intra),
    .mv_ans_part  (mv_ans_part),
    .mv_ans_entry (mv_ans_entry),
    .answer_last  (answer_last)
  );

endmodule
