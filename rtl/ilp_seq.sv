// Picture sequencer

module ilp_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register domain
  input  logic        start,
  input  logic [6:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic        cfg_res_pred,

  // BIST
  input  logic        bist_request,
  input  logic        bist_active,

  // picture
  output logic        busy,
  output logic        pic_start,
  output logic        residual_on,
  output logic        discard_on,
  output logic [6:0]  width,
  output logic [7:0]  height,
  output logic        done_event,
  output logic        frame_error_event,
  output logic        res_pred_error_event,

  // unit status
  input  logic        mv_done,
  input  logic        upsampler_idle,
  input  logic        combiner_idle,
  input  logic        frame_error,
  input  logic        res_pred_error,
  input  logic        base_done,

  // slot flags
  input  logic        stage_set,
  input  logic        stage_set_slot,
  input  logic        lb_set,
  input  logic        lb_set_next,
  input  logic [5:0]  lb_set_slot,
  output logic [1:0]  stage_full,
  output logic [63:0] lb_full,

  // north-stream position
  output logic        mb_ready,
  output logic        odd_row,
  output logic        stage_slot,
  output logic [6:0]  column,
  input  logic        mb_passed,
  input  logic        mb_passed_next
);

  logic       start_q;
  logic       accept;
  logic       finish;
  logic       done_second;
  logic       error_second;
  logic       res_error_second;
  logic       flag_clk;
  logic       flag_en;
  logic       position_clk;
  logic       position_en;
  logic       unit_clk;
  logic       size_clk;
  logic [6:0] last_column;
  logic [8:0] last_row;
  logic [8:0] row;
  logic       base_parity;
  logic       north_done;
  logic       slot_full;

  // Detect the start request
  // The edge register resets to 1, so a request still high as the core
  // leaves reset starts nothing.
  assign accept = start & ~start_q & ~busy & ~bist_request & ~bist_active;

  assign finish = busy & ~pic_start & north_done & upsampler_idle & combiner_idle & mv_done & base_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b1;
      busy <= 1'b0;
      pic_start <= 1'b0;
      residual_on <= 1'b0;
      discard_on <= 1'b0;
    end else begin
      start_q <= start;
      pic_start <= accept;
      if (accept) begin
        busy <= 1'b1;
        residual_on <= cfg_res_pred;
        discard_on <= ~cfg_res_pred;
      end else if (finish) begin
        busy <= 1'b0;
        residual_on <= 1'b0;
        discard_on <= 1'b0;
      end
    end
  end

  // Copy the picture size
  // The size registers see the clock only while a start request is up, and
  // accept needs that request.
  ilp_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= '0;
      height <= '0;
      last_column <= '0;
      last_row <= '0;
    end else if (accept) begin
      width <= cfg_width;
      height <= cfg_height;
      last_column <= 7'({cfg_width, 1'b0} - 8'd1);
      last_row <= {cfg_height, 1'b0} - 9'd1;
    end
  end

  // Stretch each event to two core cycles
  // A trigger during a pulse is dropped, because the pulse already reports
  // the event and one axi_clk edge must see each pulse exactly once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event <= 1'b0;
      done_second <= 1'b0;
      frame_error_event <= 1'b0;
      error_second <= 1'b0;
      res_pred_error_event <= 1'b0;
      res_error_second <= 1'b0;
    end else begin
      done_event <= finish | (done_event & ~done_second);
      done_second <= done_event & ~done_second;
      if (frame_error_event) begin
        frame_error_event <= ~error_second;
        error_second <= ~error_second;
      end else begin
        frame_error_event <= frame_error;
      end
      if (res_pred_error_event) begin
        res_pred_error_event <= ~res_error_second;
        res_error_second <= ~res_error_second;
      end else begin
        res_pred_error_event <= res_pred_error;
      end
    end
  end

  // Gate the position and slot state while no picture runs
  ilp_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign odd_row = row[0];
  assign stage_slot = base_parity ^ column[1];
  assign slot_full = ~residual_on | (odd_row ? lb_full[column[6:1]] : stage_full[stage_slot]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_ready <= 1'b0;
    end else if (pic_start) begin
      mb_ready <= 1'b0;
    end else begin
      mb_ready <= ~mb_passed & ~north_done & slot_full;
    end
  end

  // Clock the position only in a cycle that can move it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_en <= 1'b0;
    end else begin
      position_en <= accept | mb_passed_next;
    end
  end

  ilp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_en),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // Step the north-stream position
  // A new base row starts after each odd row, and its first base macroblock
  // takes the stage slot after the previous row's last one.
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      base_parity <= 1'b0;
      north_done <= 1'b0;
    end else if (pic_start) begin
      column <= '0;
      row <= '0;
      base_parity <= 1'b0;
      north_done <= 1'b0;
    end else begin
      if (mb_passed) begin
        if (column == last_column) begin
          column <= '0;
          if (row == last_row) begin
            north_done <= 1'b1;
          end else begin
            row <= row + 9'd1;
          end
          if (odd_row) begin
            base_parity <= base_parity ^ width[0];
          end
        end else begin
          column <= column + 7'd1;
        end
      end
    end
  end

  // Keep the slot flags
  // The second enhancement macroblock of a base macroblock releases its slot
  // when it passes the load step, whether it read the slot or not.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= '0;
    end else if (pic_start) begin
      stage_full <= '0;
    end else begin
      if (mb_passed && column[0] && !odd_row) begin
        stage_full[stage_slot] <= 1'b0;
      end
      if (stage_set) begin
        stage_full[stage_set_slot] <= 1'b1;
      end
    end
  end

  // Clock the line-buffer flags only in a cycle that can change one. The
  // enable is set a cycle ahead from the next state of each source.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_en <= 1'b0;
    end else begin
      flag_en <= accept | lb_set_next | mb_passed_next;
    end
  end

  ilp_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_en),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_full <= '0;
    end else if (pic_start) begin
      lb_full <= '0;
    end else begin
      if (mb_passed && column[0] && odd_row) begin
        lb_full[column[6:1]] <= 1'b0;
      end
      if (lb_set) begin
        lb_full[lb_set_slot] <= 1'b1;
      end
    end
  end

endmodule
