// Bestla-ILP top-level testbench

`timescale 1ns/1ps

module tb_bestla_ilp;

  import ilp_bench_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;

  // Base input
  logic base_res_valid;
  logic base_res_ready;
  logic [144:0] base_res_word;
  logic base_mv_valid;
  logic base_mv_ready;
  logic [63:0] base_mv_data;

  // Enhancement input and reconstructed output
  logic enh_valid;
  logic enh_ready;
  logic [LANES*10-1:0] enh_res;
  logic [LANES*8-1:0] enh_pred;
  logic enh_res_pred;
  logic enh_last;
  logic rec_valid;
  logic rec_ready;
  logic [LANES*8-1:0] rec_data;
  logic rec_last;

  // Motion requests and answers
  logic mv_req_valid;
  logic mv_req_ready;
  logic mv_ans_valid;
  logic mv_ans_intra;
  logic [1:0] mv_ans_part;
  logic [255:0] mv_ans_entry;

  // Register interface
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;

  // SRAM BIST and scan
  logic bist_en;
  logic [4:0] bist_men;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic bist_wen;
  logic bist_ren;
  logic [63:0] bist_dout;
  logic [7:0] scan_out;

  logic core_in_reset;
  logic core_live;
  logic axi_in_reset;
  logic axi_live;

  int north_position;
  int answer_position;
  int rec_position;
  int base_res_position;
  int base_mv_position;

  // Divide the core clock in the same process, so both rising edges fall in one time step
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.3f ns", period_ns);
    skew_ns = period_ns / 8;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // Design under test, at its default lane count
  bestla_ilp dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .base_res_valid(base_res_valid),
    .base_res_ready(base_res_ready),
    .base_res_data(base_res_word[143:0]),
    .base_res_t8x8(base_res_word[144]),
    .base_mv_valid(base_mv_valid),
    .base_mv_ready(base_mv_ready),
    .base_mv_data(base_mv_data),
    .enh_valid(enh_valid),
    .enh_ready(enh_ready),
    .enh_res(enh_res),
    .enh_pred(enh_pred),
    .enh_res_pred(enh_res_pred),
    .enh_last(enh_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .mv_req_valid(mv_req_valid),
    .mv_req_ready(mv_req_ready),
    .mv_ans_valid(mv_ans_valid),
    .mv_ans_intra(mv_ans_intra),
    .mv_ans_part(mv_ans_part),
    .mv_ans_entry(mv_ans_entry),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout)
  );

  // Reset windows of both domains
  ilp_reset_watch u_core_watch (
    .clk(clk),
    .reset_n(rst_n),
    .in_reset(core_in_reset),
    .live(core_live)
  );

  ilp_reset_watch u_axi_watch (
    .clk(axi_clk),
    .reset_n(axi_rst_n),
    .in_reset(axi_in_reset),
    .live(axi_live)
  );

  // Stream agents
  ilp_base_source #(.MOTION(1'b0), .WIDTH(145)) u_base_res (
    .clk(clk),
    .rst_n(rst_n),
    .valid(base_res_valid),
    .ready(base_res_ready),
    .data(base_res_word),
    .position(base_res_position),
    .leader_position(base_mv_position)
  );

  ilp_base_source #(.MOTION(1'b1), .WIDTH(64)) u_base_mv (
    .clk(clk),
    .rst_n(rst_n),
    .valid(base_mv_valid),
    .ready(base_mv_ready),
    .data(base_mv_data),
    .position(base_mv_position),
    .leader_position(base_mv_position)
  );

  ilp_north_source u_north (
    .clk(clk),
    .rst_n(rst_n),
    .valid(enh_valid),
    .ready(enh_ready),
    .res(enh_res),
    .pred(enh_pred),
    .res_pred(enh_res_pred),
    .last(enh_last),
    .position(north_position),
    .answer_position(answer_position)
  );

  ilp_rec_sink u_rec (
    .clk(clk),
    .rst_n(rst_n),
    .in_reset(core_in_reset),
    .live(core_live),
    .valid(rec_valid),
    .ready(rec_ready),
    .data(rec_data),
    .last(rec_last),
    .position(rec_position)
  );

  ilp_motion_agent u_motion (
    .clk(clk),
    .rst_n(rst_n),
    .in_reset(core_in_reset),
    .live(core_live),
    .req_valid(mv_req_valid),
    .req_ready(mv_req_ready),
    .ans_valid(mv_ans_valid),
    .ans_intra(mv_ans_intra),
    .ans_part(mv_ans_part),
    .ans_entry(mv_ans_entry),
    .north_position(north_position),
    .position(answer_position)
  );

  // Register and BIST agents
  ilp_axi_master u_axi (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .in_reset(axi_in_reset),
    .live(axi_live),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .irq(irq)
  );

  ilp_bist_agent u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .in_reset(core_in_reset),
    .live(core_live),
    .enable(bist_en),
    .men(bist_men),
    .addr(bist_addr),
    .din(bist_din),
    .bm(bist_bm),
    .wen(bist_wen),
    .ren(bist_ren),
    .dout(bist_dout)
  );

  // Sequences and tests
  ilp_sequences u_seq (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n)
  );

  ilp_stream_tests u_stream_tests (
    .clk(clk)
  );

  ilp_control_tests u_control_tests (
    .clk(clk)
  );

  // Every output but scan_out and the AXI readies, which may pulse while no access is made
  function automatic logic [511:0] port_outputs();
    return 512'({base_res_ready, base_mv_ready, enh_ready, rec_valid, rec_data, rec_last, mv_req_ready,
                 mv_ans_valid, mv_ans_intra, mv_ans_part, mv_ans_entry, bist_dout, s_axi_bvalid,
                 s_axi_bresp, s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq});
  endfunction

  function automatic logic [31:0] agent_seed(int seed, int agent);
    return mix(32'(seed) * 32'd16 + 32'(agent)) | 32'h1;
  endfunction

  task automatic finish_run(string test);
    int expected_position;
    expected_position = (last_finished + 1) * 65536;
    if (pictures_finished > 0 &&
        (rec_position != expected_position || answer_position != expected_position ||
         north_position != expected_position))
      fail($sformatf("streams end at output %h, answers %h and north %h, expected %h after picture %0d",
                     rec_position, answer_position, north_position, expected_position, last_finished));
    $display("test %s: %0d pictures, %0d beats and %0d answers checked, %0d core cycles", test,
             pictures_finished, rec_beats, answers, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s with %0d errors", test, errors);
    $finish;
  endtask

  // Run the test named by +test
  initial begin
    string test;
    int seed;
    logic found;
    test = "workload";
    seed = 1;
    found = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    test_name = test;
    u_base_res.random_state = agent_seed(seed, 1);
    u_base_mv.random_state = agent_seed(seed, 2);
    u_north.random_state = agent_seed(seed, 3);
    u_rec.random_state = agent_seed(seed, 4);
    u_motion.random_state = agent_seed(seed, 5);
    $display("test %s seed %0d", test, seed);

    // Check the lane count that the bench is built for, then run the test
    u_seq.power_up();
    u_seq.reg_expect(REG_ID, {16'h494c, 8'h02, 8'(LANES)}, 32'hffff_ffff, "ID and lane count");
    u_stream_tests.run(test, found);
    if (!found)
      u_control_tests.run(test, found);
    if (!found)
      fail($sformatf("no test named %s", test));
    finish_run(test);
  end

  // Stop a run that hangs
  always @(posedge clk)
    if (core_cycle == watchdog_cycles) begin
      $display("BENCH FAIL watchdog: no end after %0d core cycles", core_cycle);
      $finish;
    end

endmodule
