// Bestla-ILP reference model

`timescale 1ns/1ps

package ilp_model_pkg;

  typedef logic [143:0] block_t;
  typedef logic [63:0] entry_t;

  // Four luma blocks of the quadrant, then Cb and Cr
  typedef logic [5:0][143:0] quadrant_t;

  // One base macroblock as it arrives
  typedef logic [23:0][143:0] base_blocks_t;
  typedef logic [15:0][63:0] base_entries_t;

  typedef struct packed {
    logic intra;
    logic [1:0] part;
    logic [255:0] entries;
  } answer_t;

  localparam int MbSamples = 384;

  // Residual upsampling

  function automatic int block_sample(block_t block, int row, int col);
    logic signed [8:0] value;
    value = block[9*(4*row+col) +: 9];
    return int'(value);
  endfunction

  // Plane 0 is the 8x8 luma quadrant, 1 and 2 the 4x4 Cb and Cr blocks
  function automatic int base_value(quadrant_t quad, int plane, int row, int col);
    if (plane == 0)
      return block_sample(quad[2*(row/4) + col/4], row % 4, col % 4);
    return block_sample(quad[3 + plane], row, col);
  endfunction

  function automatic int neighbour(int position, int odd, int low, int high);
    int next;
    next = (odd != 0) ? position + 1 : position - 1;
    if (next < low || next > high)
      next = position;
    return next;
  endfunction

  function automatic int upsample(quadrant_t quad, logic t8x8, int plane, int y, int x);
    int r;
    int c;
    int rn;
    int cn;
    int low_r;
    int low_c;
    int span;
    int h_near;
    int h_far;
    int v;
    r = y / 2;
    c = x / 2;

    // pick the transform block around (r, c)
    if (plane == 0 && t8x8) begin
      low_r = 0;
      low_c = 0;
      span = 8;
    end else if (plane == 0) begin
      low_r = (r / 4) * 4;
      low_c = (c / 4) * 4;
      span = 4;
    end else begin
      low_r = 0;
      low_c = 0;
      span = 4;
    end
    cn = neighbour(c, x % 2, low_c, low_c + span - 1);
    rn = neighbour(r, y % 2, low_r, low_r + span - 1);

    // filter both passes, round once
    h_near = 3 * base_value(quad, plane, r, c) + base_value(quad, plane, r, cn);
    h_far = 3 * base_value(quad, plane, rn, c) + base_value(quad, plane, rn, cn);
    v = 3 * h_near + h_far;
    return (v + 8) >>> 4;
  endfunction

  // Combiner

  function automatic logic [7:0] combine(int up, int enh_res, int pred, logic res_pred);
    int sum;
    int out;
    sum = enh_res + (res_pred ? up : 0);
    if (sum > 511)
      sum = 511;
    if (sum < -512)
      sum = -512;
    out = pred + sum;
    if (out > 255)
      out = 255;
    if (out < 0)
      out = 0;
    return 8'(out);
  endfunction

  // Picture control

  localparam logic [7:0] IdVersion = 8'h02;

  // PICTURE.RES_PRED after a register-domain reset
  localparam logic PictureResPredReset = 1'b1;

  // A macroblock combines with up only if its picture allows residual prediction
  function automatic logic mb_res_pred(logic picture_res_pred, logic enh_res_pred);
    return picture_res_pred & enh_res_pred;
  endfunction

  // A first beat asking for residual prediction in a picture without it raises RES_PRED_ERROR
  function automatic logic mb_res_pred_error(logic picture_res_pred, logic enh_res_pred);
    return !picture_res_pred && enh_res_pred;
  endfunction

  // Base residual blocks that a picture takes before it can end, those sent before its START included
  function automatic int picture_res_blocks(int width, int height);
    return 24 * width * height;
  endfunction

  // Index 0 to 383 in beat order: 16x16 luma, then 8x8 Cb and 8x8 Cr
  function automatic logic [7:0] rec_sample(quadrant_t quad, logic t8x8, logic res_pred,
                                            int index, int enh_res, int pred);
    int plane;
    int y;
    int x;
    if (index < 256) begin
      plane = 0;
      y = index / 16;
      x = index % 16;
    end else begin
      plane = 1 + (index - 256) / 64;
      y = ((index - 256) % 64) / 8;
      x = (index - 256) % 8;
    end
    return combine(upsample(quad, t8x8, plane, y, x), enh_res, pred, res_pred);
  endfunction

  // Base area of enhancement quadrant q: luma blocks 4q to 4q+3, Cb 16+q, Cr 20+q
  function automatic quadrant_t take_quadrant(base_blocks_t blocks, int q);
    quadrant_t quad;
    for (int i = 0; i < 4; i++)
      quad[i] = blocks[4*q + i];
    quad[4] = blocks[16 + q];
    quad[5] = blocks[20 + q];
    return quad;
  endfunction

  // The flag of a quadrant is the one sent with its first block
  function automatic logic quadrant_t8x8(logic [23:0] flags, int q);
    return flags[4*q];
  endfunction

  // One beat of lanes samples, lane l at bits 10l (residual) and 8l (prediction and output)
  function automatic logic [63:0] rec_beat(quadrant_t quad, logic t8x8, logic res_pred, int lanes,
                                           int beat, logic [79:0] enh_res, logic [63:0] pred);
    logic [63:0] result;
    logic signed [9:0] residual;
    result = '0;
    for (int l = 0; l < lanes; l++) begin
      residual = enh_res[10*l +: 10];
      result[8*l +: 8] = rec_sample(quad, t8x8, res_pred, beat*lanes + l, int'(residual),
                                    int'(pred[8*l +: 8]));
    end
    return result;
  endfunction

  // Motion upsampling

  function automatic int saturate(int value, int low, int high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic entry_t double_entry(entry_t entry);
    entry_t result;
    logic signed [13:0] h0;
    logic signed [12:0] v0;
    logic signed [13:0] h1;
    logic signed [12:0] v1;
    h0 = entry[13:0];
    v0 = entry[26:14];
    h1 = entry[40:27];
    v1 = entry[53:41];
    result = entry;
    result[13:0] = 14'(saturate(2 * int'(h0), -8192, 8191));
    result[26:14] = 13'(saturate(2 * int'(v0), -4096, 4095));
    result[40:27] = 14'(saturate(2 * int'(h1), -8192, 8191));
    result[53:41] = 13'(saturate(2 * int'(v1), -4096, 4095));
    return result;
  endfunction

  // Base entries 4q to 4q+3: top left, top right, bottom left, bottom right
  function automatic answer_t motion_answer(logic [3:0][63:0] base);
    answer_t answer;
    entry_t a0;
    entry_t a1;
    entry_t a2;
    entry_t a3;
    a0 = double_entry(base[0]);
    a1 = double_entry(base[1]);
    a2 = double_entry(base[2]);
    a3 = double_entry(base[3]);
    answer.entries = {a3, a2, a1, a0};
    if (a0 == a1 && a1 == a2 && a2 == a3)
      answer.part = 2'd0;
    else if (a0 == a1 && a2 == a3)
      answer.part = 2'd1;
    else if (a0 == a2 && a1 == a3)
      answer.part = 2'd2;
    else
      answer.part = 2'd3;
    answer.intra = (a0[63:62] == 2'b00) && (a1[63:62] == 2'b00) &&
                   (a2[63:62] == 2'b00) && (a3[63:62] == 2'b00);
    return answer;
  endfunction

  function automatic answer_t mb_answer(base_entries_t entries, int q);
    logic [3:0][63:0] base;
    for (int i = 0; i < 4; i++)
      base[i] = entries[4*q + i];
    return motion_answer(base);
  endfunction

  // Self-test against hand-computed values

  function automatic quadrant_t put_sample(quadrant_t quad, int plane, int row, int col, int value);
    logic [863:0] flat;
    int block;
    int offset;
    if (plane == 0) begin
      block = 2 * (row / 4) + col / 4;
      offset = 9 * (4 * (row % 4) + col % 4);
    end else begin
      block = 3 + plane;
      offset = 9 * (4 * row + col);
    end
    flat = quad;
    flat[144*block + offset +: 9] = 9'(value);
    return flat;
  endfunction

  function automatic int expect_int(string what, int got, int want);
    if (got == want)
      return 0;
    $display("BENCH FAIL model self-test %s: got %0d, expected %0d", what, got, want);
    return 1;
  endfunction

  function automatic int expect_answer(string what, answer_t got, logic [255:0] entries,
                                       logic [1:0] part, logic intra);
    if (got.entries == entries && got.part == part && got.intra == intra)
      return 0;
    $display("BENCH FAIL model self-test %s: got part %0d intra %0d entries %h, expected part %0d intra %0d entries %h",
             what, got.part, got.intra, got.entries, part, intra, entries);
    return 1;
  endfunction

  function automatic int self_test();
    quadrant_t quad;
    int errors;
    entry_t e1;
    entry_t e2;
    entry_t e3;
    entry_t e4;
    entry_t e5;
    entry_t e6;
    entry_t d1;
    entry_t d2;
    entry_t d3;
    entry_t d5;
    base_blocks_t blocks;
    logic [23:0] flags;
    base_entries_t entries;
    errors = 0;

    // fill a quadrant by hand
    quad = '0;
    quad = put_sample(quad, 0, 0, 0, 10);
    quad = put_sample(quad, 0, 0, 1, 20);
    quad = put_sample(quad, 0, 1, 0, 30);
    quad = put_sample(quad, 0, 1, 1, 40);
    quad = put_sample(quad, 0, 0, 3, -100);
    quad = put_sample(quad, 0, 0, 4, 50);
    quad = put_sample(quad, 0, 6, 6, -1);
    quad = put_sample(quad, 1, 1, 1, 7);
    quad = put_sample(quad, 1, 1, 2, -3);
    quad = put_sample(quad, 1, 0, 1, 100);
    quad = put_sample(quad, 1, 0, 2, -255);
    quad = put_sample(quad, 1, 3, 0, -256);
    quad = put_sample(quad, 2, 0, 0, 255);
    quad = put_sample(quad, 2, 2, 3, -1);
    quad = put_sample(quad, 2, 3, 2, -1);
    quad = put_sample(quad, 2, 3, 3, -2);

    // check the filter, the edge rule and the rounding
    errors += expect_int("luma 0,0", upsample(quad, 1'b0, 0, 0, 0), 10);
    errors += expect_int("luma 1,1", upsample(quad, 1'b0, 0, 1, 1), 18);
    errors += expect_int("luma 2,1", upsample(quad, 1'b1, 0, 2, 1), 28);
    errors += expect_int("luma 0,7 4x4", upsample(quad, 1'b0, 0, 0, 7), -100);
    errors += expect_int("luma 0,7 8x8", upsample(quad, 1'b1, 0, 0, 7), -62);
    errors += expect_int("luma 13,13", upsample(quad, 1'b0, 0, 13, 13), -1);
    errors += expect_int("luma 12,12", upsample(quad, 1'b1, 0, 12, 12), -1);
    errors += expect_int("cb 2,3", upsample(quad, 1'b1, 1, 2, 3), 6);
    errors += expect_int("cb 7,0", upsample(quad, 1'b0, 1, 7, 0), -256);
    errors += expect_int("cr 0,0", upsample(quad, 1'b0, 2, 0, 0), 255);
    errors += expect_int("cr 5,5", upsample(quad, 1'b0, 2, 5, 5), 0);
    errors += expect_int("cr 6,5", upsample(quad, 1'b0, 2, 6, 5), -1);

    // check the combiner and the sample order
    errors += expect_int("combine plain", combine(-100, -20, 130, 1'b1), 10);
    errors += expect_int("combine high", combine(255, 511, 0, 1'b1), 255);
    errors += expect_int("combine low", combine(-256, -300, 200, 1'b1), 0);
    errors += expect_int("combine off", combine(-256, 0, 255, 1'b0), 255);
    errors += expect_int("combine on", combine(-256, 0, 255, 1'b1), 0);
    errors += expect_int("sample 17", rec_sample(quad, 1'b0, 1'b1, 17, -8, 50), 60);
    errors += expect_int("sample 275", rec_sample(quad, 1'b0, 1'b1, 275, 5, 100), 111);
    errors += expect_int("sample 275 off", rec_sample(quad, 1'b0, 1'b0, 275, 5, 100), 105);
    errors += expect_int("sample 320", rec_sample(quad, 1'b0, 1'b1, 320, -55, 0), 200);

    // check the picture control
    errors += expect_int("picture on", int'(mb_res_pred(1'b1, 1'b1)), 1);
    errors += expect_int("picture off", int'(mb_res_pred(1'b0, 1'b1)), 0);
    errors += expect_int("flag off", int'(mb_res_pred(1'b1, 1'b0)), 0);
    errors += expect_int("error off", int'(mb_res_pred_error(1'b0, 1'b1)), 1);
    errors += expect_int("no error on", int'(mb_res_pred_error(1'b1, 1'b1)), 0);
    errors += expect_int("no error flag 0", int'(mb_res_pred_error(1'b0, 1'b0)), 0);
    errors += expect_int("sample 275 picture off", rec_sample(quad, 1'b0, mb_res_pred(1'b0, 1'b1), 275, 5, 100), 105);
    errors += expect_int("blocks 1x1", picture_res_blocks(1, 1), 24);
    errors += expect_int("blocks 64x255", picture_res_blocks(64, 255), 391680);

    // check the quadrant select and a whole beat
    blocks = '1;
    for (int i = 0; i < 4; i++)
      blocks[12 + i] = quad[i];
    blocks[19] = quad[4];
    blocks[23] = quad[5];
    flags = 24'h00e000;
    errors += expect_int("beat 4", int'(rec_beat(take_quadrant(blocks, 3), quadrant_t8x8(flags, 3), 1'b1, 4, 4,
                                                 {10'h200, 10'h064, 10'h3f8, 10'h000},
                                                 32'hffc83200)), 32'h00ff3c0f);

    // check doubling and saturation
    e1 = 64'h64e8909c47f38064;
    e2 = 64'h83d0017ff9fff000;
    e3 = 64'h10bffffff8000007;
    e4 = 64'h64e890bb87f38064;
    e5 = 64'h64e8907ffff38064;
    e6 = 64'hfc1ffefffc002000;
    d1 = 64'h64e000ffffe700c8;
    d2 = 64'h83dfff0003ffa000;
    d3 = 64'h10bffdfff000000e;
    d5 = 64'h64e000fff7e700c8;
    errors += expect_int("double e1", int'(double_entry(e1) == d1), 1);
    errors += expect_int("double e2", int'(double_entry(e2) == d2), 1);
    errors += expect_int("double e3", int'(double_entry(e3) == d3), 1);
    errors += expect_int("double e4", int'(double_entry(e4) == d1), 1);
    errors += expect_int("double e5", int'(double_entry(e5) == d5), 1);
    errors += expect_int("double e6", int'(double_entry(e6) == e6), 1);

    // check partition and intra
    errors += expect_answer("16x16", motion_answer({e1, e1, e1, e1}), {d1, d1, d1, d1}, 2'd0, 1'b0);
    errors += expect_answer("16x8", motion_answer({e2, e2, e1, e1}), {d2, d2, d1, d1}, 2'd1, 1'b0);
    errors += expect_answer("8x16", motion_answer({e2, e1, e2, e1}), {d2, d1, d2, d1}, 2'd2, 1'b0);
    errors += expect_answer("8x8", motion_answer({e1, e2, e2, e1}), {d1, d2, d2, d1}, 2'd3, 1'b0);
    errors += expect_answer("intra", motion_answer({e3, e3, e3, e3}), {d3, d3, d3, d3}, 2'd0, 1'b1);
    errors += expect_answer("partly intra", motion_answer({e1, e3, e3, e3}), {d1, d3, d3, d3}, 2'd3, 1'b0);
    errors += expect_answer("saturated equal", motion_answer({e4, e1, e4, e1}), {d1, d1, d1, d1}, 2'd0, 1'b0);
    errors += expect_answer("unsaturated", motion_answer({e5, e1, e5, e1}), {d5, d1, d5, d1}, 2'd2, 1'b0);
    entries = {16{e3}};
    entries[4] = e1;
    entries[5] = e1;
    entries[6] = e2;
    entries[7] = e2;
    errors += expect_answer("quadrant 1", mb_answer(entries, 1), {d2, d2, d1, d1}, 2'd1, 1'b0);
    return errors;
  endfunction

endpackage
