// Control tests

`timescale 1ns/1ps

module ilp_control_tests (
  input logic clk
);

  import ilp_bench_pkg::*;

  task automatic run(string test, output logic found);
    found = 1'b1;
    case (test)
      "registers": registers();
      "resets": resets();
      "bist": bist();
      default: found = 1'b0;
    endcase
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    tb_bestla_ilp.u_seq.reg_write(address, data);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    tb_bestla_ilp.u_seq.reg_read(address, data);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    tb_bestla_ilp.u_seq.reg_expect(address, expected, mask, what);
  endtask

  task automatic expect_irq(logic level, string what);
    tb_bestla_ilp.u_seq.axi_cycles(2);
    if (tb_bestla_ilp.irq !== level)
      fail($sformatf("%s: irq %b, expected %b", what, tb_bestla_ilp.irq, level));
  endtask

  // Write a START with an illegal size and expect SIZE_ERROR and no picture
  task automatic size_error(logic [31:0] size, string what);
    reg_write(REG_SIZE, size);
    reg_write(REG_CTRL, 32'h1);
    tb_bestla_ilp.u_seq.axi_cycles(8);
    reg_expect(REG_IRQ_STATUS, IRQ_SIZE_ERROR, 32'h7, what);
    reg_expect(REG_STATUS, 32'h0, STATUS_BUSY, what);
    expect_irq(1'b1, what);
    reg_write(REG_IRQ_STATUS, IRQ_SIZE_ERROR);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, {what, " cleared"});
    expect_irq(1'b0, {what, " cleared"});
  endtask

  // Clear DONE over and over around its event; the event must still show on irq
  task automatic done_race(int gap);
    int p;
    logic seen;
    logic stop;
    p = add_picture(1, 1, run_seed + 20 + gap, RES_PRED_RANDOM, REQUEST_FREE);
    seen = 1'b0;
    stop = 1'b0;
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    while (tb_bestla_ilp.rec_position < p * 65536 + 3)
      @(posedge clk);
    fork
      while (!stop) begin
        reg_write(REG_IRQ_STATUS, IRQ_DONE);
        tb_bestla_ilp.u_seq.axi_cycles(gap);
      end
      begin
        tb_bestla_ilp.u_seq.wait_outputs(p);
        repeat (80) begin
          @(posedge tb_bestla_ilp.axi_clk);
          if (tb_bestla_ilp.irq === 1'b1)
            seen = 1'b1;
        end
        stop = 1'b1;
      end
    join
    if (!seen)
      fail($sformatf("DONE of picture %0d lost to clear writes %0d cycles apart", p, gap));
    tb_bestla_ilp.u_seq.wait_idle("DONE race");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    tb_bestla_ilp.u_seq.note_finished(p);
  endtask

  task automatic registers();
    int p;
    int next;
    logic [31:0] data;
    logic [31:0] expected;
    logic ok;
    int unmapped [7];

    // Check reset values
    reg_expect(REG_ID, {16'h494c, 8'h02, 8'(LANES)}, 32'hffff_ffff, "ID");
    reg_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL");
    reg_expect(REG_SIZE, 32'h0, SIZE_FIELDS, "SIZE reset");
    reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE reset");
    expect_irq(1'b0, "irq after reset");

    // Check read-write fields and byte strobes
    reg_write(REG_SIZE, 32'hffff_ffff);
    reg_expect(REG_SIZE, SIZE_FIELDS, SIZE_FIELDS, "SIZE all ones");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_SIZE, 32'h0000_0000, 4'b0001);
    reg_expect(REG_SIZE, 32'h00ff_0000, SIZE_FIELDS, "SIZE width byte");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_SIZE, 32'h0012_0005, 4'b0100);
    reg_expect(REG_SIZE, 32'h0012_0000, SIZE_FIELDS, "SIZE height byte");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_SIZE, 32'h0000_0005, 4'b0001);
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_SIZE, 32'hffff_ffff, 4'b0000);
    reg_expect(REG_SIZE, 32'h0012_0005, SIZE_FIELDS, "SIZE after strobes");
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE all ones");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_ENABLE, 32'h0, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE upper strobes");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_ENABLE, 32'h0, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE cleared");

    // Check read-only registers and unmapped addresses
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_ID, {16'h494c, 8'h02, 8'(LANES)}, 32'hffff_ffff, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after a write");
    unmapped = '{'h01c, 'h020, 'h104, 'h108, 'h814, 'hffc, 'h0fc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
    end
    reg_expect(REG_SIZE, 32'h0012_0005, SIZE_FIELDS, "SIZE after unmapped writes");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after unmapped writes");
    reg_expect(REG_STATUS, 32'h0, 32'h7, "no picture from unmapped writes");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after unmapped writes");
    $display("[%0d ns] registers: reset values, strobes and unmapped addresses done", $time);

    // Refuse illegal sizes
    reg_write(REG_IRQ_ENABLE, IRQ_SIZE_ERROR);
    size_error(32'h0001_0000, "width 0");
    size_error(32'h0001_0041, "width 65");
    size_error(32'h0000_0001, "height 0");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_SIZE, 32'h0000_0000);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_IRQ_STATUS, IRQ_SIZE_ERROR, 32'h7, "SIZE_ERROR masked");
    expect_irq(1'b0, "SIZE_ERROR masked");
    reg_write(REG_IRQ_ENABLE, IRQ_SIZE_ERROR);
    expect_irq(1'b1, "SIZE_ERROR enabled later");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME_ERROR);
    expect_irq(1'b0, "SIZE_ERROR disabled again");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_SIZE_ERROR, 32'h7, "write of 0 clears nothing");
    reg_write(REG_IRQ_STATUS, IRQ_SIZE_ERROR);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "SIZE_ERROR cleared");
    $display("[%0d ns] registers: SIZE_ERROR and irq masking done", $time);

    // Take responses late, then with the readies held high, and a write and a read at once
    tb_bestla_ilp.u_axi.bready_delay = 3;
    tb_bestla_ilp.u_axi.rready_delay = 5;
    for (int order = 0; order < 3; order++) begin
      tb_bestla_ilp.u_axi.write(REG_SIZE, 32'h0003_0010 + order, 4'hf, order, ok);
      reg_expect(REG_SIZE, 32'h0003_0010 + order, SIZE_FIELDS, "write order with late ready");
    end
    tb_bestla_ilp.u_axi.bready_delay = -1;
    tb_bestla_ilp.u_axi.rready_delay = -1;
    for (int order = 0; order < 3; order++) begin
      tb_bestla_ilp.u_axi.write(REG_SIZE, 32'h0004_0020 + order, 4'hf, order, ok);
      reg_expect(REG_SIZE, 32'h0004_0020 + order, SIZE_FIELDS, "write order with ready held high");
    end
    fork
      tb_bestla_ilp.u_axi.write(REG_SIZE, 32'h0005_0007, 4'hf, 0, ok);
      begin
        tb_bestla_ilp.u_axi.read(REG_ID, data, ok);
        if (data !== {16'h494c, 8'h02, 8'(LANES)})
          fail($sformatf("ID read beside a write: %08h", data));
      end
    join
    reg_expect(REG_SIZE, 32'h0005_0007, SIZE_FIELDS, "write beside a read");

    // A read performed with a write to the same register returns the value from before it
    for (int lag = 0; lag < 4; lag++) begin
      reg_write(REG_SIZE, 32'h0006_0001 + lag);
      fork
        tb_bestla_ilp.u_axi.write(REG_SIZE, 32'h0007_0002 + lag, 4'hf, lag % 3, ok);
        begin
          tb_bestla_ilp.u_seq.axi_cycles(lag / 2);
          tb_bestla_ilp.u_axi.read(REG_SIZE, data, ok);
        end
      join
      if (tb_bestla_ilp.u_axi.last_read_edge <= tb_bestla_ilp.u_axi.last_write_edge)
        expected = 32'h0006_0001 + lag;
      else
        expected = 32'h0007_0002 + lag;
      if ((data & SIZE_FIELDS) !== expected)
        fail($sformatf("SIZE read beside a write reads %08h, expected %08h", data, expected));
      $display("[%0d ns] registers: read handed over %0d cycles after the write", $time,
               tb_bestla_ilp.u_axi.last_read_edge - tb_bestla_ilp.u_axi.last_write_edge);
    end

    // Ignore address bits 1:0, and apply the strobes to START and the clear bits too
    reg_write(REG_SIZE + 2, 32'h0001_0001);
    reg_expect(REG_SIZE + 1, 32'h0001_0001, SIZE_FIELDS, "SIZE at an unaligned address");
    reg_write(REG_IRQ_ENABLE + 3, 32'h0000_0002);
    reg_expect(REG_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE at an unaligned address");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_CTRL, 32'hffff_ffff, 4'b1110);
    tb_bestla_ilp.u_seq.axi_cycles(10);
    reg_expect(REG_STATUS, 32'h0, 32'h7, "START without its byte strobe");
    reg_write(REG_SIZE, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_STATUS, 32'hffff_ffff, 4'b1110);
    reg_expect(REG_IRQ_STATUS, IRQ_SIZE_ERROR, 32'h7, "clear without its byte strobe");
    tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_STATUS, 32'hffff_ffff, 4'b0001);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "clear with its byte strobe");
    $display("[%0d ns] registers: AXI orders, response timing and strobes done", $time);

    // Drop a START while busy; the size written meanwhile is for the next picture
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    p = add_picture(2, 1, run_seed, RES_PRED_RANDOM, REQUEST_FREE);
    next = add_picture(1, 1, run_seed + 1, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    while (tb_bestla_ilp.rec_position < p * 65536 + 2)
      @(posedge clk);
    reg_expect(REG_STATUS, STATUS_BUSY, 32'h7, "STATUS during a picture");
    reg_write(REG_SIZE, tb_bestla_ilp.u_seq.size_word(next));
    reg_write(REG_CTRL, 32'h1);
    tb_bestla_ilp.u_seq.wait_outputs(p);
    tb_bestla_ilp.u_seq.wait_idle("picture before the dropped START");
    expect_irq(1'b1, "DONE enabled");
    tb_bestla_ilp.u_seq.finish_picture(p);
    expect_irq(1'b0, "DONE cleared");
    tb_bestla_ilp.u_seq.axi_cycles(100);
    reg_expect(REG_STATUS, 32'h0, STATUS_BUSY, "START while busy dropped");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "no DONE from a dropped START");
    tb_bestla_ilp.u_seq.run_picture(next);

    // Count beats with a wrong enh_last
    p = add_picture(1, 1, run_seed + 2, RES_PRED_RANDOM, REQUEST_FREE);
    set_bad_last(p, 1);
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME_ERROR);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    tb_bestla_ilp.u_seq.wait_outputs(p);
    tb_bestla_ilp.u_seq.wait_idle("picture with a wrong enh_last");
    expect_irq(1'b1, "FRAME_ERROR enabled");
    tb_bestla_ilp.u_seq.finish_picture_with(p, IRQ_DONE | IRQ_FRAME_ERROR);
    expect_irq(1'b0, "FRAME_ERROR cleared");
    $display("[%0d ns] registers: START while busy and FRAME_ERROR done", $time);

    // Clear DONE in the cycles around its event
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    for (int gap = 0; gap < 4; gap++)
      done_race(gap);
    $display("[%0d ns] registers: DONE clear races done", $time);
  endtask

  // Resets

  task automatic wait_rec_mb(int p, int mb);
    while (tb_bestla_ilp.rec_position < p * 65536 + mb)
      @(posedge clk);
  endtask

  // Add the picture that every agent begins again with after a core reset
  task automatic restart_with(int width, int height, int seed, output int next);
    next = add_picture(width, height, seed, RES_PRED_RANDOM, REQUEST_FREE);
    resume_picture = next;
    base_released = next;
    north_released = next;
  endtask

  task automatic core_reset_mid(int phase, real offset_ns);
    int p;
    int next;
    p = add_picture(2, 1, run_seed + 30 + phase, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    wait_rec_mb(p, 3);
    restart_with(2, 1, run_seed + 32 + phase, next);
    tb_bestla_ilp.u_seq.core_reset(4, phase, offset_ns);
    reg_expect(REG_STATUS, 32'h0, STATUS_BUSY, "STATUS just after a core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "no DONE for a picture cut by a core reset");
    tb_bestla_ilp.u_seq.run_picture(next);
  endtask

  task automatic axi_reset_mid(int phase, real offset_ns);
    int p;
    p = add_picture(2, 1, run_seed + 40 + phase, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    wait_rec_mb(p, 3);
    tb_bestla_ilp.u_seq.axi_reset(4, phase, offset_ns);
    reg_expect(REG_SIZE, 32'h0, SIZE_FIELDS, "SIZE just after a register reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after a register reset");
    reg_expect(REG_STATUS, STATUS_BUSY, 32'h7, "picture still running after a register reset");
    tb_bestla_ilp.u_seq.finish_picture(p);
  endtask

  task automatic both_resets_mid(int phase, real offset_ns);
    int p;
    int next;
    p = add_picture(2, 1, run_seed + 50 + phase, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    wait_rec_mb(p, 3);
    restart_with(2, 1, run_seed + 52 + phase, next);
    tb_bestla_ilp.u_seq.both_reset(4, phase, offset_ns);
    reg_expect(REG_SIZE, 32'h0, SIZE_FIELDS, "SIZE just after both resets");
    reg_expect(REG_STATUS, 32'h0, STATUS_BUSY, "STATUS just after both resets");
    tb_bestla_ilp.u_seq.run_picture(next);
  endtask

  // Wait until the reset watch of a domain reports reset values as certain
  task automatic wait_in_reset(logic core_domain);
    while (core_domain ? !tb_bestla_ilp.core_in_reset : !tb_bestla_ilp.axi_in_reset)
      @(posedge clk);
  endtask

  // A long core reset: the register domain sees it, and a START meanwhile is dropped
  task automatic core_reset_long();
    int p;
    int next;
    p = add_picture(2, 1, run_seed + 60, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    wait_rec_mb(p, 3);
    restart_with(1, 1, run_seed + 61, next);

    // Hold the core in reset until the START write has been answered
    tb_bestla_ilp.u_seq.assert_reset(1'b1, 0, period_ns / 4);
    wait_in_reset(1'b1);
    tb_bestla_ilp.u_seq.core_cycles(4);
    reg_expect(REG_STATUS, STATUS_CORE_RESET, 32'h7, "STATUS while the core is in reset");
    reg_write(REG_SIZE, tb_bestla_ilp.u_seq.size_word(next));
    reg_write(REG_CTRL, 32'h1);
    if (!tb_bestla_ilp.core_in_reset)
      fail("core left reset before the START write was answered");
    tb_bestla_ilp.u_seq.core_cycles(4);
    tb_bestla_ilp.u_seq.release_reset(1'b1, period_ns / 4);

    tb_bestla_ilp.u_seq.core_cycles(20);
    reg_expect(REG_STATUS, 32'h0, 32'h7, "START during a core reset dropped");
    tb_bestla_ilp.u_seq.run_picture(next);
  endtask

  // A register reset from the middle of the last macroblock until DONE is due drops that DONE
  task automatic axi_reset_over_done();
    int p;
    longint entered;
    p = add_picture(1, 1, run_seed + 62, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    wait_rec_mb(p, 3);
    while (tb_bestla_ilp.u_rec.beat < BEATS / 2)
      @(posedge clk);

    // Release only after the last output and the DONE time, so that the event falls inside
    tb_bestla_ilp.u_seq.assert_reset(1'b0, 0, period_ns / 4);
    wait_in_reset(1'b0);
    entered = core_cycle;
    tb_bestla_ilp.u_seq.wait_outputs(p);
    tb_bestla_ilp.u_seq.core_cycles(DONE_CYCLES + 2);
    tb_bestla_ilp.u_seq.release_reset(1'b0, period_ns / 4);
    if (tb_bestla_ilp.u_seq.picture_end_cycle <= entered)
      fail($sformatf("last output in core cycle %0d, before the register domain was in reset in %0d",
                     tb_bestla_ilp.u_seq.picture_end_cycle, entered));
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "DONE during a register reset dropped");
    reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after a picture ended in a register reset");
    reg_write(REG_IRQ_STATUS, 32'h7);
    tb_bestla_ilp.u_seq.note_finished(p);
  endtask

  // Reset one domain a given number of core cycles after the START write data is taken
  task automatic cut_start(int delay, logic core_domain);
    int p;
    int taken;
    logic [31:0] status;
    p = add_picture(1, 1, run_seed + 70 + delay + (core_domain ? 10 : 0), RES_PRED_RANDOM, REQUEST_FREE);
    resume_picture = p;
    base_released = p;
    north_released = p;
    reg_write(REG_SIZE, tb_bestla_ilp.u_seq.size_word(p));
    taken = tb_bestla_ilp.u_axi.data_taken;
    start_written = p;
    fork
      reg_write(REG_CTRL, 32'h1);
      begin
        while (tb_bestla_ilp.u_axi.data_taken == taken)
          @(posedge clk);
        tb_bestla_ilp.u_seq.core_cycles(delay);
        if (core_domain)
          tb_bestla_ilp.u_seq.core_reset(4, -1, period_ns / 4);
        else
          tb_bestla_ilp.u_seq.axi_reset(4, -1, period_ns / 4);
      end
    join
    tb_bestla_ilp.u_seq.core_cycles(12);
    tb_bestla_ilp.u_seq.reg_read(REG_STATUS, status);

    // A core reset always ends the picture; a register reset may cut the START or not
    if (core_domain && (status & STATUS_BUSY) != 0)
      fail($sformatf("picture running after a core reset %0d cycles into its START", delay));
    if ((status & STATUS_BUSY) == 0) begin
      reg_write(REG_SIZE, tb_bestla_ilp.u_seq.size_word(p));
      reg_write(REG_CTRL, 32'h1);
    end
    $display("[%0d ns] resets: %s reset %0d cycles after START, picture %s", $time,
             core_domain ? "core" : "register", delay,
             (status & STATUS_BUSY) != 0 ? "kept running" : "started again");
    tb_bestla_ilp.u_seq.finish_picture(p);
  endtask

  // Reset one domain a given number of core cycles after the last output of a picture
  task automatic cut_done(int delay, logic core_domain);
    int p;
    logic [31:0] status;
    p = add_picture(1, 1, run_seed + 90 + delay + (core_domain ? 10 : 0), RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    tb_bestla_ilp.u_seq.wait_outputs(p);
    resume_picture = p + 1;
    tb_bestla_ilp.u_seq.core_cycles(delay);
    if (core_domain)
      tb_bestla_ilp.u_seq.core_reset(4, -1, period_ns / 4);
    else
      tb_bestla_ilp.u_seq.axi_reset(4, -1, period_ns / 4);
    tb_bestla_ilp.u_seq.wait_idle("picture whose DONE met a reset");
    tb_bestla_ilp.u_seq.reg_read(REG_IRQ_STATUS, status);
    if ((status & (IRQ_FRAME_ERROR | IRQ_SIZE_ERROR)) != 0)
      fail($sformatf("IRQ_STATUS %08h after a reset at the end of a picture", status));
    $display("[%0d ns] resets: %s reset %0d cycles after the last output, DONE %s", $time,
             core_domain ? "core" : "register", delay, status[0] ? "kept" : "dropped");
    reg_write(REG_IRQ_STATUS, 32'h7);
    tb_bestla_ilp.u_seq.note_finished(p);
  endtask

  task automatic resets();
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);

    // Each reset alone and both together in mid-traffic, at both core edges of an axi cycle
    for (int phase = 0; phase < 2; phase++) begin
      core_reset_mid(phase, phase == 0 ? period_ns / 4 : 3 * period_ns / 4);
      axi_reset_mid(phase, phase == 0 ? 3 * period_ns / 4 : period_ns / 4);
      both_resets_mid(phase, period_ns / 2);
    end
    $display("[%0d ns] resets: mid-traffic resets done", $time);

    // What each domain sees while the other is in reset
    core_reset_long();
    axi_reset_over_done();
    $display("[%0d ns] resets: long resets done", $time);

    // Every cycle of the START and DONE transfers between the clocks
    for (int delay = 0; delay < 6; delay++) begin
      cut_start(delay, 1'b1);
      cut_start(delay, 1'b0);
    end
    for (int delay = 0; delay < 8; delay++) begin
      cut_done(delay, 1'b1);
      cut_done(delay, 1'b0);
    end
    $display("[%0d ns] resets: START and DONE crossings done", $time);
  endtask

  // BIST

  function automatic logic [63:0] pattern(int macro, int address);
    return {hash(run_seed, 40, macro, address, 0), hash(run_seed, 40, macro, address, 1)};
  endfunction

  task automatic bist_mode(logic on);
    logic [31:0] status;
    int reads;
    tb_bestla_ilp.u_bist.set_enable(on);
    reads = 0;
    status = on ? 32'h0 : STATUS_BIST;
    while (((status & STATUS_BIST) != 0) != on && reads < 20) begin
      reg_read(REG_STATUS, status);
      reads++;
    end
    if (((status & STATUS_BIST) != 0) != on)
      fail($sformatf("STATUS.BIST does not follow bist_en %b", on));
    tb_bestla_ilp.u_seq.core_cycles(4);
    @(posedge clk);
  endtask

  task automatic bist();
    int p;
    int checked;
    logic [31:0] mask_word;
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);

    // Walk every word of every macro, then read them all back
    bist_mode(1'b1);
    for (int m = 0; m < 5; m++)
      for (int a = 0; a < 512; a++)
        tb_bestla_ilp.u_bist.write(5'(1 << m), a, pattern(m, a), '1);
    for (int m = 0; m < 5; m++)
      for (int a = 0; a < 512; a++)
        tb_bestla_ilp.u_bist.read(5'(1 << m), a);
    tb_bestla_ilp.u_bist.settle();
    $display("[%0d ns] bist: %0d words written and read back", $time, tb_bestla_ilp.u_bist.reads_checked);

    // Write under masks and to several macros at once; a read answers from the lowest macro
    @(posedge clk);
    for (int a = 0; a < 32; a++) begin
      mask_word = hash(run_seed, 41, a, 0, 0);
      tb_bestla_ilp.u_bist.write(5'(1 << (a % 5)), a, ~pattern(a % 5, a), {mask_word, ~mask_word});
      tb_bestla_ilp.u_bist.read(5'(1 << (a % 5)), a);
    end
    tb_bestla_ilp.u_bist.write(5'b11111, 300, 64'h0123_4567_89ab_cdef, '1);
    tb_bestla_ilp.u_bist.write(5'b00101, 300, 64'hffff_0000_ffff_0000, 64'h00ff_00ff_00ff_00ff);
    tb_bestla_ilp.u_bist.read(5'b11110, 300);
    tb_bestla_ilp.u_bist.read(5'b10100, 300);
    tb_bestla_ilp.u_bist.read(5'b10001, 300);
    tb_bestla_ilp.u_bist.read(5'b11000, 300);
    tb_bestla_ilp.u_bist.read(5'b10000, 300);
    tb_bestla_ilp.u_bist.settle();
    checked = tb_bestla_ilp.u_bist.reads_checked;
    if (checked != 5 * 512 + 32 + 5)
      fail($sformatf("%0d BIST reads checked, expected %0d", checked, 5 * 512 + 32 + 5));
    bist_mode(1'b0);

    // A picture after BIST
    p = add_picture(2, 2, run_seed, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.run_picture(p);

    // bist_en raised during a picture takes effect at its end
    p = add_picture(2, 1, run_seed + 1, RES_PRED_ON, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    while (tb_bestla_ilp.rec_position < p * 65536 + 2)
      @(posedge clk);
    tb_bestla_ilp.u_bist.set_enable(1'b1);
    tb_bestla_ilp.u_seq.core_cycles(8);
    reg_expect(REG_STATUS, STATUS_BUSY, 32'h7, "bist_en during a picture");
    tb_bestla_ilp.u_seq.finish_picture(p);
    bist_mode(1'b1);
    tb_bestla_ilp.u_bist.write(5'b01000, 7, 64'hdead_beef_0bad_f00d, '1);
    tb_bestla_ilp.u_bist.read(5'b01000, 7);
    tb_bestla_ilp.u_bist.settle();

    // A START is refused while bist_en is high
    p = add_picture(1, 1, run_seed + 2, RES_PRED_RANDOM, REQUEST_FREE);
    tb_bestla_ilp.u_seq.start_picture(p, 0);
    tb_bestla_ilp.u_seq.axi_cycles(30);
    reg_expect(REG_STATUS, STATUS_BIST, 32'h7, "START in BIST mode refused");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "no event from a refused START");
    bist_mode(1'b0);
    reg_write(REG_CTRL, 32'h1);
    tb_bestla_ilp.u_seq.finish_picture(p);
  endtask

endmodule
