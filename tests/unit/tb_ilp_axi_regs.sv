// AXI4-Lite register file unit testbench

`timescale 1ns/1ps

module tb_ilp_axi_regs;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic [6:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic        start;
  logic        core_busy = 1'b0;
  logic        core_bist = 1'b0;
  logic        core_reset = 1'b0;
  logic        done_event = 1'b0;
  logic        frame_error_event = 1'b0;
  logic        res_pred_error_event = 1'b0;
  logic        cfg_res_pred;

  int          errors = 0;
  int          cycle = 0;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  int          start_count = 0;
  int          ready_wait = 0;
  logic        bvalid_waiting = 1'b0;
  logic        rvalid_waiting = 1'b0;
  logic        previous_start = 1'b0;
  logic [31:0] rdata_at_edge;
  logic        found;
  logic [31:0] read_result;

  always #8.333 clk = ~clk;

  ilp_axi_regs #(.LANES(4)) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_awaddr      (awaddr),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_bresp       (bresp),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_araddr      (araddr),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .irq               (irq),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_res_pred      (cfg_res_pred),
    .start             (start),
    .core_busy         (core_busy),
    .core_bist         (core_bist),
    .core_reset        (core_reset),
    .done_event        (done_event),
    .frame_error_event (frame_error_event),
    .res_pred_error_event (res_pred_error_event)
  );

  task automatic fail(input string message);
    $display("ERROR: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // Count handshakes and check the slave's side of the protocol
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (awready || wready || arready || bvalid || rvalid || irq || start) begin
        fail("ready, valid, irq or start high in reset");
      end
    end else begin
      if (awvalid && awready) aw_count++;
      if (wvalid && wready) w_count++;
      if (bvalid && bready) b_count++;
      if (arvalid && arready) ar_count++;
      if (rvalid && rready) r_count++;
      if (start) start_count++;
      if (previous_start && start) fail("start high for two cycles");
      if (bresp !== 2'b00 || rresp !== 2'b00) fail("response not OKAY");
      if (aw_count - b_count > 1 || w_count - b_count > 1) fail("more than one write outstanding");
      if (ar_count - r_count > 1) fail("more than one read outstanding");
    end
    bvalid_waiting <= bvalid && !bready;
    rvalid_waiting <= rvalid && !rready;
    rdata_at_edge <= rdata;
    previous_start <= start;
  end

  // A response left waiting at an edge must still be there after it, unchanged
  always @(posedge clk) begin
    #1;
    if (rst_n && bvalid_waiting && !bvalid) fail("bvalid dropped without a handshake");
    if (rst_n && rvalid_waiting && (!rvalid || rdata !== rdata_at_edge)) fail("rvalid or rdata changed while waiting");
  end

  // Drive one channel's valid until its handshake
  task automatic send_aw(input int delay, input logic [11:0] address);
    repeat (delay) @(posedge clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    @(posedge clk);
    while (!awready) @(posedge clk);
    #1;
    awvalid = 1'b0;
    awaddr = 12'($random);
  endtask

  task automatic send_w(input int delay, input logic [31:0] data, input logic [3:0] strobes);
    repeat (delay) @(posedge clk);
    #1;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobes;
    @(posedge clk);
    while (!wready) @(posedge clk);
    #1;
    wvalid = 1'b0;
    wdata = $random;
  endtask

  // Take the response after ready_wait cycles of bready low (0 keeps it high)
  task automatic take_b();
    if (ready_wait > 0) begin
      bready = 1'b0;
      while (!bvalid) @(posedge clk);
      repeat (ready_wait) @(posedge clk);
      #1;
      bready = 1'b1;
      @(posedge clk);
      #1;
      bready = 1'b0;
    end else begin
      bready = 1'b1;
      @(posedge clk);
      while (!bvalid) @(posedge clk);
      #1;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input int aw_delay, input int w_delay);
    int expected;
    expected = b_count + 1;
    fork
      send_aw(aw_delay, address);
      send_w(w_delay, data, strobes);
      take_b();
    join
    if (b_count != expected) fail("write response count");
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int expected;
    expected = r_count + 1;
    #1;
    arvalid = 1'b1;
    araddr = address;
    rready = (ready_wait == 0);
    @(posedge clk);
    while (!arready) @(posedge clk);
    #1;
    arvalid = 1'b0;
    while (!rvalid) begin
      @(posedge clk);
      #1;
    end
    if (ready_wait > 0) begin
      repeat (ready_wait) @(posedge clk);
      #1;
      rready = 1'b1;
    end
    data = rdata;
    @(posedge clk);
    #1;
    rready = 1'b0;
    if (r_count != expected) fail("read response count");
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      $display("ERROR: %s reads %h, expected %h (cycle %0d)", name, data, expected, cycle);
      errors++;
    end
  endtask

  // Pulse a core event for one axi_clk cycle (two core cycles)
  task automatic pulse_done();
    @(posedge clk);
    #1;
    done_event = 1'b1;
    @(posedge clk);
    #1;
    done_event = 1'b0;
  endtask

  initial begin
    int starts;

    // Hold valids high through reset: nothing may be accepted
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rst_n = 1'b1;
    if (aw_count + w_count + ar_count != 0) fail("transfer accepted in reset");
    @(posedge clk);
    #1;

    $display("identification and reset values");
    expect_read(12'h000, 32'h494C_0204, "ID");
    expect_read(12'h004, 32'h0, "CTRL");
    expect_read(12'h008, 32'h0, "SIZE");
    expect_read(12'h010, 32'h0, "IRQ_STATUS");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE");
    expect_read(12'h018, 32'h1, "PICTURE");
    expect_read(12'h01C, 32'h0, "unmapped 0x01C");
    expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");

    $display("write orders and byte strobes");
    write(12'h008, 32'h0022_0033, 4'hF, 0, 0);
    expect_read(12'h008, 32'h0022_0033, "SIZE together");
    write(12'h008, 32'h0011_0005, 4'hF, 0, 4);
    expect_read(12'h008, 32'h0011_0005, "SIZE, AW before W");
    write(12'h008, 32'h0044_0006, 4'hF, 5, 0);
    expect_read(12'h008, 32'h0044_0006, "SIZE, W before AW");
    write(12'h008, 32'hFF99_FF7F, 4'b0100, 1, 3);
    expect_read(12'h008, 32'h0099_0006, "SIZE, byte 2 only");
    write(12'h008, 32'hFFAA_FF3C, 4'b0001, 3, 1);
    expect_read(12'h008, 32'h0099_003C, "SIZE, byte 0 only");
    write(12'h008, 32'h0000_0000, 4'b1010, 0, 0);
    expect_read(12'h008, 32'h0099_003C, "SIZE, other lanes");
    write(12'h01C, 32'hFFFF_FFFF, 4'hF, 0, 0);
    write(12'h000, 32'hFFFF_FFFF, 4'hF, 0, 0);
    write(12'h00C, 32'hFFFF_FFFF, 4'hF, 0, 0);
    expect_read(12'h000, 32'h494C_0204, "ID after a write");
    expect_read(12'h008, 32'h0099_003C, "SIZE after unmapped writes");
    if (cfg_width !== 7'h3C || cfg_height !== 8'h99) fail("cfg outputs differ from SIZE");

    $display("picture control");
    write(12'h018, 32'hFFFF_FFFE, 4'hF, 0, 0);
    expect_read(12'h018, 32'h0, "PICTURE cleared");
    if (cfg_res_pred !== 1'b0) fail("cfg_res_pred differs from PICTURE");
    write(12'h018, 32'h0000_0001, 4'b1110, 0, 0);
    expect_read(12'h018, 32'h0, "PICTURE, other lanes");
    write(12'h018, 32'h0000_0001, 4'b0001, 0, 0);
    expect_read(12'h018, 32'h1, "PICTURE set");
    if (cfg_res_pred !== 1'b1) fail("cfg_res_pred differs from PICTURE");

    $display("responses held by bready and rready low");
    ready_wait = 5;
    write(12'h014, 32'h0000_0007, 4'hF, 0, 2);
    expect_read(12'h014, 32'h7, "IRQ_ENABLE with rready low");
    write(12'h014, 32'h0000_0005, 4'hF, 2, 0);
    expect_read(12'h014, 32'h5, "IRQ_ENABLE after bready low");
    ready_wait = 1;
    write(12'h014, 32'h0000_0007, 4'hF, 0, 0);
    expect_read(12'h014, 32'h7, "IRQ_ENABLE with one cycle of rready low");
    ready_wait = 0;

    $display("back-to-back accesses with ready held high");
    for (int count = 0; count < 8; count++) begin
      write(12'h008, {8'h00, 8'(count + 1), 9'h0, 7'(count + 10)}, 4'hF, 0, 0);
      expect_read(12'h008, {8'h00, 8'(count + 1), 9'h0, 7'(count + 10)}, "SIZE back to back");
    end

    $display("start and size errors");
    starts = start_count;
    write(12'h008, 32'h0001_0040, 4'hF, 0, 0);
    write(12'h004, 32'h1, 4'hF, 0, 0);
    repeat (2) @(posedge clk);
    if (start_count != starts + 1) fail("no start pulse for WIDTH 64");
    write(12'h004, 32'h1, 4'b1110, 0, 0);
    write(12'h004, 32'h0, 4'hF, 0, 0);
    repeat (2) @(posedge clk);
    if (start_count != starts + 1) fail("start without bit 0 written");
    expect_read(12'h010, 32'h0, "IRQ_STATUS after legal starts");
    write(12'h008, 32'h0001_0041, 4'hF, 0, 0);
    write(12'h004, 32'h1, 4'hF, 0, 0);
    repeat (2) @(posedge clk);
    expect_read(12'h010, 32'h4, "SIZE_ERROR for WIDTH 65");
    if (!irq) fail("irq low with SIZE_ERROR enabled");
    write(12'h010, 32'h4, 4'hF, 0, 0);
    expect_read(12'h010, 32'h0, "SIZE_ERROR cleared");
    @(posedge clk);
    if (irq) fail("irq high after clearing");
    write(12'h008, 32'h0001_0000, 4'hF, 0, 0);
    write(12'h004, 32'h1, 4'hF, 0, 0);
    expect_read(12'h010, 32'h4, "SIZE_ERROR for WIDTH 0");
    write(12'h010, 32'h7, 4'hF, 0, 0);
    write(12'h008, 32'h0000_0010, 4'hF, 0, 0);
    write(12'h004, 32'h1, 4'hF, 0, 0);
    expect_read(12'h010, 32'h4, "SIZE_ERROR for HEIGHT 0");
    write(12'h010, 32'h7, 4'hF, 0, 0);
    if (start_count != starts + 1) fail("start pulse for an illegal size");
    write(12'h008, 32'h00FF_0001, 4'hF, 0, 0);
    write(12'h004, 32'h1, 4'hF, 0, 0);
    repeat (2) @(posedge clk);
    if (start_count != starts + 2) fail("no start pulse for WIDTH 1, HEIGHT 255");

    $display("status and events");
    core_busy = 1'b1;
    core_reset = 1'b1;
    expect_read(12'h00C, 32'h5, "STATUS busy and reset");
    core_busy = 1'b0;
    core_bist = 1'b1;
    core_reset = 1'b0;
    expect_read(12'h00C, 32'h2, "STATUS BIST");
    core_bist = 1'b0;
    write(12'h014, 32'h0000_0001, 4'hF, 0, 0);
    pulse_done();
    @(posedge clk);
    #1;
    if (!irq) fail("irq low after DONE");
    @(posedge clk);
    #1;
    frame_error_event = 1'b1;
    @(posedge clk);
    #1;
    frame_error_event = 1'b0;
    expect_read(12'h010, 32'h3, "IRQ_STATUS DONE and FRAME_ERROR");
    write(12'h010, 32'h1, 4'hF, 0, 0);
    @(posedge clk);
    #1;
    if (irq) fail("irq high with FRAME_ERROR disabled");
    expect_read(12'h010, 32'h2, "IRQ_STATUS after clearing DONE");

    // Raise DONE in the very cycle in which its clearing write takes effect
    $display("event against a clearing write");
    fork
      write(12'h010, 32'h3, 4'hF, 0, 0);
      begin
        @(negedge clk);
        while (!u_regs.write_go) @(negedge clk);
        done_event = 1'b1;
        @(negedge clk);
        done_event = 1'b0;
      end
    join
    expect_read(12'h010, 32'h1, "DONE kept against a clearing write");

    // Let a read and a write of SIZE take effect in one cycle. The readies
    // toggle, so wait for a cycle in which all three are high; a read with
    // one cycle of rready low moves the read side by one cycle.
    $display("read and write in one cycle");
    write(12'h008, 32'h0005_0005, 4'hF, 0, 0);
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      for (int wait_cycle = 0; wait_cycle < 3 && !found; wait_cycle++) begin
        @(negedge clk);
        found = awready && wready && arready;
      end
      if (!found) begin
        ready_wait = 1;
        read(12'h000, read_result);
        ready_wait = 0;
      end
    end
    if (!found) fail("no cycle with all three readies high");
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h0006_0006;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 12'h008;
    bready = 1'b1;
    rready = 1'b1;
    @(posedge clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (!u_regs.write_go || !u_regs.read_go) fail("read and write did not meet in one cycle");
    while (!rvalid) begin
      @(posedge clk);
      #1;
    end
    if (rdata !== 32'h0005_0005) fail("a read with a write in its cycle did not return the old value");
    @(posedge clk);
    #1;
    bready = 1'b0;
    rready = 1'b0;
    expect_read(12'h008, 32'h0006_0006, "SIZE after the simultaneous write");

    // Hold a read response and a write response at the same time; the write
    // lands while the read data wait and must not change them
    $display("read and write responses held together");
    write(12'h008, 32'h0007_0007, 4'hF, 0, 0);
    ready_wait = 6;
    fork
      read(12'h008, read_result);
      begin
        @(posedge clk);
        while (!(arvalid && arready)) @(posedge clk);
        write(12'h008, 32'h0008_0008, 4'hF, 0, 0);
      end
    join
    ready_wait = 0;
    if (read_result !== 32'h0007_0007) fail("read data changed by a later write");
    expect_read(12'h008, 32'h0008_0008, "SIZE after the overlapping write");

    // Reset with a response pending
    $display("reset with a response waiting");
    fork
      begin
        #1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = 12'h014;
        wdata = 32'h0;
        wstrb = 4'hF;
        bready = 1'b0;
        while (!bvalid) @(posedge clk);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    join
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    expect_read(12'h008, 32'h0, "SIZE after reset");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE after reset");
    write(12'h008, 32'h0003_0002, 4'hF, 0, 0);
    expect_read(12'h008, 32'h0003_0002, "SIZE written after reset");

    repeat (4) @(posedge clk);
    $display("writes %0d, reads %0d since the last reset, starts %0d", b_count, r_count, start_count);
    if (errors == 0) begin
      $display("tb_ilp_axi_regs: 1 passed, 0 failed");
    end else begin
      $display("tb_ilp_axi_regs: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
