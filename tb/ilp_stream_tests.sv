// Stream tests

`timescale 1ns/1ps

module ilp_stream_tests (
  input logic clk
);

  import ilp_model_pkg::*;
  import ilp_bench_pkg::*;

  task automatic run(string test, output logic found);
    found = 1'b1;
    case (test)
      "workload": workload();
      "partial": partial();
      "partial_on": partial_on();
      "idle": idle();
      "paced": paced();
      "motion": motion();
      "late": late();
      "stalls": stalls();
      "width": width();
      default: found = 1'b0;
    endcase
  endtask

  // Run pictures one after another, each started once the previous one is done
  task automatic run_all(int first, int last_index);
    for (int p = first; p <= last_index; p++)
      tb_bestla_ilp.u_seq.run_picture(p);
  endtask

  // Run one picture with nothing held back and report its rate
  task automatic full_rate(int p);
    first_north_cycle = -1;
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    tb_bestla_ilp.u_seq.run_picture(p);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    tb_bestla_ilp.u_seq.report_rate(p, p, 1'b1);
  endtask

  // Full load: back-to-back macroblocks, residual prediction and a request in every one
  task automatic workload();
    int model_errors;
    model_errors = self_test();
    errors += model_errors;
    $display("model self-test: %0d errors", model_errors);
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    full_rate(add_picture(8, 2, run_seed, RES_PRED_ON, REQUEST_FREE));
  endtask

  // Partial load: the same traffic with residual prediction off in every macroblock and in
  // PICTURE, over three base rows; the base source still offers every block
  task automatic partial();
    tb_bestla_ilp.u_seq.reg_write(REG_PICTURE, 32'h0);
    full_rate(add_picture(8, 3, run_seed, RES_PRED_OFF, REQUEST_FREE));
  endtask

  // Partial load with PICTURE.RES_PRED left at 1, so only the per-macroblock savings apply
  task automatic partial_on();
    full_rate(add_picture(8, 3, run_seed, RES_PRED_OFF, REQUEST_FREE));
  endtask

  // No traffic after configuration: no valid, no request taken, no output moves
  task automatic idle();
    logic [511:0] snapshot;
    logic [511:0] now;
    tb_bestla_ilp.u_seq.reg_write(REG_SIZE, 32'h0002_0004);
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME_ERROR | IRQ_SIZE_ERROR);
    tb_bestla_ilp.u_seq.core_cycles(20);
    snapshot = tb_bestla_ilp.port_outputs();
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      now = tb_bestla_ilp.port_outputs();
      if (now !== snapshot) begin
        fail($sformatf("outputs moved while idle: %h", now ^ snapshot));
        snapshot = now;
      end
      if (tb_bestla_ilp.mv_req_ready !== 1'b0 || tb_bestla_ilp.irq !== 1'b0)
        fail("mv_req_ready or irq high while idle");
      if (i % 1000 == 999)
        $display("[%0d ns] idle: %0d cycles", $time, i + 1);
    end
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    tb_bestla_ilp.u_seq.reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after idle");
    tb_bestla_ilp.u_seq.reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after idle");
    tb_bestla_ilp.u_seq.reg_expect(REG_SIZE, 32'h0002_0004, 32'hffff_ffff, "SIZE after idle");
  endtask

  // Base source at exactly the required rate
  task automatic paced();
    int p;
    p = add_picture(4, 2, run_seed, RES_PRED_RANDOM, REQUEST_FREE);
    base_paced = 1;
    first_north_cycle = -1;
    tb_bestla_ilp.u_seq.run_picture(p);
    tb_bestla_ilp.u_seq.report_rate(p, p, 1'b1);
  endtask

  // Requests ahead of the north stream, after each answer, in bursts and free running
  task automatic motion();
    int first;
    int last_index;
    first = add_picture(3, 2, run_seed, RES_PRED_RANDOM, REQUEST_AHEAD);
    void'(add_picture(2, 2, run_seed + 1, RES_PRED_RANDOM, REQUEST_AFTER_ANSWER));
    void'(add_picture(3, 2, run_seed + 2, RES_PRED_ON, REQUEST_BURST));
    last_index = add_picture(2, 2, run_seed + 3, RES_PRED_RANDOM, REQUEST_FREE);
    run_all(first, last_index);
    $display("motion: largest answer delay %0d cycles", max_motion_latency);
  endtask

  // A requester that lags, one that runs ahead in a narrow picture, and base data sent early
  task automatic late();
    int first;
    int last_index;
    longint sent_before;
    first = add_picture(3, 3, run_seed, RES_PRED_RANDOM, REQUEST_LATE);
    void'(add_picture(1, 3, run_seed + 1, RES_PRED_RANDOM, REQUEST_AHEAD));
    last_index = add_picture(2, 2, run_seed + 2, RES_PRED_RANDOM, REQUEST_FREE);
    for (int p = first; p <= last_index; p++) begin
      sent_before = tb_bestla_ilp.u_base_res.beats_sent + tb_bestla_ilp.u_base_mv.beats_sent;
      tb_bestla_ilp.u_seq.start_picture(p, 1);
      tb_bestla_ilp.u_seq.finish_picture(p);
      tb_bestla_ilp.u_seq.core_cycles(300);
      $display("[%0d ns] late: %0d base beats taken during picture %0d and the gap after it", $time,
               tb_bestla_ilp.u_base_res.beats_sent + tb_bestla_ilp.u_base_mv.beats_sent - sent_before, p);
    end
  endtask

  // Random stalls on every port, and a long hold of rec_ready
  task automatic stalls();
    int first;
    int last_index;
    base_res_stall = 20 + 10 * (run_seed % 3);
    base_mv_stall = 30;
    north_stall = 15 + 10 * (run_seed % 2);
    rec_stall = 30;
    request_stall = 35;
    tb_bestla_ilp.u_axi.bready_delay = run_seed % 4;
    tb_bestla_ilp.u_axi.rready_delay = 1 + run_seed % 3;
    first = add_picture(3, 2, run_seed, RES_PRED_RANDOM, REQUEST_FREE);
    last_index = add_picture(2, 3, run_seed + 1, RES_PRED_RANDOM, REQUEST_FREE);

    // Fill every buffer behind a long output stall
    tb_bestla_ilp.u_seq.start_picture(first, 0);
    while (tb_bestla_ilp.rec_position < first * 65536 + 5)
      @(posedge clk);
    rec_hold_low = 1;
    tb_bestla_ilp.u_seq.core_cycles(400);
    rec_hold_low = 0;
    tb_bestla_ilp.u_seq.finish_picture(first);

    tb_bestla_ilp.u_seq.run_picture(last_index);
  endtask

  // Pictures one base macroblock wide and 64 wide
  task automatic width();
    int narrow;
    int wide;
    narrow = add_picture(1, 4, run_seed, RES_PRED_EVEN_OFF, REQUEST_FREE);
    wide = add_picture(64, 1, run_seed + 1, RES_PRED_RANDOM, REQUEST_FREE);
    base_res_lag = 1;
    tb_bestla_ilp.u_seq.run_picture(narrow);
    base_res_lag = 0;
    tb_bestla_ilp.u_seq.run_picture(wide);
  endtask

endmodule
