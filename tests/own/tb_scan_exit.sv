// Leaving scan test

`timescale 1ns/1ps

module tb_scan_exit #(
  parameter int REVISION = 2
);

  localparam int LANES = 2;
  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CORE_PERIOD = 8.333;
  localparam int SHIFT_CYCLES = 2048;
  localparam int FULL_CYCLES = 64;
  localparam int HOLD_CYCLES = 4;
  localparam int SETTLE_CYCLES = 20;
  localparam int HANDSHAKE_LIMIT = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic shifting = 1'b1;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic released_with_test_mode = 1'b0;
  logic fill = 1'b1;

  logic [CHAINS-1:0] scan_out;
  logic base_res_ready;
  logic base_mv_ready;
  logic enh_ready;
  logic rec_valid;
  logic [LANES*8-1:0] rec_data;
  logic rec_last;
  logic mv_req_ready;
  logic mv_ans_valid;
  logic mv_ans_intra;
  logic [1:0] mv_ans_part;
  logic [255:0] mv_ans_entry;

  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic rvalid;
  logic rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic irq;
  logic [63:0] bist_dout;

  int failures = 0;

  // Run both clocks from one process: equal in shift, axi_clk at half the core rate in functional mode
  initial
    forever begin
      if (shifting) begin
        #(SHIFT_PERIOD / 2.0);
        clk = ~clk;
        axi_clk = clk;
      end
      else begin
        #(CORE_PERIOD / 2.0);
        clk = ~clk;
        if (clk)
          axi_clk = ~axi_clk;
      end
    end

  bestla_ilp dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .base_res_valid(1'b0),
    .base_res_ready(base_res_ready),
    .base_res_data(144'h0),
    .base_res_t8x8(1'b0),
    .base_mv_valid(1'b0),
    .base_mv_ready(base_mv_ready),
    .base_mv_data(64'h0),
    .enh_valid(1'b0),
    .enh_ready(enh_ready),
    .enh_res('0),
    .enh_pred('0),
    .enh_res_pred(1'b0),
    .enh_last(1'b0),
    .rec_valid(rec_valid),
    .rec_ready(1'b1),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .mv_req_valid(1'b0),
    .mv_req_ready(mv_req_ready),
    .mv_ans_valid(mv_ans_valid),
    .mv_ans_intra(mv_ans_intra),
    .mv_ans_part(mv_ans_part),
    .mv_ans_entry(mv_ans_entry),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(4'hf),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .irq(irq),
    .bist_en(1'b0),
    .bist_men(5'h00),
    .bist_addr(9'h000),
    .bist_din(64'h0),
    .bist_bm(64'h0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_dout(bist_dout)
  );

  // Count a problem and say what it was
  task automatic problem(string text);
    $display("[%0t] scan_exit: %s", $realtime, text);
    failures++;
  endtask

  // Return one AXI handshake output by name
  function automatic logic handshake(string name);
    if (name == "s_axi_awready")
      return awready;
    if (name == "s_axi_wready")
      return wready;
    if (name == "s_axi_bvalid")
      return bvalid;
    if (name == "s_axi_arready")
      return arready;
    return rvalid;
  endfunction

  // Wait on axi_clk until a handshake output is high, or give up
  task automatic wait_for(string name);
    int cycles;
    cycles = 0;
    while (handshake(name) !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(posedge axi_clk);
      #1;
      cycles++;
    end
    if (handshake(name) !== 1'b1)
      problem($sformatf("%s stayed %b for %0d axi_clk cycles", name, handshake(name), HANDSHAKE_LIMIT));
  endtask

  // Write one register with both channels presented together
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(posedge axi_clk);
    #1;
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    fork
      begin
        wait_for("s_axi_awready");
        @(posedge axi_clk);
        #1;
        awvalid = 1'b0;
      end
      begin
        wait_for("s_axi_wready");
        @(posedge axi_clk);
        #1;
        wvalid = 1'b0;
      end
    join
    wait_for("s_axi_bvalid");
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
    $display("[%0t] scan_exit: wrote %08h to %03h", $realtime, data, address);
  endtask

  // Read one register and compare it under a mask
  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    @(posedge axi_clk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    wait_for("s_axi_arready");
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    wait_for("s_axi_rvalid");
    data = rdata;
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
    $display("[%0t] scan_exit: read %08h from %03h", $realtime, data, address);
    if ((data & mask) !== (expected & mask))
      problem($sformatf("register %03h reads %08h, reset value %08h under mask %08h", address, data, expected, mask));
  endtask

  // Compare one output with its reset value
  task automatic check_output(string name, logic value, logic expected);
    if (value !== expected)
      problem($sformatf("%s is %b, %b after reset", name, value, expected));
  endtask

  initial begin
    int ones;

    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("released_with_test_mode"))
      released_with_test_mode = 1'b1;
    if ($test$plusargs("fill_zeros"))
      fill = 1'b0;

    // Load every register through the chains, the reset synchronizers included
    $display("[%0t] scan_exit: shifting %0d cycles of %b into %0d chains", $realtime, SHIFT_CYCLES, fill, CHAINS);
    ones = 0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = {CHAINS{fill}};
      @(negedge clk);
      if (cycle >= SHIFT_CYCLES - FULL_CYCLES && scan_out === {CHAINS{fill}})
        ones++;
    end
    if (ones != FULL_CYCLES)
      problem($sformatf("scan_out repeated the fill in %0d of the last %0d shift cycles", ones, FULL_CYCLES));

    // Stop shifting and change to the functional clocks while both are low
    scan_en = 1'b0;
    @(negedge clk);
    shifting = 1'b0;
    @(negedge clk);

    // Leave test mode with the resets held low, or with them high as a bad input
    if (released_with_test_mode) begin
      $display("[%0t] scan_exit: test_mode falls with both resets high", $realtime);
      test_mode = 1'b0;
    end
    else begin
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      @(negedge clk);
      test_mode = 1'b0;
      $display("[%0t] scan_exit: test_mode falls with both resets low, held for %0d axi_clk cycles", $realtime,
               HOLD_CYCLES);
      repeat (HOLD_CYCLES)
        @(negedge axi_clk);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      $display("[%0t] scan_exit: resets released", $realtime);
    end
    repeat (SETTLE_CYCLES)
      @(negedge axi_clk);

    // Compare the outputs and registers with their reset values
    check_output("rec_valid", rec_valid, 1'b0);
    check_output("mv_ans_valid", mv_ans_valid, 1'b0);
    check_output("s_axi_bvalid", bvalid, 1'b0);
    check_output("s_axi_rvalid", rvalid, 1'b0);
    check_output("irq", irq, 1'b0);
    check_register(12'h000, {16'h494c, 8'(REVISION), 8'(LANES)}, 32'hffff_ffff);
    check_register(12'h008, 32'h0000_0000, 32'hffff_ffff);
    check_register(12'h00c, 32'h0000_0000, 32'hffff_ffff);
    check_register(12'h010, 32'h0000_0000, 32'hffff_ffff);
    check_register(12'h014, 32'h0000_0000, 32'hffff_ffff);
    check_register(12'h018, 32'h0000_0001, 32'hffff_ffff);
    check_register(12'h01c, 32'h0000_0000, 32'hffff_ffff);

    // Show that the register interface works afterwards
    write_register(12'h008, 32'h0002_0004);
    check_register(12'h008, 32'h0002_0004, 32'hffff_ffff);
    check_output("irq", irq, 1'b0);

    if (failures == 0)
      $display("SCANEXIT PASS");
    else
      $display("SCANEXIT FAIL %0d problems", failures);
    $finish;
  end

endmodule
