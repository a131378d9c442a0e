// Register, picture and reset sequences

`timescale 1ns/1ps

module ilp_sequences (
  input  logic clk,
  input  logic axi_clk,
  output logic rst_n,
  output logic axi_rst_n,
  output logic test_mode
);

  import ilp_bench_pkg::*;

  int write_order = 0;
  logic last_access_ok = 1'b1;
  longint picture_end_cycle = 0;

  // Start with both resets released, so that power_up pulls them low at an edge
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b0;
  end

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic axi_cycles(int count);
    repeat (count)
      @(posedge axi_clk);
  endtask

  // Register access

  task automatic reg_write_strobe(int address, logic [31:0] data, logic [3:0] strobe);
    logic ok;
    tb_bestla_ilp.u_axi.write(address, data, strobe, write_order, ok);
    write_order = (write_order + 1) % 3;
    last_access_ok = ok;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    reg_write_strobe(address, data, 4'hf);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    logic ok;
    tb_bestla_ilp.u_axi.read(address, data, ok);
    last_access_ok = ok;
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (last_access_ok && (data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data,
                     expected, mask));
  endtask

  // Resets

  // Move to a core edge and past it by offset_ns: phase 0 is the edge that meets an axi_clk edge,
  // 1 the edge between two of them, and a negative phase stays at the current edge
  task automatic align(int phase, real offset_ns);
    if (phase >= 0)
      @(posedge axi_clk);
    if (phase > 0)
      @(posedge clk);
    #(offset_ns);
  endtask

  // Pull one domain's reset pin low, and later release it offset_ns after the current core edge
  task automatic assert_reset(logic core_domain, int phase, real offset_ns);
    align(phase, offset_ns);
    if (core_domain)
      rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
  endtask

  // A register reset returns PICTURE to its reset value, whatever was written before it
  task automatic release_reset(logic core_domain, real offset_ns);
    #(offset_ns);
    if (core_domain) begin
      rst_n = 1'b1;
    end else begin
      axi_rst_n = 1'b1;
      picture_register = PICTURE_RESET;
    end
  endtask

  task automatic core_reset(int cycles, int phase, real offset_ns);
    assert_reset(1'b1, phase, offset_ns);
    core_cycles(cycles);
    release_reset(1'b1, offset_ns);
  endtask

  task automatic axi_reset(int cycles, int phase, real offset_ns);
    assert_reset(1'b0, phase, offset_ns);
    core_cycles(2 * cycles);
    release_reset(1'b0, offset_ns);
  endtask

  task automatic both_reset(int axi_cycles_low, int phase, real offset_ns);
    align(phase, offset_ns);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(2 * axi_cycles_low);
    #(offset_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    picture_register = PICTURE_RESET;
  endtask

  // Let both synchronizers fill with ones first. A register behind a closed clock gate is
  // reset only by a falling reset, and a synchronizer that starts at 0 would never give one.
  task automatic power_up();
    core_cycles(6);
    #(period_ns / 4);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(10);
    #(period_ns / 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    picture_register = PICTURE_RESET;
    core_cycles(10);
  endtask

  // Enter test mode between two edges. Leave it only with both resets held low, because a scan test
  // leaves every register arbitrary.
  task automatic enter_test_mode();
    @(posedge clk);
    #(period_ns / 4);
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(posedge axi_clk);
    #(period_ns / 4);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(10);
    #(period_ns / 4);
    test_mode = 1'b0;
    core_cycles(10);
    #(period_ns / 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    picture_register = PICTURE_RESET;
    core_cycles(10);
  endtask

  // Pictures

  function automatic logic [31:0] size_word(int index);
    picture_t pic;
    pic = pictures[index];
    return {8'h00, 8'(pic.height), 9'h000, 7'(pic.width)};
  endfunction

  task automatic write_picture(int control);
    reg_write(REG_PICTURE, 32'(control));
    picture_register = control;
  endtask

  // Write PICTURE only where the register does not already hold the picture's control, so a lost
  // write or a wrong reset value shows in the output
  task automatic start_picture(int index, int base_ahead);
    picture_t pic;
    pic = pictures[index];
    reg_write(REG_SIZE, size_word(index));
    if (picture_register != pic.control)
      write_picture(pic.control);
    start_written = index;
    reg_write(REG_CTRL, 32'h1);
    if (pic.control == 0) begin
      ready_picture = index;
      ready_from = core_cycle + READY_CYCLES;
    end
    north_released = index;
    if (base_released < index + base_ahead)
      base_released = index + base_ahead;
  endtask

  // Wait for the last output, answer and base residual block of a picture
  task automatic wait_outputs(int index);
    while (tb_bestla_ilp.u_rec.position < (index + 1) * 65536 ||
           tb_bestla_ilp.u_motion.position < (index + 1) * 65536 ||
           tb_bestla_ilp.u_base_res.position < (index + 1) * 65536)
      @(posedge clk);
    picture_end_cycle = last_rec_cycle > last_answer_cycle ? last_rec_cycle : last_answer_cycle;
    if (tb_bestla_ilp.u_base_res.picture_end_cycle > picture_end_cycle)
      picture_end_cycle = tb_bestla_ilp.u_base_res.picture_end_cycle;
  endtask

  // Wait for BUSY to fall after the last output, then take DONE
  task automatic wait_idle(string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    status = STATUS_BUSY;
    while ((status & STATUS_BUSY) != 0 && reads < 40) begin
      reg_read(REG_STATUS, status);
      reads++;
    end
    if ((status & STATUS_BUSY) != 0)
      fail($sformatf("%s: BUSY still high %0d reads after the last output", what, reads));
  endtask

  // Wait for the end of a picture, expect its interrupt bits and clear them
  task automatic finish_picture_with(int index, logic [31:0] status_bits);
    picture_t pic;
    pic = pictures[index];
    wait_outputs(index);
    wait_idle($sformatf("picture %0d", index));
    reg_expect(REG_IRQ_STATUS, status_bits, IRQ_BITS, $sformatf("IRQ_STATUS after picture %0d", index));
    reg_write(REG_IRQ_STATUS, status_bits);
    note_finished(index);
    $display("[%0d ns] %s: picture %0d (%0dx%0d, RES_PRED %0d) done, %0d beats and %0d answers checked so far",
             $time, test_name, index, pic.width, pic.height, pic.control, rec_beats, answers);
  endtask

  task automatic finish_picture(int index);
    finish_picture_with(index, picture_events(index));
  endtask

  function automatic void note_finished(int index);
    pictures_finished++;
    last_finished = index;
  endfunction

  task automatic run_picture(int index);
    start_picture(index, 0);
    finish_picture(index);
  endtask

  task automatic report_rate(int first, int last_index, logic check);
    int mbs;
    longint cycles;
    int per_mb;
    mbs = 0;
    for (int p = first; p <= last_index; p++)
      mbs += picture_mbs(p);
    cycles = last_rec_cycle - first_north_cycle;
    per_mb = int'((cycles + mbs - 1) / mbs);
    $display("FIGURE cycles_per_mb %0d", per_mb);
    $display("FIGURE motion_latency %0d", max_motion_latency);
    if (check && per_mb > RATE_LIMIT)
      fail($sformatf("%0d cycles a macroblock, above %0d", per_mb, RATE_LIMIT));
  endtask

endmodule
