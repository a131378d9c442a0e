// Bestla-ILP testbench package

`timescale 1ns/1ps

package ilp_bench_pkg;

  import ilp_model_pkg::*;

  localparam int LANES = 2;
  localparam int BEATS = 384 / LANES;
  localparam int MB_CYCLES = BEATS + 32;
  localparam int RATE_LIMIT = 245;
  localparam int RES_BLOCKS = 24;
  localparam int MV_ENTRIES = 16;
  localparam int MAX_PICTURES = 64;

  // Core cycles from the last output of a picture to DONE and BUSY low, at the most
  localparam int DONE_CYCLES = 8;

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h004;
  localparam int REG_SIZE = 'h008;
  localparam int REG_STATUS = 'h00c;
  localparam int REG_IRQ_STATUS = 'h010;
  localparam int REG_IRQ_ENABLE = 'h014;
  localparam int REG_PICTURE = 'h018;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_BIST = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_FRAME_ERROR = 32'h2;
  localparam logic [31:0] IRQ_SIZE_ERROR = 32'h4;
  localparam logic [31:0] SIZE_FIELDS = 32'h00ff_007f;

  // Residual prediction pattern of a picture
  localparam int RES_PRED_RANDOM = 0;
  localparam int RES_PRED_ON = 1;
  localparam int RES_PRED_OFF = 2;
  localparam int RES_PRED_EVEN_OFF = 3;

  // Motion requester behaviour of a picture
  localparam int REQUEST_FREE = 0;
  localparam int REQUEST_AHEAD = 1;
  localparam int REQUEST_AFTER_ANSWER = 2;
  localparam int REQUEST_LATE = 3;
  localparam int REQUEST_BURST = 4;

  typedef struct packed {
    int width;
    int height;
    int seed;
    int res_pred;
    int request;
    int bad_last;
  } picture_t;

  // Picture list, walked in order by every source and checker
  picture_t pictures [MAX_PICTURES];
  int picture_count = 0;

  // Highest picture each source may send, set by the test
  int base_released = -1;
  int north_released = -1;

  // Picture every agent returns to after a core reset
  int resume_picture = 0;

  // Last picture for which a START was written
  int start_written = -1;

  // Stall settings in percent, paced base source and residual lag
  int base_res_stall = 0;
  int base_mv_stall = 0;
  int north_stall = 0;
  int rec_stall = 0;
  int request_stall = 0;
  int rec_hold_low = 0;
  int base_paced = 0;
  int base_res_lag = 0;

  // Progress, each written by one agent
  longint core_cycle = 0;
  longint rec_beats = 0;
  longint answers = 0;
  longint first_north_cycle = -1;
  longint last_rec_cycle = 0;
  longint last_answer_cycle = 0;
  int max_motion_latency = 0;

  // Pictures the test saw to their end, and the last of them
  int pictures_finished = 0;
  int last_finished = -1;
  int run_seed = 1;
  string test_name = "";

  real period_ns = 8.333;

  // Every input changes this long after a clock edge, never at it, because a flop behind a clock
  // gate is evaluated later in the same time step and would otherwise take the new value
  real skew_ns = 8.333 / 8;
  longint watchdog_cycles = 400000;
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s", what);
  endfunction

  function automatic int add_picture(int width, int height, int seed, int res_pred, int request);
    picture_t pic;
    pic.width = width;
    pic.height = height;
    pic.seed = seed;
    pic.res_pred = res_pred;
    pic.request = request;
    pic.bad_last = -1;
    pictures[picture_count] = pic;
    picture_count++;
    return picture_count - 1;
  endfunction

  function automatic void set_bad_last(int index, int mb);
    picture_t pic;
    pic = pictures[index];
    pic.bad_last = mb;
    pictures[index] = pic;
  endfunction

  function automatic int picture_mbs(int index);
    picture_t pic;
    pic = pictures[index];
    return 4 * pic.width * pic.height;
  endfunction

  // Stall draws of the agents

  task automatic next_random(inout logic [31:0] state, output int value);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    value = int'(state[30:0]);
  endtask

  // Drop a valid now and then, mostly for one cycle and sometimes for a few
  task automatic stall_cycle(inout logic [31:0] state, inout int hold, input int percent, input int longest,
                             output logic stall);
    int value;
    stall = 1'b1;
    if (hold > 0) begin
      hold--;
      return;
    end
    next_random(state, value);
    if (value % 100 >= percent) begin
      stall = 1'b0;
      return;
    end
    next_random(state, value);
    if (value % 4 == 0) begin
      next_random(state, value);
      hold = value % longest;
    end
  endtask

  // Content hash

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] hash(int seed, int a, int b, int c, int d);
    logic [31:0] h;
    h = mix(32'(seed) ^ 32'h9e3779b9);
    h = mix(h ^ 32'(a));
    h = mix(h ^ 32'(b) ^ 32'h27d4eb2f);
    h = mix(h ^ 32'(c) ^ 32'h165667b1);
    h = mix(h ^ 32'(d));
    return h;
  endfunction

  // Draw a value from a few styles so that the extremes come up often
  function automatic int draw(logic [31:0] h, int low, int high, int spread);
    int span;
    span = high - low + 1;
    case (h[2:0])
      3'd0: return high;
      3'd1: return low;
      3'd2, 3'd3: return int'(h[31:8] % 24'(span)) + low;
      default: return int'(h[31:8] % 24'(2 * spread + 1)) - spread;
    endcase
  endfunction

  // Base residual stream

  function automatic logic [143:0] res_block(picture_t pic, int bx, int by, int k);
    logic [143:0] block;
    logic [31:0] style;
    int value;
    style = hash(pic.seed, 1, bx, by, k);
    block = '0;
    for (int i = 0; i < 16; i++) begin
      case (style[1:0])
        2'd0: value = 0;
        2'd1: value = draw(hash(pic.seed, 2, bx * 256 + by, k, i), -256, 255, 8);
        default: value = draw(hash(pic.seed, 2, bx * 256 + by, k, i), -256, 255, 40);
      endcase
      block[9*i +: 9] = 9'(value);
    end
    return block;
  endfunction

  // Every block carries a random flag, although only the first of a quadrant counts
  function automatic logic res_flag(picture_t pic, int bx, int by, int k);
    logic [31:0] h;
    h = hash(pic.seed, 3, bx, by, k);
    return h[5];
  endfunction

  function automatic base_blocks_t base_blocks(picture_t pic, int bx, int by);
    base_blocks_t blocks;
    for (int k = 0; k < RES_BLOCKS; k++)
      blocks[k] = res_block(pic, bx, by, k);
    return blocks;
  endfunction

  function automatic logic [23:0] base_flags(picture_t pic, int bx, int by);
    logic [23:0] flags;
    for (int k = 0; k < RES_BLOCKS; k++)
      flags[k] = res_flag(pic, bx, by, k);
    return flags;
  endfunction

  // Base motion stream

  function automatic logic [63:0] make_entry(int seed, int bx, int by, int q, int slot, logic intra);
    logic [63:0] entry;
    logic [31:0] h;
    h = hash(seed, 5, bx * 256 + by, q, slot);
    entry[13:0] = 14'(draw(hash(seed, 6, bx * 256 + by, q, slot), -8192, 8191, 100));
    entry[26:14] = 13'(draw(hash(seed, 7, bx * 256 + by, q, slot), -4096, 4095, 100));
    entry[40:27] = 14'(draw(hash(seed, 8, bx * 256 + by, q, slot), -8192, 8191, 3000));
    entry[53:41] = 13'(draw(hash(seed, 9, bx * 256 + by, q, slot), -4096, 4095, 3000));
    entry[61:54] = h[15:8];
    entry[63:62] = intra ? 2'b00 : h[17:16];
    return entry;
  endfunction

  // Quadrant patterns give every partition, intra, and entries equal only after saturation
  function automatic logic [63:0] mv_entry(picture_t pic, int bx, int by, int i);
    logic [31:0] pattern;
    logic [63:0] entry;
    int q;
    int position;
    q = i / 4;
    position = i % 4;
    pattern = hash(pic.seed, 4, bx, by, q);
    case (pattern[2:0])
      3'd0, 3'd1: entry = make_entry(pic.seed, bx, by, q, 0, 1'b0);
      3'd2: entry = make_entry(pic.seed, bx, by, q, position / 2, 1'b0);
      3'd3: entry = make_entry(pic.seed, bx, by, q, position % 2, 1'b0);
      3'd4: entry = make_entry(pic.seed, bx, by, q, position, 1'b0);
      3'd5: begin
        entry = make_entry(pic.seed, bx, by, q, 0, 1'b0);
        entry[13:0] = 14'(4096 + int'(hash(pic.seed, 10, bx, by, i) % 4096));
        if (pattern[8])
          entry[13:0] = -entry[13:0];
      end
      3'd6: entry = make_entry(pic.seed, bx, by, q, pattern[9] ? 0 : position, 1'b1);
      default: entry = make_entry(pic.seed, bx, by, q, position, pattern[10 + position]);
    endcase
    return entry;
  endfunction

  function automatic base_entries_t base_entries(picture_t pic, int bx, int by);
    base_entries_t entries;
    for (int i = 0; i < MV_ENTRIES; i++)
      entries[i] = mv_entry(pic, bx, by, i);
    return entries;
  endfunction

  // Enhancement stream, macroblock m of the picture in raster order

  function automatic logic enh_res_pred(picture_t pic, int m);
    logic [31:0] h;
    int row;
    row = m / (2 * pic.width);
    h = hash(pic.seed, 11, m, 0, 0);
    case (pic.res_pred)
      RES_PRED_ON: return 1'b1;
      RES_PRED_OFF: return 1'b0;
      RES_PRED_EVEN_OFF: return (row % 2 == 1) ? h[4] : 1'b0;
      default: return h[4] | h[5];
    endcase
  endfunction

  // The flag is driven at random on every beat but the first, where it counts
  function automatic logic enh_flag_wire(picture_t pic, int m, int beat);
    logic [31:0] h;
    if (beat == 0)
      return enh_res_pred(pic, m);
    h = hash(pic.seed, 12, m, beat, 0);
    return h[7];
  endfunction

  function automatic logic [LANES*10-1:0] enh_res(picture_t pic, int m, int beat);
    logic [LANES*10-1:0] residual;
    for (int l = 0; l < LANES; l++)
      residual[10*l +: 10] = 10'(draw(hash(pic.seed, 13, m, beat, l), -512, 511, 60));
    return residual;
  endfunction

  function automatic logic [LANES*8-1:0] enh_pred(picture_t pic, int m, int beat);
    logic [LANES*8-1:0] pred;
    logic [31:0] h;
    for (int l = 0; l < LANES; l++) begin
      h = hash(pic.seed, 14, m, beat, l);
      case (h[2:0])
        3'd0: pred[8*l +: 8] = 8'd255;
        3'd1: pred[8*l +: 8] = 8'd0;
        default: pred[8*l +: 8] = h[15:8];
      endcase
    end
    return pred;
  endfunction

  // The last beat of a macroblock, wrong on purpose in one macroblock of a picture
  function automatic logic enh_last_wire(picture_t pic, int m, int beat);
    if (m == pic.bad_last)
      return beat == BEATS / 2;
    return beat == BEATS - 1;
  endfunction

  // Expected values

  function automatic int mb_quadrant(picture_t pic, int m);
    int ex;
    int ey;
    ex = m % (2 * pic.width);
    ey = m / (2 * pic.width);
    return 2 * (ey % 2) + ex % 2;
  endfunction

  function automatic int mb_base_x(picture_t pic, int m);
    return (m % (2 * pic.width)) / 2;
  endfunction

  function automatic int mb_base_y(picture_t pic, int m);
    return m / (4 * pic.width);
  endfunction

  function automatic quadrant_t mb_base_area(picture_t pic, int m);
    return take_quadrant(base_blocks(pic, mb_base_x(pic, m), mb_base_y(pic, m)), mb_quadrant(pic, m));
  endfunction

  function automatic logic mb_t8x8(picture_t pic, int m);
    return quadrant_t8x8(base_flags(pic, mb_base_x(pic, m), mb_base_y(pic, m)), mb_quadrant(pic, m));
  endfunction

  function automatic logic [LANES*8-1:0] expected_beat(picture_t pic, int m, int beat, quadrant_t quad,
                                                      logic t8x8);
    logic [63:0] result;
    result = rec_beat(quad, t8x8, enh_res_pred(pic, m), LANES, beat, 80'(enh_res(pic, m, beat)),
                      64'(enh_pred(pic, m, beat)));
    return result[LANES*8-1:0];
  endfunction

  function automatic answer_t expected_answer(picture_t pic, int m);
    return mb_answer(base_entries(pic, mb_base_x(pic, m), mb_base_y(pic, m)), mb_quadrant(pic, m));
  endfunction

endpackage
