// Base residual or motion source

`timescale 1ns/1ps

module ilp_base_source #(
  parameter bit MOTION = 1'b0,
  parameter int WIDTH = 145
) (
  input  logic clk,
  input  logic rst_n,
  output logic valid,
  input  logic ready,
  output logic [WIDTH-1:0] data,
  output int position,
  input  int leader_position,
  input  int north_position
);

  import ilp_bench_pkg::*;

  localparam int PER_MB = MOTION ? MV_ENTRIES : RES_BLOCKS;

  int picture = 0;
  int mb = 0;
  int beat = 0;
  int hold = 0;
  longint next_edge = 0;
  longint beats_sent = 0;
  longint picture_end_cycle = 0;
  logic [31:0] random_state = 32'h1;

  initial begin
    valid = 1'b0;
    data = '0;
    position = 0;
  end

  function automatic int stall_percent();
    return MOTION ? base_mv_stall : base_res_stall;
  endfunction

  // Spread one base macroblock evenly over the time of two enhancement macroblocks
  function automatic int paced_spacing(int index);
    return ((index + 1) * 2 * MB_CYCLES) / PER_MB - (index * 2 * MB_CYCLES) / PER_MB;
  endfunction

  function automatic logic [WIDTH-1:0] beat_data(picture_t pic);
    logic [144:0] word;
    if (MOTION)
      word = 145'(mv_entry(pic, mb % pic.width, mb / pic.width, beat));
    else
      word = {res_flag(pic, mb % pic.width, mb / pic.width, beat),
              res_block(pic, mb % pic.width, mb / pic.width, beat)};
    return word[WIDTH-1:0];
  endfunction

  // Residual that trails motion starts a macroblock only after motion has sent it
  function automatic logic leader_allows();
    if (MOTION || base_res_lag == 0)
      return 1'b1;
    return leader_position > picture * 65536 + mb + base_res_lag - 1;
  endfunction

  // Residual that follows the north stream offers a block once the block FOLLOW_SLACK places before
  // it would have room in its slot, as the input FIFO and the writer's registers hold that many
  // more. The stage slot of base macroblock n is freed by the second enhancement macroblock of base
  // macroblock n-2, and line-buffer slot bx by the odd row of the base row above.
  localparam int FOLLOW_SLACK = 5;

  function automatic logic follow_allows(picture_t pic);
    int index;
    int block_mb;
    int block;
    int bx;
    int by;
    int freed_by;
    int earlier;
    if (MOTION || base_res_follow == 0)
      return 1'b1;
    index = mb * PER_MB + beat - FOLLOW_SLACK;
    if (index < 0)
      return 1'b1;
    block_mb = index / PER_MB;
    block = index % PER_MB;
    bx = block_mb % pic.width;
    by = block_mb / pic.width;
    freed_by = -1;
    if (block_mb >= 2) begin
      earlier = block_mb - 2;
      freed_by = 2 * (earlier / pic.width) * 2 * pic.width + 2 * (earlier % pic.width) + 1;
    end
    if (by >= 1 && block >= 8 && (2 * by - 1) * 2 * pic.width + 2 * bx + 1 > freed_by)
      freed_by = (2 * by - 1) * 2 * pic.width + 2 * bx + 1;
    return north_position > picture * 65536 + freed_by;
  endfunction

  function automatic logic withheld(picture_t pic);
    if (MOTION || base_res_withhold != picture)
      return 1'b0;
    return mb == pic.width * pic.height - 1 && beat == PER_MB - 1;
  endfunction

  function automatic logic may_send();
    picture_t pic;
    if (picture >= picture_count || picture > base_released)
      return 1'b0;
    pic = pictures[picture];
    if ((base_paced != 0 || (!MOTION && base_res_spacing != 0)) && core_cycle < next_edge)
      return 1'b0;
    if (withheld(pic))
      return 1'b0;
    return leader_allows() && follow_allows(pic);
  endfunction

  function automatic int spacing(int index);
    if (!MOTION && base_res_spacing != 0)
      return base_res_spacing;
    return paced_spacing(index);
  endfunction

  // Move to the next beat after a transfer
  task automatic advance();
    picture_t pic;
    pic = pictures[picture];
    beats_sent++;
    beat++;
    if (beat == PER_MB) begin
      beat = 0;
      mb++;
      if (mb == pic.width * pic.height) begin
        mb = 0;
        picture++;
        picture_end_cycle = core_cycle;
      end
    end
    position = picture * 65536 + mb;
  endtask

  always @(posedge clk) begin
    logic stall;
    if (!rst_n) begin
      valid <= #(skew_ns) 1'b0;
      if (!MOTION)
        ready_picture = -1;
      picture = resume_picture;
      mb = 0;
      beat = 0;
      hold = 0;
      next_edge = 0;
      position = picture * 65536;
    end else begin
      // A picture without residual prediction takes its blocks as they come
      if (!MOTION && ready_picture == picture && core_cycle >= ready_from && ready !== 1'b1)
        fail($sformatf("base_res_ready low with block %0d of picture %0d due", mb * PER_MB + beat, picture));
      if (valid && ready)
        advance();

      // Choose the next beat once the current one has gone
      if (!valid || ready) begin
        stall = !may_send();
        if (!stall)
          stall_cycle(random_state, hold, stall_percent(), 6, stall);
        if (stall) begin
          valid <= #(skew_ns) 1'b0;
        end else begin
          valid <= #(skew_ns) 1'b1;
          data <= #(skew_ns) beat_data(pictures[picture]);
          next_edge = core_cycle + spacing(beat);
        end
      end
    end
  end

endmodule
