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

  // Partial load: the workload's traffic with residual prediction off in every macroblock and in
  // PICTURE. The base residual source offers every block at the pace that the workload's slots allow.
  task automatic partial();
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    base_res_follow = 1;
    full_rate(add_picture(8, 2, run_seed, RES_PRED_OFF, REQUEST_FREE, 0));
  endtask

  // The same with PICTURE.RES_PRED at 1, so that only the macroblocks save power
  task automatic partial_on();
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    base_res_follow = 1;
    full_rate(add_picture(8, 2, run_seed, RES_PRED_OFF, REQUEST_FREE, 1));
  endtask

  // No traffic after configuration: no valid, no request taken, no output moves
  task automatic idle();
    logic [511:0] snapshot;
    logic [511:0] now;
    tb_bestla_ilp.u_seq.reg_write(REG_SIZE, 32'h0002_0004);
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_ENABLE, IRQ_BITS);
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
    tb_bestla_ilp.u_seq.reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_BITS, "IRQ_STATUS after idle");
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
    base_paced = 0;
    slow_base();
    short_base();
  endtask

  // A picture without residual prediction ends with its last base block, however slow the base
  // residual source. While a block is due, BUSY stays high, DONE clear, a START is dropped and
  // bist_en waits. DONE and BUSY follow the last block within DONE_CYCLES, then BIST mode.
  task automatic slow_base();
    int p;
    int total;
    int reads;
    int polls;
    longint sent_before;
    longint released;
    logic [31:0] status;
    logic [31:0] events;
    p = add_picture(2, 2, run_seed + 1, RES_PRED_RANDOM, REQUEST_FREE, 0);
    total = picture_res_total(p);
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    base_res_spacing = 3 * 2 * MB_CYCLES / RES_BLOCKS;
    base_res_withhold = p;
    sent_before = tb_bestla_ilp.u_base_res.beats_sent;
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    while (tb_bestla_ilp.rec_position < (p + 1) * 65536 || tb_bestla_ilp.answer_position < (p + 1) * 65536)
      @(posedge clk);
    if (tb_bestla_ilp.u_base_res.beats_sent - sent_before >= total - 1)
      fail("base residual source no slower than the north stream");
    $display("[%0d ns] paced: outputs of picture %0d done with %0d of %0d base blocks taken", $time, p,
             tb_bestla_ilp.u_base_res.beats_sent - sent_before, total);

    // Poll while blocks are due, with a START and bist_en beside them and the last block held back
    tb_bestla_ilp.u_bist.set_enable(1'b1);
    tb_bestla_ilp.u_seq.reg_write(REG_CTRL, 32'h1);
    reads = 0;
    while (tb_bestla_ilp.u_base_res.beats_sent - sent_before < total - 1 || reads < 20) begin
      tb_bestla_ilp.u_seq.reg_read(REG_STATUS, status);
      if ((status & (STATUS_BUSY | STATUS_BIST)) != STATUS_BUSY)
        fail($sformatf("STATUS %08h with %0d base blocks of picture %0d due", status,
                       total - (tb_bestla_ilp.u_base_res.beats_sent - sent_before), p));
      if (tb_bestla_ilp.irq !== 1'b0)
        fail("DONE raised before the last base block");
      reads++;
    end
    tb_bestla_ilp.u_seq.reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_DONE | IRQ_SIZE_ERROR, "DONE before the last base block");

    // Release the last block
    base_res_withhold = -1;
    while (tb_bestla_ilp.u_base_res.position < (p + 1) * 65536)
      @(posedge clk);
    released = core_cycle;
    tb_bestla_ilp.u_seq.core_cycles(DONE_CYCLES);
    tb_bestla_ilp.u_seq.reg_expect(REG_STATUS, 32'h0, STATUS_BUSY, "BUSY after the last base block");
    if (tb_bestla_ilp.irq !== 1'b1)
      fail("no DONE after the last base block");
    events = picture_events(p);
    tb_bestla_ilp.u_seq.reg_expect(REG_IRQ_STATUS, events, IRQ_BITS, "IRQ_STATUS after the last base block");
    tb_bestla_ilp.u_seq.reg_write(REG_IRQ_STATUS, events);
    tb_bestla_ilp.u_seq.note_finished(p);
    base_res_spacing = 0;

    // Enter BIST mode now, and leave it; the dropped START starts nothing
    polls = 0;
    status = '0;
    while ((status & STATUS_BIST) == 0 && polls < 20) begin
      tb_bestla_ilp.u_seq.reg_read(REG_STATUS, status);
      polls++;
    end
    if ((status & (STATUS_BUSY | STATUS_BIST)) != STATUS_BIST)
      fail($sformatf("STATUS %08h after the last base block with bist_en high", status));
    tb_bestla_ilp.u_bist.set_enable(1'b0);
    tb_bestla_ilp.u_seq.axi_cycles(20);
    tb_bestla_ilp.u_seq.reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after BIST and the dropped START");
    $display("[%0d ns] paced: picture %0d ended with its last base block in cycle %0d, %0d reads after its outputs",
             $time, p, released, reads);
  endtask

  // A picture without residual prediction whose base source stops short does not end, and a core
  // reset ends it without DONE
  task automatic short_base();
    int p;
    int next;
    p = add_picture(1, 1, run_seed + 2, RES_PRED_OFF, REQUEST_FREE, 0);
    base_res_withhold = p;
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    while (tb_bestla_ilp.rec_position < (p + 1) * 65536 || tb_bestla_ilp.answer_position < (p + 1) * 65536)
      @(posedge clk);
    tb_bestla_ilp.u_seq.core_cycles(200);
    tb_bestla_ilp.u_seq.reg_expect(REG_STATUS, STATUS_BUSY, 32'h7, "picture short of its last base block");
    next = add_picture(1, 1, run_seed + 3, RES_PRED_RANDOM, REQUEST_FREE, 1);
    resume_picture = next;
    base_released = next;
    north_released = next;
    tb_bestla_ilp.u_seq.core_reset(4, 0, period_ns / 4);
    base_res_withhold = -1;
    tb_bestla_ilp.u_seq.reg_expect(REG_STATUS, 32'h0, STATUS_BUSY, "picture short of a block after a core reset");
    tb_bestla_ilp.u_seq.reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_BITS, "no DONE for a picture short of a block");
    tb_bestla_ilp.u_seq.run_picture(next);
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

  // Change PICTURE between pictures while the base source runs a picture ahead, so that blocks
  // of the next picture wait in the FIFO while one without residual prediction discards its own
  task automatic control_ahead();
    int first;
    int last_index;
    first = add_picture(2, 2, run_seed + 3, RES_PRED_RANDOM, REQUEST_FREE, 0);
    void'(add_picture(3, 1, run_seed + 4, RES_PRED_RANDOM, REQUEST_FREE, 1));
    void'(add_picture(1, 2, run_seed + 5, RES_PRED_OFF, REQUEST_FREE, 0));
    void'(add_picture(2, 1, run_seed + 6, RES_PRED_RANDOM, REQUEST_LATE, 0));
    last_index = add_picture(1, 1, run_seed + 7, RES_PRED_ON, REQUEST_FREE, 1);
    for (int p = first; p <= last_index; p++) begin
      tb_bestla_ilp.u_seq.start_picture(p, 1);
      tb_bestla_ilp.u_seq.finish_picture(p);
    end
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
    control_ahead();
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

  // Pictures one base macroblock wide and 64 wide, and narrow ones without residual prediction
  task automatic width();
    int narrow;
    int wide;
    int narrow_off;
    int single_off;
    int single_on;
    narrow = add_picture(1, 4, run_seed, RES_PRED_EVEN_OFF, REQUEST_FREE);
    wide = add_picture(64, 1, run_seed + 1, RES_PRED_RANDOM, REQUEST_FREE);
    narrow_off = add_picture(1, 3, run_seed + 2, RES_PRED_RANDOM, REQUEST_FREE, 0);
    single_off = add_picture(1, 1, run_seed + 3, RES_PRED_RANDOM, REQUEST_FREE, 0);
    single_on = add_picture(1, 1, run_seed + 4, RES_PRED_ON, REQUEST_FREE, 1);
    base_res_lag = 1;
    tb_bestla_ilp.u_seq.run_picture(narrow);
    base_res_lag = 0;
    tb_bestla_ilp.u_seq.run_picture(wide);
    tb_bestla_ilp.u_seq.run_picture(narrow_off);

    // Let the base source run into the next picture during the 1x1 one
    tb_bestla_ilp.u_seq.start_picture(single_off, 1);
    tb_bestla_ilp.u_seq.finish_picture(single_off);
    tb_bestla_ilp.u_seq.run_picture(single_on);
  endtask

endmodule
