// Four-state reset check

`timescale 1ns/1ps

module tb_fourstate #(
  parameter int REVISION = 2
);

  localparam int LANES = 4;
  localparam real CORE_PERIOD = 8.333;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int OUTPUTS = 19;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [7:0] scan_out;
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
  logic [3:0] wstrb = '0;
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

  logic checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int bad_samples [OUTPUTS];
  realtime first_bad [OUTPUTS];
  string output_name [OUTPUTS];

  // Toggle both clocks in one process so that their rising edges share a time step
  initial
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end

  // Hold every input at a known value; the resets are the only stimulus besides the AXI access
  bestla_ilp dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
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
    .s_axi_wstrb(wstrb),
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

  // Record one control output that holds X or Z
  task automatic judge(int index, string name, logic [63:0] value);
    output_name[index] = name;
    if ($isunknown(value)) begin
      if (bad_samples[index] == 0) begin
        first_bad[index] = $realtime;
        $display("[%0t] %s is %b", $realtime, name, value);
      end
      bad_samples[index]++;
    end
  endtask

  // Sample the control outputs in the middle of every core cycle
  always @(negedge clk)
    if (checking) begin
      samples++;
      judge(0, "base_res_ready", 64'(base_res_ready));
      judge(1, "base_mv_ready", 64'(base_mv_ready));
      judge(2, "enh_ready", 64'(enh_ready));
      judge(3, "rec_valid", 64'(rec_valid));
      judge(4, "rec_last", 64'(rec_last));
      judge(5, "mv_req_ready", 64'(mv_req_ready));
      judge(6, "mv_ans_valid", 64'(mv_ans_valid));
      judge(7, "mv_ans_intra", 64'(mv_ans_intra));
      judge(8, "mv_ans_part", 64'(mv_ans_part));
      judge(9, "s_axi_awready", 64'(awready));
      judge(10, "s_axi_wready", 64'(wready));
      judge(11, "s_axi_bvalid", 64'(bvalid));
      judge(12, "s_axi_bresp", 64'(bresp));
      judge(13, "s_axi_arready", 64'(arready));
      judge(14, "s_axi_rvalid", 64'(rvalid));
      judge(15, "s_axi_rresp", 64'(rresp));
      judge(16, "irq", 64'(irq));
      judge(17, "bist_dout", bist_dout);
      judge(18, "scan_out", 64'(scan_out));
    end

  function automatic logic axi_handshake(int bit_index);
    logic [4:0] handshakes;
    handshakes = {awready, wready, bvalid, arready, rvalid};
    return handshakes[bit_index];
  endfunction

  // Wait for a handshake output on the AXI clock, or give up
  task automatic wait_high(int bit_index, string name);
    int cycles;
    cycles = 0;
    while (axi_handshake(bit_index) !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(posedge axi_clk);
      #1;
      cycles++;
    end
    if (axi_handshake(bit_index) !== 1'b1) begin
      $display("%s never rose", name);
      failures++;
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge axi_clk);
    #1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    wvalid = 1'b1;
    bready = 1'b1;
    fork
      begin
        wait_high(4, "s_axi_awready");
        @(posedge axi_clk);
        #1;
        awvalid = 1'b0;
      end
      begin
        wait_high(3, "s_axi_wready");
        @(posedge axi_clk);
        #1;
        wvalid = 1'b0;
      end
    join
    wait_high(2, "s_axi_bvalid");
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
    $display("[%0t] wrote %08h to %03h", $realtime, data, address);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    wait_high(1, "s_axi_arready");
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    wait_high(0, "s_axi_rvalid");
    data = rdata;
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
    $display("[%0t] read %08h from %03h", $realtime, data, address);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      $display("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask);
      failures++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("fourstate: both resets low from time 0, every register at X");

    // Release each reset after exactly four cycles of its own clock
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        rst_n = 1'b1;
        $display("[%0t] rst_n released", $realtime);
      end
      begin
        #(RESET_CYCLES * 2.0 * CORE_PERIOD);
        axi_rst_n = 1'b1;
        $display("[%0t] axi_rst_n released", $realtime);
      end
    join

    // Judge from here on, once both domains have been in reset
    checking = 1'b1;
    repeat (IDLE_CYCLES)
      @(posedge clk);
    $display("[%0t] %0d idle core cycles done", $realtime, IDLE_CYCLES);

    // Make a short register access
    expect_read(12'h000, {16'h494c, 8'(REVISION), 8'h00}, 32'hffff_ff00);
    axi_write(12'h008, 32'h0002_0004);
    expect_read(12'h008, 32'h0002_0004, 32'hffff_ffff);
    axi_write(12'h014, 32'h0000_0007);
    expect_read(12'h00c, 32'h0000_0000, 32'h0000_0007);
    expect_read(12'h010, 32'h0000_0000, 32'h0000_0007);
    repeat (20)
      @(posedge clk);

    // Report
    $display("fourstate: %0d samples of %0d control outputs", samples, OUTPUTS);
    for (int i = 0; i < OUTPUTS; i++)
      if (bad_samples[i] != 0) begin
        $display("fourstate: %s unknown in %0d samples, first at %0t", output_name[i], bad_samples[i], first_bad[i]);
        failures++;
      end
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d problems", failures);
    $finish;
  end

endmodule
