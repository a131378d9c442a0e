// Residual upsampler

module ilp_res_upsampler #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // north port
  input  logic                  enh_valid,
  output logic                  enh_ready,
  input  logic [LANES*10-1:0]   enh_res,
  input  logic [LANES*8-1:0]    enh_pred,
  input  logic                  enh_res_pred,
  input  logic                  enh_last,

  // picture and position
  input  logic                  busy,
  input  logic                  pic_start,
  input  logic                  residual_on,
  input  logic                  mb_ready,
  input  logic                  odd_row,
  input  logic                  odd_column,
  output logic                  mb_passed,
  output logic                  mb_passed_next,
  output logic                  frame_error,
  output logic                  res_pred_error,
  output logic                  idle,

  // base sources
  input  logic [12*145-1:0]     stage_data,
  output logic                  lb_start,
  input  logic [3:0]            lb_word_next,
  input  logic [255:0]          lb_word,

  // pipeline flow
  input  logic                  run,
  input  logic                  run_next,
  output logic                  advance_en,

  // beat to the combiner
  output logic                  beat_valid,
  output logic                  beat_last,
  output logic                  beat_keep,
  output logic [LANES*9-1:0]    beat_up,
  output logic [LANES*10-1:0]   beat_res,
  output logic [LANES*8-1:0]    beat_pred
);

  localparam int BEATS = 384 / LANES;
  localparam int LUMA_ROW_BEATS = 16 / LANES;
  localparam int CHROMA_ROW_BEATS = 8 / LANES;
  localparam int DATA_BITS = LANES * 18;
  localparam int NORTH_BITS = DATA_BITS + 2;

  // Fetch one sample of a base row from the block buffer
  // Each select bit of stage 1 names one line of one block: bits 4k+i the
  // left block k (set and block 0, 2, Cb or Cr) and bits 32+4k+i the right
  // block k (set and block 1 or 3), at line i. A decoded bit drives only the
  // 36 bits of its line, since one select register across the whole block
  // buffer made the slowest wires of the upsampler. Samples 0 to 3 come from
  // the left block and 4 to 7 from the right one.
  function automatic logic [8:0] fetch_sample(input logic [1:0][864:0] set_bits, input logic [47:0] selects,
                                              input int sample);
    logic [8:0] value;
    int         column;

    column = sample % 4;
    value = '0;
    for (int i = 0; i < 4; i++) begin
      if (sample < 4) begin
        value |= {9{selects[0 + i]}} & set_bits[0][0 + 36 * i + 9 * column +: 9];
        value |= {9{selects[4 + i]}} & set_bits[0][288 + 36 * i + 9 * column +: 9];
        value |= {9{selects[8 + i]}} & set_bits[0][576 + 36 * i + 9 * column +: 9];
        value |= {9{selects[12 + i]}} & set_bits[0][720 + 36 * i + 9 * column +: 9];
        value |= {9{selects[16 + i]}} & set_bits[1][0 + 36 * i + 9 * column +: 9];
        value |= {9{selects[20 + i]}} & set_bits[1][288 + 36 * i + 9 * column +: 9];
        value |= {9{selects[24 + i]}} & set_bits[1][576 + 36 * i + 9 * column +: 9];
        value |= {9{selects[28 + i]}} & set_bits[1][720 + 36 * i + 9 * column +: 9];
      end else begin
        value |= {9{selects[32 + i]}} & set_bits[0][144 + 36 * i + 9 * column +: 9];
        value |= {9{selects[36 + i]}} & set_bits[0][432 + 36 * i + 9 * column +: 9];
        value |= {9{selects[40 + i]}} & set_bits[1][144 + 36 * i + 9 * column +: 9];
        value |= {9{selects[44 + i]}} & set_bits[1][432 + 36 * i + 9 * column +: 9];
      end
    end
    return value;
  endfunction

  // Decode the row selects of a beat
  function automatic logic [47:0] row_select(input logic half, input logic [1:0] plane, input logic [2:0] row);
    logic [7:0]  left;
    logic [3:0]  right;
    logic [47:0] selects;

    left = '0;
    right = '0;
    unique case (plane)
      2'd1: left[{half, 2'd2}] = 1'b1;
      2'd2: left[{half, 2'd3}] = 1'b1;
      default: left[{half, 1'b0, row[2]}] = 1'b1;
    endcase
    right[{half, row[2]}] = 1'b1;
    selects = '0;
    for (int k = 0; k < 8; k++) begin
      selects[4 * k + int'(row[1:0])] = left[k];
    end
    for (int k = 0; k < 4; k++) begin
      selects[32 + 4 * k + int'(row[1:0])] = right[k];
    end
    return selects;
  endfunction

  logic                  control_clk;
  logic                  upsampler_clk;
  logic                  s1_clk;
  logic                  beat_clk;
  logic                  filter_clk;

  logic                  fifo_rd_en;
  logic [NORTH_BITS-1:0] fifo_rd_data;
  logic                  fifo_rd_valid;
  logic                  fifo_empty;
  logic                  rd_res_pred;
  logic                  rd_uses_base;
  logic                  rd_last;

  // capture position
  logic [7:0]            pop_count;
  logic                  pop_open;
  logic [1:0]            plane;
  logic [3:0]            line;
  logic [2:0]            step;
  logic                  row_end;
  logic                  plane_end;
  logic                  capture_first;
  logic                  capture_last;

  // beat pipeline
  logic                  v1;
  logic                  v2;
  logic                  v3;
  logic                  v4;
  logic                  p1;
  logic                  p2;
  logic                  p3;
  logic                  p4;
  logic                  last1;
  logic                  last2;
  logic                  last3;
  logic                  last4;
  logic                  first1;
  logic                  first1_next;
  logic                  bypass;
  logic                  leave1;
  logic                  leave1_next;
  logic                  pipe_en;
  logic                  select_open;
  logic                  select_clk;
  logic                  mb_pred_next;
  logic                  rel;
  logic [2:0]            step1;
  logic                  luma1;
  logic                  edge_narrow1;
  logic                  edge_wide1;
  logic [47:0]           select_a1;
  logic [47:0]           select_b1;
  logic                  half_next;
  logic [2:0]            capture_row;
  logic [2:0]            capture_near;
  logic                  v1_next;
  logic                  v2_next;
  logic                  v3_next;
  logic                  v4_next;
  logic                  p1_next;
  logic                  p2_next;
  logic                  p3_next;
  logic                  rel_next;
  logic                  s1_free_next;
  logic [DATA_BITS-1:0]  data1;
  logic [DATA_BITS-1:0]  data2;
  logic [DATA_BITS-1:0]  data3;
  logic [DATA_BITS-1:0]  data4;

  // block buffer load
  logic                  mb_pred;
  logic                  load_start;
  logic                  stage_start;
  logic                  load_half;
  logic                  next_half;
  logic                  source_lb;
  logic                  load_finish;
  logic [1:0][3:0]       segment_en;
  logic [1:0][3:0]       segment_en_next;
  logic                  upsampler_en;
  logic                  filter_en;
  logic                  filter_en_next;
  logic [864:0]          stage_set;
  logic [1:0][864:0]     sets;

  // filter
  logic                  wide1;
  logic                  row_edge;
  logic [7:0][8:0]       row_a_next;
  logic [7:0][8:0]       row_b_next;
  logic [7:0][8:0]       row_a;
  logic [7:0][8:0]       row_b;
  logic                  wide2;
  logic [2:0]            step2;
  logic [LANES-1:0][10:0] h_a_next;
  logic [LANES-1:0][10:0] h_b_next;
  logic [LANES-1:0][10:0] h_a;
  logic [LANES-1:0][10:0] h_b;
  logic [LANES-1:0][8:0] up_next;
  logic [LANES-1:0][8:0] up;

  // Queue the north beats
  ilp_fifo #(
    .WIDTH (NORTH_BITS),
    .DEPTH (8)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (enh_valid),
    .in_data  ({enh_last, enh_res_pred, enh_pred, enh_res}),
    .in_ready (enh_ready),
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

  assign rd_res_pred = fifo_rd_data[DATA_BITS];
  assign rd_uses_base = rd_res_pred & residual_on;
  assign rd_last = fifo_rd_data[DATA_BITS+1];

  ilp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ilp_clock_gate u_upsampler_gate (
    .clk         (clk),
    .enable      (upsampler_en),
    .test_enable (scan_en),
    .gated_clk   (upsampler_clk)
  );

  // Count the beats of each macroblock
  // The block counts beats itself, and rec_last follows that count. An
  // enh_last that disagrees is reported and changes nothing else.
  assign row_end = (plane == 2'd0) ? (step == 3'(LUMA_ROW_BEATS - 1)) : (step == 3'(CHROMA_ROW_BEATS - 1));
  assign plane_end = (plane == 2'd0) ? (line == 4'd15) : (line == 4'd7);
  assign capture_last = (plane == 2'd2) && plane_end && row_end;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane <= '0;
      line <= '0;
      step <= '0;
      capture_first <= 1'b1;
      frame_error <= 1'b0;
      res_pred_error <= 1'b0;
    end else if (pic_start) begin
      plane <= '0;
      line <= '0;
      step <= '0;
      capture_first <= 1'b1;
      frame_error <= 1'b0;
      res_pred_error <= 1'b0;
    end else begin
      frame_error <= fifo_rd_valid & (rd_last != capture_last);
      res_pred_error <= fifo_rd_valid & capture_first & rd_res_pred & ~residual_on;
      if (fifo_rd_valid) begin
        capture_first <= capture_last;
        if (!row_end) begin
          step <= step + 3'd1;
        end else begin
          step <= '0;
          if (!plane_end) begin
            line <= line + 4'd1;
          end else begin
            line <= '0;
            plane <= (plane == 2'd2) ? 2'd0 : plane + 2'd1;
          end
        end
      end
    end
  end

  // Decide the pipeline moves of the next cycle
  // The first beat of a macroblock waits in stage 1 until its six blocks
  // are loaded. Gate enables are registered, so each is set one cycle
  // ahead from the next state of the stages.
  assign stage_start = fifo_rd_valid & capture_first & rd_uses_base & ~odd_row;
  assign lb_start = fifo_rd_valid & capture_first & rd_uses_base & odd_row;
  assign load_start = stage_start | lb_start;

  // Send a beat without residual prediction from stage 1 straight to the
  // combiner once nothing is ahead of it, so stages 2 to 4 and the filter
  // stay still. Such a beat waits in stage 1 while older beats drain, which
  // costs three cycles where a macroblock without residual prediction
  // follows one with it.
  assign bypass = v1 & ~p1 & ~v2 & ~v3 & ~v4;
  assign leave1 = run & rel & (p1 | ~(v2 | v3 | v4));

  assign v1_next = fifo_rd_valid | (v1 & ~leave1);
  assign v2_next = run ? (v1 & rel & p1) : v2;
  assign v3_next = run ? v2 : v3;
  assign v4_next = run ? v3 : v4;
  assign p1_next = fifo_rd_valid ? (capture_first ? rd_uses_base : mb_pred) : p1;
  assign p2_next = run ? p1 : p2;
  assign p3_next = run ? p2 : p3;
  assign rel_next = fifo_rd_valid ? ~(capture_first & rd_uses_base) : (rel | load_finish);
  assign leave1_next = run_next & rel_next & (p1_next | ~(v2_next | v3_next | v4_next));
  assign s1_free_next = ~v1_next | leave1_next;
  assign first1_next = fifo_rd_valid ? capture_first : first1;
  assign mb_passed_next = v1_next & leave1_next & first1_next;

  assign filter_en_next = run_next & ((v1_next & p1_next) | (v2_next & p2_next) | (v3_next & p3_next));

  assign segment_en_next[0] = {4{stage_start & ~next_half}} | (lb_word_next & {4{~load_half}});
  assign segment_en_next[1] = {4{stage_start & next_half}} | (lb_word_next & {4{load_half}});

  // Prepare the row selects of the captured beat
  // The neighbour row lies above for an even enhancement row and below for
  // an odd one. It is fetched unclamped, and the edge test picks the row
  // itself in stage 1 once the transform flag is known.
  assign capture_row = line[3:1];
  assign capture_near = line[0] ? capture_row + 3'd1 : capture_row - 3'd1;
  assign half_next = load_start ? next_half : load_half;

  // Pop a north beat
  // The first beat of a macroblock waits for its slot to be full.
  assign fifo_rd_en = busy & ~pic_start & ~fifo_empty & s1_free_next & (pop_open | mb_ready);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_count <= '0;
      pop_open <= 1'b0;
    end else if (pic_start) begin
      pop_count <= '0;
      pop_open <= 1'b0;
    end else if (fifo_rd_en) begin
      pop_count <= (pop_count == 8'(BEATS - 1)) ? 8'd0 : pop_count + 8'd1;
      pop_open <= pop_count != 8'(BEATS - 1);
    end
  end

  // Step the pipeline control
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
      p1 <= 1'b0;
      p2 <= 1'b0;
      p3 <= 1'b0;
      p4 <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
      last3 <= 1'b0;
      last4 <= 1'b0;
      first1 <= 1'b0;
      rel <= 1'b0;
      mb_pred <= 1'b0;
      load_half <= 1'b0;
      next_half <= 1'b0;
      source_lb <= 1'b0;
      load_finish <= 1'b0;
      segment_en <= '0;
      filter_en <= 1'b0;
      upsampler_en <= 1'b0;
      advance_en <= 1'b0;
      pipe_en <= 1'b0;
      select_open <= 1'b0;
    end else begin
      v1 <= v1_next;
      v2 <= v2_next;
      v3 <= v3_next;
      v4 <= v4_next;
      p1 <= p1_next;
      p2 <= p2_next;
      p3 <= p3_next;
      rel <= rel_next;
      if (run) begin
        p4 <= p3;
        last2 <= last1;
        last3 <= last2;
        last4 <= last3;
      end
      if (fifo_rd_valid) begin
        last1 <= capture_last;
        first1 <= capture_first;
      end
      if (fifo_rd_valid && capture_first) begin
        mb_pred <= rd_uses_base;
      end
      if (load_start) begin
        load_half <= next_half;
        next_half <= ~next_half;
        source_lb <= odd_row;
      end
      load_finish <= stage_start | lb_word_next[3];
      segment_en <= segment_en_next;
      filter_en <= filter_en_next;
      upsampler_en <= filter_en_next | (|segment_en_next);
      advance_en <= run_next & (v1_next | v2_next | v3_next | v4_next);
      pipe_en <= run_next & ((v1_next & p1_next) | v2_next | v3_next);
      select_open <= fifo_rd_en & residual_on & (~pop_open | mb_pred_next);
    end
  end

  assign mb_passed = v1 & leave1 & first1;

  // Clock the row selects only for a beat that may use residual prediction.
  // The enable is set at the pop, when a first beat's flag is not known yet.
  // This gate and the two of the beat data hang from the root clock, since
  // below the unit gate their branches, spread over the block buffer, came
  // 0.4 ns later than the rest of the tree. Their enables are low while no
  // picture runs.
  assign mb_pred_next = (fifo_rd_valid & capture_first) ? rd_uses_base : mb_pred;

  ilp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_open),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Hold the filter's selects for a beat without residual prediction,
  // so the row fetch stays still
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= '0;
      luma1 <= 1'b0;
      edge_narrow1 <= 1'b0;
      edge_wide1 <= 1'b0;
      select_a1 <= '0;
      select_b1 <= '0;
    end else if (fifo_rd_valid && p1_next) begin
      step1 <= step;
      luma1 <= plane == 2'd0;
      edge_narrow1 <= line[0] ? (capture_row[1:0] == 2'd3) : (capture_row[1:0] == 2'd0);
      edge_wide1 <= line[0] ? (capture_row == 3'd7) : (capture_row == 3'd0);
      select_a1 <= row_select(half_next, plane, capture_row);
      select_b1 <= row_select(half_next, plane, capture_near);
    end
  end
  assign idle = ~pop_open & ~fifo_rd_valid & ~v1 & ~v2 & ~v3 & ~v4;

  assign beat_valid = v4 | bypass;
  assign beat_keep = p4 & ~bypass;
  assign beat_last = bypass ? last1 : last4;

  // Hold the north beat data along the pipeline
  ilp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (fifo_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    data1 <= fifo_rd_data[DATA_BITS-1:0];
  end

  ilp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data2 <= data1;
    data3 <= data2;
    data4 <= data3;
  end

  assign beat_res = bypass ? data1[LANES*10-1:0] : data4[LANES*10-1:0];
  assign beat_pred = bypass ? data1[DATA_BITS-1:LANES*10] : data4[DATA_BITS-1:LANES*10];

  // Gather a set from the stage
  // The quadrant (column mod 2) picks luma words 0 to 3 or 4 to 7, Cb word
  // 8 or 9 and Cr word 10 or 11, and its first luma word carries the flag.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stage_set[144*j +: 144] = stage_data[145*(4*odd_column+j) +: 144];
    end
    stage_set[576 +: 144] = stage_data[145*(8+odd_column) +: 144];
    stage_set[720 +: 144] = stage_data[145*(10+odd_column) +: 144];
    stage_set[864] = stage_data[145*(4*odd_column) + 144];
  end

  // Load the block buffer
  // Each set has a gate for each line-buffer word, so a set loads from the
  // stage in one cycle or from the line buffer one word a cycle.
  for (genvar h = 0; h < 2; h++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_segment
      localparam int BITS = (w == 3) ? 97 : 256;

      logic            segment_clk;
      logic [BITS-1:0] segment;

      ilp_clock_gate u_gate (
        .clk         (upsampler_clk),
        .enable      (segment_en[h][w]),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        segment <= source_lb ? lb_word[BITS-1:0] : stage_set[256*w +: BITS];
      end

      assign sets[h][256*w +: BITS] = segment;
    end
  end

  // Select the two base rows
  assign wide1 = luma1 & (load_half ? sets[1][864] : sets[0][864]);
  assign row_edge = wide1 ? edge_wide1 : edge_narrow1;
  for (genvar sample = 0; sample < 8; sample++) begin : g_fetch
    assign row_a_next[sample] = fetch_sample(sets, select_a1, sample);
    assign row_b_next[sample] = row_edge ? row_a_next[sample] : fetch_sample(sets, select_b1, sample);
  end

  // Run the horizontal pass
  // Lane l takes base column c = step * LANES/2 + l/2, and its neighbour on
  // the left for an even lane and on the right for an odd one.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0] base_column;
    logic [2:0] side_column;
    logic       column_edge;
    logic [8:0] a_center;
    logic [8:0] b_center;
    logic [8:0] a_near;
    logic [8:0] b_near;

    assign base_column = 3'(step2 * (LANES / 2) + l / 2);

    if (l % 2 == 0) begin : g_left
      assign side_column = base_column - 3'd1;
      assign column_edge = wide2 ? (base_column == 3'd0) : (base_column[1:0] == 2'd0);
    end else begin : g_right
      assign side_column = base_column + 3'd1;
      assign column_edge = wide2 ? (base_column == 3'd7) : (base_column[1:0] == 2'd3);
    end

    assign a_center = row_a[base_column];
    assign b_center = row_b[base_column];
    assign a_near = column_edge ? a_center : row_a[side_column];
    assign b_near = column_edge ? b_center : row_b[side_column];

    assign h_a_next[l] = ({{2{a_center[8]}}, a_center} * 11'd3) + {{2{a_near[8]}}, a_near};
    assign h_b_next[l] = ({{2{b_center[8]}}, b_center} * 11'd3) + {{2{b_near[8]}}, b_near};

    // Run the vertical pass and round once
    logic [12:0] vertical;

    assign vertical = ({{2{h_a[l][10]}}, h_a[l]} * 13'd3) + {{2{h_b[l][10]}}, h_b[l]} + 13'd8;
    assign up_next[l] = vertical[12:4];
  end

  // Register the filter steps
  ilp_clock_gate u_filter_gate (
    .clk         (upsampler_clk),
    .enable      (filter_en),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    row_a <= row_a_next;
    row_b <= row_b_next;
    wide2 <= wide1;
    step2 <= step1;
    h_a <= h_a_next;
    h_b <= h_b_next;
    up <= up_next;
  end

  assign beat_up = up;

endmodule
