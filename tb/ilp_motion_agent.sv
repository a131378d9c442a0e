// Motion requester and answer checker

`timescale 1ns/1ps

module ilp_motion_agent (
  input  logic clk,
  input  logic rst_n,
  input  logic in_reset,
  input  logic live,
  output logic req_valid,
  input  logic req_ready,
  input  logic ans_valid,
  input  logic ans_intra,
  input  logic [1:0] ans_part,
  input  logic [255:0] ans_entry,
  input  int north_position,
  output int position
);

  import ilp_model_pkg::*;
  import ilp_bench_pkg::*;

  localparam int LATENCY = 4;

  int request_picture = 0;
  int request_mb = 0;
  int answer_picture = 0;
  int answer_mb = 0;
  int hold = 0;
  logic [31:0] random_state = 32'h4;

  // Acceptance edges of the requests still waiting for their answers
  longint accepted [16];
  int head = 0;
  int pending = 0;

  logic judged = 1'b0;
  logic held_intra = 1'b0;
  logic [1:0] held_part = '0;
  logic [255:0] held_entry = '0;

  initial begin
    req_valid = 1'b0;
    position = 0;
    for (int i = 0; i < 16; i++)
      accepted[i] = 0;
  end

  task automatic check_answer();
    picture_t pic;
    answer_t expected;
    longint latency;
    if (pending == 0) begin
      fail("motion answer without a request");
      return;
    end
    latency = core_cycle - accepted[head];
    head = (head + 1) % 16;
    pending--;
    if (latency != LATENCY)
      fail($sformatf("motion answer %0d cycles after its request, expected %0d", latency, LATENCY));
    if (int'(latency) > max_motion_latency)
      max_motion_latency = int'(latency);
    pic = pictures[answer_picture];
    expected = expected_answer(pic, answer_mb);
    if (ans_entry !== expected.entries || ans_part !== expected.part || ans_intra !== expected.intra)
      fail($sformatf("motion picture %0d mb %0d: part %0d intra %b entries %h, expected part %0d intra %b entries %h",
                     answer_picture, answer_mb, ans_part, ans_intra, ans_entry, expected.part,
                     expected.intra, expected.entries));
    answers++;
    last_answer_cycle = core_cycle;
    answer_mb++;
    if (answer_mb == picture_mbs(answer_picture)) begin
      answer_mb = 0;
      answer_picture++;
    end
    position = answer_picture * 65536 + answer_mb;
  endtask

  // Decide whether the next request may be raised in the coming cycle
  function automatic logic may_request();
    picture_t pic;
    int row_start;
    int needed;
    if (request_picture >= picture_count || request_picture > north_released)
      return 1'b0;
    if (stream_mb_limit >= 0 && request_mb >= stream_mb_limit)
      return 1'b0;
    pic = pictures[request_picture];
    row_start = request_mb - request_mb % (2 * pic.width);
    case (pic.request)
      REQUEST_AFTER_ANSWER:
        return pending == 0 && (ans_valid || request_mb == 0);
      REQUEST_LATE: begin
        if (request_mb != row_start || (request_mb / (2 * pic.width)) % 2 == 0)
          return 1'b1;
        needed = row_start + 5;
        if (needed > picture_mbs(request_picture))
          needed = picture_mbs(request_picture);
        return north_position >= request_picture * 65536 + needed;
      end
      REQUEST_AHEAD:
        return north_position >= request_picture * 65536 + request_mb - 2;
      REQUEST_BURST: begin
        if (request_mb % 2 == 1 || (request_mb / (2 * pic.width)) % 2 == 0)
          return 1'b1;
        return north_position > request_picture * 65536 + request_mb;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic advance_request();
    request_mb++;
    if (request_mb == picture_mbs(request_picture)) begin
      request_mb = 0;
      request_picture++;
    end
  endtask

  always @(posedge clk) begin
    logic stall;
    if (!rst_n) begin
      req_valid <= #(skew_ns) 1'b0;
      request_picture = resume_picture;
      request_mb = 0;
      answer_picture = resume_picture;
      answer_mb = 0;
      pending = 0;
      hold = 0;
      position = answer_picture * 65536;
    end

    // Check reset values, answers and the hold rule
    if (in_reset && (req_ready !== 1'b0 || ans_valid !== 1'b0))
      fail($sformatf("mv_req_ready %b or mv_ans_valid %b is not 0 in reset", req_ready, ans_valid));
    if (live) begin
      if ($isunknown(req_ready) || $isunknown(ans_valid))
        fail("motion handshake unknown");

      // Nothing can be prefetched for a picture that has not been started
      if (req_ready && request_picture > start_written)
        fail($sformatf("mv_req_ready high before picture %0d was started", request_picture));
      if (req_valid && req_ready) begin
        accepted[(head + pending) % 16] = core_cycle;
        pending++;
        advance_request();
      end
      if (ans_valid)
        check_answer();
      else if (judged && (ans_intra !== held_intra || ans_part !== held_part || ans_entry !== held_entry))
        fail("motion answer outputs changed between answers");
      if (pending > 0 && core_cycle - accepted[head] > LATENCY) begin
        fail($sformatf("no motion answer %0d cycles after a request", LATENCY));
        head = (head + 1) % 16;
        pending--;
      end
    end
    judged = live || in_reset;
    held_intra = ans_intra;
    held_part = ans_part;
    held_entry = ans_entry;

    // Raise or keep the request
    if (rst_n && (!req_valid || req_ready)) begin
      stall = 1'b1;
      if (may_request())
        stall_cycle(random_state, hold, request_stall, 8, stall);
      req_valid <= #(skew_ns) !stall;
    end
  end

endmodule
