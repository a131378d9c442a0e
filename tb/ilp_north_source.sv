// Enhancement stream source

`timescale 1ns/1ps

module ilp_north_source (
  input  logic clk,
  input  logic rst_n,
  output logic valid,
  input  logic ready,
  output logic [ilp_bench_pkg::LANES*10-1:0] res,
  output logic [ilp_bench_pkg::LANES*8-1:0] pred,
  output logic res_pred,
  output logic last,
  output int position,
  input  int answer_position
);

  import ilp_bench_pkg::*;

  int picture = 0;
  int mb = 0;
  int beat = 0;
  int hold = 0;
  longint beats_sent = 0;
  logic [31:0] random_state = 32'h2;

  initial begin
    valid = 1'b0;
    res = '0;
    pred = '0;
    res_pred = 1'b0;
    last = 1'b0;
    position = 0;
  end

  // A decoder that requests two macroblocks ahead holds macroblock m until answer m+2 is in
  function automatic logic answers_allow(picture_t pic);
    int needed;
    if (pic.request != REQUEST_AHEAD || beat != 0)
      return 1'b1;
    needed = mb + 3;
    if (needed > picture_mbs(picture))
      needed = picture_mbs(picture);
    return answer_position >= picture * 65536 + needed;
  endfunction

  function automatic logic may_send();
    if (picture >= picture_count || picture > north_released)
      return 1'b0;
    if (stream_mb_limit >= 0 && mb >= stream_mb_limit)
      return 1'b0;
    return answers_allow(pictures[picture]);
  endfunction

  task automatic advance();
    if (first_north_cycle < 0)
      first_north_cycle = core_cycle;
    beats_sent++;
    if (beat == 0)
      position = picture * 65536 + mb + 1;
    beat++;
    if (beat == BEATS) begin
      beat = 0;
      mb++;
      if (mb == picture_mbs(picture)) begin
        mb = 0;
        picture++;
        position = picture * 65536;
      end
    end
  endtask

  task automatic offer();
    picture_t pic;
    pic = pictures[picture];
    valid <= #(skew_ns) 1'b1;
    res <= #(skew_ns) enh_res(pic, mb, beat);
    pred <= #(skew_ns) enh_pred(pic, mb, beat);
    res_pred <= #(skew_ns) enh_flag_wire(pic, mb, beat);
    last <= #(skew_ns) enh_last_wire(pic, mb, beat);
  endtask

  always @(posedge clk) begin
    logic stall;
    if (!rst_n) begin
      valid <= #(skew_ns) 1'b0;
      picture = resume_picture;
      mb = 0;
      beat = 0;
      hold = 0;
      position = picture * 65536;
    end else begin
      if (valid && ready)
        advance();

      // Choose the next beat once the current one has gone
      if (!valid || ready) begin
        stall = !may_send();
        if (!stall)
          stall_cycle(random_state, hold, north_stall, 6, stall);
        if (stall) begin
          valid <= #(skew_ns) 1'b0;
        end else begin
          offer();
        end
      end
    end
  end

endmodule
