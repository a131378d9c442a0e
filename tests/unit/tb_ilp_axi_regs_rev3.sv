// RES_PRED_COUNT register unit testbench

`timescale 1ns/100fs

module tb_ilp_axi_regs_rev3;

  localparam int LANES = 2;
  localparam real CORE_PERIOD = 8.333;
  localparam logic [31:0] ID_VALUE = {16'h494C, 8'h03, 8'(LANES)};

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        scan_clock = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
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
  logic        cfg_res_pred;
  logic        start;
  logic        core_busy = 1'b0;
  logic        core_bist = 1'b0;
  logic        core_reset = 1'b0;
  logic        done_event = 1'b0;
  logic        frame_error_event = 1'b0;
  logic        res_pred_error_event = 1'b0;

  // Both clocks come from one source with rising edges aligned. In scan
  // shift both ports carry the same 40 ns test clock.
  always begin
    if (scan_clock) begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #20;
      core_clk = 1'b0;
      axi_clk = 1'b0;
      #20;
    end else begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  ilp_axi_regs #(.LANES(LANES)) u_regs (
    .clk                  (axi_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_awaddr         (awaddr),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (wstrb),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_bresp          (bresp),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_araddr         (araddr),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp),
    .irq                  (irq),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_res_pred         (cfg_res_pred),
    .start                (start),
    .core_busy            (core_busy),
    .core_bist            (core_bist),
    .core_reset           (core_reset),
    .done_event           (done_event),
    .frame_error_event    (frame_error_event),
    .res_pred_error_event (res_pred_error_event)
  );

  // Test bookkeeping
  int          edge_count = 0;
  string       test_name = "startup";
  int          errors = 0;
  int          test_errors = 0;
  int          tests_passed = 0;
  int          tests_failed = 0;

  task automatic fail(input string message);
    $display("ERROR: [%s] %s (axi edge %0d, %0t)", test_name, message, edge_count, $realtime);
    errors++;
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
    $display("TEST %s: running", name);
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      tests_passed++;
      $display("TEST %s: PASS", test_name);
    end else begin
      tests_failed++;
      $display("TEST %s: FAIL (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  // Reference model of the register domain, per axi_clk edge
  realtime     last_edge_time = 0;
  event        edge_done;
  event        write_scheduled;
  event        read_scheduled;
  logic        model_enable = 1'b1;
  logic [15:0] model_count = '0;
  logic [3:0]  model_status = '0;
  logic [3:0]  model_enable_bits = '0;
  logic [6:0]  model_width = '0;
  logic [7:0]  model_height = '0;
  logic        model_picture = 1'b1;
  logic        aw_have = 1'b0;
  logic        w_have = 1'b0;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobes;
  int          write_edge = -1;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  int          read_edge = -1;
  logic [11:0] read_address;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic        read_expected_valid = 1'b0;
  logic        previous_rst_n = 1'b0;
  logic        previous_awready = 1'b0;
  logic        previous_wready = 1'b0;
  logic        previous_arready = 1'b0;
  int          events_sampled = 0;
  int          events_after_reset = 0;
  logic        release_event = 1'b0;
  logic        model_loose = 1'b0;

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address[11:2])
      10'h000: return ID_VALUE;
      10'h002: return {8'h00, model_height, 9'h000, model_width};
      10'h004: return {28'h0, model_status};
      10'h005: return {28'h0, model_enable_bits};
      10'h006: return {31'h0, model_picture};
      10'h007: return {16'h0000, model_count};
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    model_count = '0;
    model_status = '0;
    model_enable_bits = '0;
    model_width = '0;
    model_height = '0;
    model_picture = 1'b1;
    aw_have = 1'b0;
    w_have = 1'b0;
    write_edge = -1;
    read_edge = -1;
    read_expected_valid = 1'b0;
    model_loose = 1'b0;
  endtask

  // The unit's reset is asynchronous
  always @(negedge rst_n) model_reset();

  always @(posedge axi_clk) begin
    logic       event_now;
    logic [3:0] clear_bits;

    edge_count = edge_count + 1;
    last_edge_time = $realtime;
    event_now = res_pred_error_event;

    if (!rst_n) begin
      if (awready || wready || arready || bvalid || rvalid || irq) begin
        fail("ready, response or irq high in register reset");
      end
      model_reset();
    end else if (model_enable) begin
      if (event_now) events_sampled++;

      // Stop checking the count until the next clear after an event in the
      // first cycle after release, because that event may be kept or dropped
      if (!previous_rst_n) begin
        events_after_reset = 0;
        release_event = event_now;
        if (event_now) model_loose = 1'b1;
      end else if (event_now) begin
        events_after_reset++;
      end

      // Check the slave side of the bus
      if (!previous_rst_n && (awready || wready || arready)) begin
        fail("ready high in the first cycle after reset");
      end
      if ((awready && previous_awready) || (wready && previous_wready) || (arready && previous_arready)) begin
        fail("a ready high for two cycles in a row");
      end
      if (bresp !== 2'b00 || rresp !== 2'b00) fail("response not OKAY");
      if (!model_loose && irq !== |(model_status & model_enable_bits)) begin
        fail($sformatf("irq %b, IRQ_STATUS %b, IRQ_ENABLE %b", irq, model_status, model_enable_bits));
      end
      if (write_edge == edge_count && bvalid) fail("BVALID high in the cycle in which the write is performed");
      if (write_edge == edge_count - 1 && !bvalid) fail("BVALID not high in the cycle after the write");
      if (read_edge == edge_count && rvalid) fail("RVALID high in the cycle in which the read is performed");
      if (read_edge == edge_count - 1 && !rvalid) fail("RVALID not high in the cycle after the read");

      // Compare read data with the value before this edge
      if (rvalid && rready) begin
        if (!read_expected_valid) begin
          fail("read response without a read");
        end else if ((rdata & read_mask) !== (read_expected & read_mask)) begin
          fail($sformatf("read of %h returns %h, model %h", read_address, rdata, read_expected));
        end
        read_expected_valid = 1'b0;
      end

      // Snapshot a read performed in this cycle
      if (read_edge == edge_count) begin
        read_expected = model_read(read_address);
        read_mask = (read_address[11:2] == 10'h003) ? 32'h0 : 32'hFFFF_FFFF;
        if (model_loose && read_address[11:2] == 10'h007) read_mask = 32'h0;
        if (model_loose && read_address[11:2] == 10'h004) read_mask = 32'hFFFF_FFF7;
        read_expected_valid = 1'b1;
      end

      // Apply a write performed in this cycle, then the events
      clear_bits = '0;
      if (write_edge == edge_count && write_strobes[0]) begin
        case (write_address[11:2])
          10'h002: model_width = write_data[6:0];
          10'h004: clear_bits = write_data[3:0];
          10'h005: model_enable_bits = write_data[3:0];
          10'h006: model_picture = write_data[0];
          default: ;
        endcase
      end
      if (write_edge == edge_count && write_strobes[2] && write_address[11:2] == 10'h002) begin
        model_height = write_data[23:16];
      end
      if (clear_bits[3]) model_loose = 1'b0;
      if (clear_bits[3]) begin
        model_count = {15'h0000, event_now};
      end else if (event_now && model_count != 16'hFFFF) begin
        model_count = model_count + 16'd1;
      end
      model_status = (model_status & ~clear_bits) | {event_now, 1'b0, frame_error_event, done_event};

      // Record the handshakes of this edge
      if (awvalid && awready) begin
        aw_have = 1'b1;
        aw_address = awaddr;
      end
      if (wvalid && wready) begin
        w_have = 1'b1;
        w_data = wdata;
        w_strobes = wstrb;
      end
      if (aw_have && w_have) begin
        write_edge = edge_count + 1;
        write_address = aw_address;
        write_data = w_data;
        write_strobes = w_strobes;
        aw_have = 1'b0;
        w_have = 1'b0;
        -> write_scheduled;
      end
      if (arvalid && arready) begin
        read_edge = edge_count + 1;
        read_address = araddr;
        -> read_scheduled;
      end
    end

    previous_rst_n = rst_n;
    previous_awready = awready;
    previous_wready = wready;
    previous_arready = arready;
    -> edge_done;
  end

  // Wait for a number of axi_clk edges and step past the bus drive time
  task automatic cycles(input int count);
    repeat (count) @(edge_done);
    #1;
  endtask

  // Pulse an event for exactly two core cycles so that axi_clk edge
  // sample_edge samples it. Phase 0 starts at the axi_clk edge before it,
  // phase 1 one core cycle later. The delay stands for the core register's
  // clock-to-output time and must stay below one core cycle.
  task automatic event_at(input int sample_edge, input int phase, input real delay, input int source = 0);
    realtime rise;
    while (edge_count < sample_edge - 1) @(edge_done);
    rise = last_edge_time + phase * CORE_PERIOD + delay;
    if (edge_count != sample_edge - 1 || $realtime > rise) begin
      fail($sformatf("event for edge %0d placed too late", sample_edge));
    end else begin
      #(rise - $realtime);
      case (source)
        0: res_pred_error_event = 1'b1;
        1: done_event = 1'b1;
        default: frame_error_event = 1'b1;
      endcase
      #(2 * CORE_PERIOD);
      case (source)
        0: res_pred_error_event = 1'b0;
        1: done_event = 1'b0;
        default: frame_error_event = 1'b0;
      endcase
    end
  endtask

  // Send events spaced by two axi_clk cycles, phases alternating
  task automatic event_train(input int count);
    for (int index = 0; index < count; index++) begin
      event_at(edge_count + 2, index % 2, (index % 3 == 0) ? 0.2 : 3.0);
    end
  endtask

  // Bus master: one channel's valid held until its handshake
  task automatic send_aw(input int delay, input logic [11:0] address);
    repeat (delay) @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    @(posedge axi_clk);
    while (!awready) @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    awaddr = 12'($random);
  endtask

  task automatic send_w(input int delay, input logic [31:0] data, input logic [3:0] strobes);
    repeat (delay) @(posedge axi_clk);
    #1;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobes;
    @(posedge axi_clk);
    while (!wready) @(posedge axi_clk);
    #1;
    wvalid = 1'b0;
    wdata = $random;
    wstrb = 4'($random);
  endtask

  task automatic take_b();
    bready = 1'b1;
    @(posedge axi_clk);
    while (!bvalid) @(posedge axi_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input int aw_delay = 0, input int w_delay = 0);
    fork
      send_aw(aw_delay, address);
      send_w(w_delay, data, strobes);
      take_b();
    join
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    #1;
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    @(posedge axi_clk);
    while (!arready) @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    while (!rvalid) begin
      @(posedge axi_clk);
      #1;
    end
    data = rdata;
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // Check the count and that RES_PRED_ERROR is set exactly while it is above 0
  task automatic expect_count(input logic [15:0] expected, input string step);
    logic [31:0] count;
    logic [31:0] status;
    read(12'h01C, count);
    read(12'h010, status);
    if (count !== {16'h0000, expected}) fail($sformatf("%s: RES_PRED_COUNT %h, expected %h", step, count, expected));
    if (status[3] !== (count[15:0] != 16'h0)) begin
      fail($sformatf("%s: RES_PRED_ERROR %b with RES_PRED_COUNT %h", step, status[3], count));
    end
  endtask

  // Find the edge of the later write handshake while the valids are up.
  // The readies come from registers, so a ready seen in mid-cycle means a
  // handshake at the next edge.
  task automatic predict_write(output int perform_edge);
    logic aw_done;
    logic w_done;
    perform_edge = -1;
    while (perform_edge < 0) begin
      @(edge_done);
      #1.5;
      aw_done = aw_have || (awvalid && awready);
      w_done = w_have || (wvalid && wready);
      if (aw_done && w_done && ((awvalid && awready) || (wvalid && wready))) perform_edge = edge_count + 2;
    end
  endtask

  task automatic predict_read(output int perform_edge);
    perform_edge = -1;
    while (perform_edge < 0) begin
      @(edge_done);
      #1.5;
      if (arvalid && arready) perform_edge = edge_count + 2;
    end
  endtask

  // Raise the count to a given value from any state
  task automatic set_count(input int value);
    write(12'h010, 32'h8, 4'hF);
    event_train(value);
    cycles(2);
  endtask

  // Reset the register domain for a number of axi_clk cycles, driven as
  // the reset synchronizer drives it, just after an edge
  task automatic register_reset(input int length);
    @(edge_done);
    #0.5;
    rst_n = 1'b0;
    repeat (length) @(edge_done);
    #0.5;
    rst_n = 1'b1;
  endtask

  initial begin
    int          perform;
    int          sampled_before;
    int          expected;
    int          released_edge;
    logic [31:0] data;
    logic [31:0] status;
    string       orders[3];
    real         delays[5];
    logic [3:0]  strobe_sets[4];

    orders = '{"together", "AW first", "W first"};
    delays = '{0.1, 2.0, 4.1, 6.2, 8.2};
    strobe_sets = '{4'b1110, 4'b0000, 4'b0010, 4'b1000};
    cycles(5);
    #0.5;
    rst_n = 1'b1;
    cycles(2);

    begin_test("reset values and ID revision 0x03");
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h010, 32'h0, "IRQ_STATUS");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE");
    expect_read(12'h018, 32'h1, "PICTURE");
    expect_read(12'h01C, 32'h0, "RES_PRED_COUNT");
    expect_read(12'h020, 32'h0, "unmapped 0x020");
    write(12'h000, 32'h0000_0000, 4'hF);
    expect_read(12'h000, ID_VALUE, "ID after a write");
    end_test();

    begin_test("events count up");
    write(12'h014, 32'h8, 4'hF);
    for (int index = 1; index <= 5; index++) begin
      event_at(edge_count + 3, index % 2, 1.0);
      cycles(2);
      if (irq !== 1'b1) fail("irq low with RES_PRED_ERROR enabled and set");
      expect_count(16'(index), $sformatf("after event %0d", index));
    end
    end_test();

    begin_test("two-core-cycle event at each phase counted once");
    for (int phase = 0; phase < 2; phase++) begin
      for (int index = 0; index < 5; index++) begin
        write(12'h010, 32'h8, 4'hF);
        sampled_before = events_sampled;
        event_at(edge_count + 2, phase, delays[index]);
        cycles(3);
        if (events_sampled != sampled_before + 1) fail("the pulse was not sampled by exactly one edge");
        expect_count(16'd1, $sformatf("phase %0d, delay %.1f ns", phase, delays[index]));
        event_at(edge_count + 2, 1 - phase, delays[4 - index]);
        cycles(3);
        expect_count(16'd2, $sformatf("phase %0d then %0d", phase, 1 - phase));
      end
    end
    write(12'h010, 32'h8, 4'hF);
    event_train(40);
    cycles(3);
    expect_count(16'd40, "40 events two axi_clk cycles apart");
    end_test();

    begin_test("clearing write");
    set_count(9);
    expect_count(16'd9, "before the clear");
    write(12'h010, 32'h8, 4'hF);
    expect_count(16'd0, "after IRQ_STATUS write of 0x8");
    set_count(3);
    write(12'h010, 32'h0000_0008, 4'b0001);
    expect_count(16'd0, "after a clear with byte lane 0 alone");
    set_count(2);
    write(12'h013, 32'h0000_0008, 4'b0001);
    expect_count(16'd0, "after a clear at 0x013, address bits 1:0 ignored");
    if (irq !== 1'b0) fail("irq high after the clear");
    end_test();

    // The event may come one cycle before, in, or one cycle after the cycle
    // in which the clearing write is performed
    begin_test("event in the cycle of the clearing write");
    for (int order = 0; order < 3; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          set_count(4);
          fork
            write(12'h010, 32'h8, 4'hF, (order == 2) ? 3 : 0, (order == 1) ? 3 : 0);
            begin
              predict_write(perform);
              event_at(perform + offset, phase, (phase == 0) ? 2.0 : 8.2);
            end
          join
          cycles(2);
          expect_count((offset < 0) ? 16'd0 : 16'd1,
                       $sformatf("%s, phase %0d, event at perform %+0d", orders[order], phase, offset));
        end
      end
    end
    end_test();

    begin_test("event in the cycle of a read of the count");
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        set_count(6);
        fork
          read(12'h01C, data);
          begin
            predict_read(perform);
            event_at(perform + offset, phase, (phase == 0) ? 2.0 : 8.2);
          end
        join
        expected = (offset < 0) ? 7 : 6;
        if (data !== 32'(expected)) begin
          fail($sformatf("phase %0d, event at perform %+0d: read returns %h, expected %h", phase, offset, data, expected));
        end
        cycles(2);
        expect_count(16'd7, $sformatf("after the read, phase %0d, offset %+0d", phase, offset));
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      write(12'h010, 32'h8, 4'hF);
      fork
        read(12'h010, data);
        begin
          predict_read(perform);
          event_at(perform, phase, 3.0);
        end
      join
      if (data[3] !== 1'b0) fail("IRQ_STATUS read in the cycle of the first event returns RES_PRED_ERROR set");
      cycles(2);
      expect_count(16'd1, "after the IRQ_STATUS read");
    end
    end_test();

    begin_test("pictures add up without a clear");
    set_count(0);
    event_train(5);
    event_at(edge_count + 3, 0, 1.0, 1);
    write(12'h010, 32'h1, 4'hF);
    cycles(4);
    event_train(7);
    event_at(edge_count + 3, 1, 1.0, 1);
    cycles(3);
    expect_count(16'd12, "after two pictures");
    end_test();

    begin_test("DONE and FRAME_ERROR do not count");
    set_count(3);
    event_at(edge_count + 2, 0, 1.0, 1);
    event_at(edge_count + 2, 1, 1.0, 2);
    cycles(3);
    expect_count(16'd3, "after DONE and FRAME_ERROR");
    fork
      event_at(edge_count + 2, 0, 1.0, 0);
      event_at(edge_count + 2, 0, 1.0, 1);
      event_at(edge_count + 2, 0, 1.0, 2);
    join
    cycles(2);
    expect_count(16'd4, "after three events at one edge");
    expect_read(12'h010, 32'hB, "IRQ_STATUS after three events");
    end_test();

    begin_test("saturation at 0xFFFF, no wrap, then clear");
    set_count(16'hFFFE);
    expect_count(16'hFFFE, "after 65534 events");
    event_train(1);
    cycles(2);
    expect_count(16'hFFFF, "after 65535 events");
    event_train(6);
    cycles(2);
    expect_count(16'hFFFF, "after 65541 events");
    fork
      read(12'h01C, data);
      begin
        predict_read(perform);
        event_at(perform, 1, 2.0);
      end
    join
    if (data !== 32'h0000_FFFF) fail($sformatf("read at saturation with an event returns %h", data));
    fork
      write(12'h010, 32'h8, 4'hF);
      begin
        predict_write(perform);
        event_at(perform, 0, 2.0);
      end
    join
    cycles(2);
    expect_count(16'd1, "clear at saturation with an event in its cycle");
    write(12'h010, 32'h8, 4'hF);
    expect_count(16'd0, "clear");
    end_test();

    begin_test("IRQ_STATUS write with wstrb[0] at 0 does not clear");
    set_count(5);
    for (int index = 0; index < 4; index++) begin
      write(12'h010, 32'hFFFF_FFFF, strobe_sets[index]);
      expect_count(16'd5, $sformatf("after a write with wstrb %b", strobe_sets[index]));
    end
    end_test();

    begin_test("IRQ_STATUS write with bit 3 at 0 does not clear");
    set_count(5);
    event_at(edge_count + 2, 0, 1.0, 1);
    cycles(2);
    write(12'h010, 32'hFFFF_FFF7, 4'hF);
    expect_count(16'd5, "after a write of 0xFFFFFFF7");
    expect_read(12'h010, 32'h8, "IRQ_STATUS with DONE cleared");
    write(12'h014, 32'h8, 4'hF);
    expect_count(16'd5, "after IRQ_ENABLE write with bit 3");
    write(12'h410, 32'h8, 4'hF);
    expect_count(16'd5, "after a write to 0x410, outside the register map");
    end_test();

    begin_test("write to RES_PRED_COUNT ignored");
    set_count(5);
    write(12'h01C, 32'h0000_0000, 4'hF);
    expect_count(16'd5, "after a write of 0");
    write(12'h01C, 32'hFFFF_FFFF, 4'hF);
    expect_count(16'd5, "after a write of all ones");
    write(12'h01F, 32'h0000_0008, 4'b0001);
    expect_count(16'd5, "after a write at 0x01F");
    fork
      write(12'h01C, 32'h0000_0000, 4'hF);
      begin
        predict_write(perform);
        event_at(perform, 1, 2.0);
      end
    join
    cycles(2);
    expect_count(16'd6, "event in the cycle of a write to 0x01C");
    expect_read(12'h01D, 32'h6, "RES_PRED_COUNT at 0x01D");
    expect_read(12'h41C, 32'h0, "0x41C outside the register map");
    end_test();

    // Events come every other cycle while the unit is reset for one and for
    // three cycles. Events sampled while rst_n is low are not counted.
    begin_test("register reset while events arrive");
    write(12'h014, 32'h8, 4'hF);
    for (int length = 1; length <= 3; length += 2) begin
      for (int shift = 0; shift < 2; shift++) begin
        set_count(8);
        fork
          begin
            cycles(shift);
            register_reset(length);
          end
          begin
            for (int index = 0; index < 6 + length; index++) begin
              event_at(edge_count + 2, index % 2, 3.0);
            end
          end
        join
        cycles(2);
        read(12'h01C, data);
        read(12'h010, status);
        if ((data[15:0] != 16'h0) !== status[3]) fail("RES_PRED_ERROR differs from count != 0 after the reset");
        if (!(data == 32'(events_after_reset) || (release_event && data == 32'(events_after_reset + 1)))) begin
          fail($sformatf("reset of %0d cycles: count %0d, events after release %0d, event at release %b",
                         length, data, events_after_reset, release_event));
        end
        write(12'h014, 32'h8, 4'hF);
        write(12'h010, 32'h8, 4'hF);
      end
    end
    end_test();

    // An event in the first cycle after release is not required; one in the
    // second cycle is
    begin_test("first event after register reset");
    for (int offset = 1; offset <= 3; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        set_count(3);
        register_reset(3);
        released_edge = edge_count;
        event_at(released_edge + offset, phase, 2.0);
        cycles(2);
        read(12'h01C, data);
        if (offset >= 2 && data !== 32'h1) fail($sformatf("event %0d edges after release not counted", offset));
        if (offset == 1) $display("  event in the first cycle after release, phase %0d: count %0d", phase, data);
        if (data > 1) fail("count holds events from before the reset");
        expect_count(16'(data), "after the first event");
      end
    end

    // Hold ARVALID from the reset on; it must not be taken before release
    set_count(2);
    fork
      register_reset(3);
      begin
        wait (!rst_n);
        #1;
        arvalid = 1'b1;
        araddr = 12'h01C;
        rready = 1'b1;
      end
    join
    @(posedge axi_clk);
    while (!arready) @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    while (!rvalid) @(posedge axi_clk);
    if (rdata !== 32'h0) fail($sformatf("read held through reset returns %h", rdata));
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
    end_test();

    begin_test("core reset leaves the count");
    write(12'h014, 32'h8, 4'hF);
    for (int phase = 0; phase < 2; phase++) begin
      set_count(11);
      @(edge_done);
      #(phase * CORE_PERIOD + 0.5);
      core_reset = 1'b1;
      cycles(4);
      expect_read(12'h00C, 32'h4, "STATUS in core reset");
      expect_count(16'd11, "in core reset");
      if (irq !== 1'b1) fail("irq low in core reset");
      @(edge_done);
      #(phase * CORE_PERIOD + 0.5);
      core_reset = 1'b0;
      cycles(3);
      expect_count(16'd11, "after core reset");
      event_train(1);
      cycles(2);
      expect_count(16'd12, "event after core reset");
    end
    set_count(4);
    core_reset = 1'b1;
    write(12'h010, 32'h8, 4'hF);
    expect_count(16'd0, "clear during core reset");
    core_reset = 1'b0;
    cycles(2);
    end_test();

    // A core reset can cut a pulse to one core cycle; such an event is
    // either counted with the bit set or dropped with the bit clear
    begin_test("event pulse cut to one core cycle");
    for (int phase = 0; phase < 2; phase++) begin
      write(12'h010, 32'h8, 4'hF);
      @(edge_done);
      #(phase * CORE_PERIOD + 1.0);
      res_pred_error_event = 1'b1;
      #(CORE_PERIOD);
      res_pred_error_event = 1'b0;
      cycles(2);
      read(12'h01C, data);
      $display("  one-cycle pulse at phase %0d: count %0d", phase, data);
      if (data > 1) fail("one-cycle pulse counted twice");
      expect_count(16'(data), "after a one-cycle pulse");
    end
    end_test();

    // Check only the reset values after scan. Register contents through a
    // shift are undefined, and both resets are held low as test_mode falls.
    begin_test("scan enable then reset");
    set_count(7);
    model_enable = 1'b0;
    @(edge_done);
    scan_clock = 1'b1;
    #1;
    scan_en = 1'b1;
    for (int index = 0; index < 40; index++) begin
      @(posedge axi_clk);
      #2;
      {awvalid, wvalid, arvalid, bready, rready} = 5'($random);
      awaddr = 12'($random);
      araddr = 12'($random);
      wdata = $random;
      wstrb = 4'($random);
      res_pred_error_event = 1'($random);
      done_event = 1'($random);
      frame_error_event = 1'($random);
    end
    #2;
    {awvalid, wvalid, arvalid, bready, rready} = '0;
    {res_pred_error_event, done_event, frame_error_event} = '0;
    rst_n = 1'b0;
    cycles(2);
    scan_en = 1'b0;
    cycles(2);
    @(posedge axi_clk);
    scan_clock = 1'b0;
    cycles(4);
    #0.5;
    model_enable = 1'b1;
    rst_n = 1'b1;
    cycles(2);
    expect_read(12'h000, ID_VALUE, "ID after scan");
    expect_read(12'h008, 32'h0, "SIZE after scan");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE after scan");
    expect_read(12'h018, 32'h1, "PICTURE after scan");
    expect_count(16'd0, "after scan and reset");
    if (irq !== 1'b0) fail("irq high after scan and reset");
    event_train(2);
    cycles(2);
    expect_count(16'd2, "events after scan");
    end_test();

    begin_test("read, clearing write and event in one cycle");
    set_count(5);
    begin
      logic found;
      found = 1'b0;
      for (int attempt = 0; attempt < 6 && !found; attempt++) begin
        for (int wait_cycle = 0; wait_cycle < 3 && !found; wait_cycle++) begin
          @(edge_done);
          #1.5;
          found = awready && wready && arready;
        end
        if (!found) begin
          read(12'h000, data);
          cycles(attempt % 2);
        end
      end
      if (!found) begin
        fail("no cycle with all three readies high");
      end else begin
        perform = edge_count + 2;
        awvalid = 1'b1;
        awaddr = 12'h010;
        wvalid = 1'b1;
        wdata = 32'h8;
        wstrb = 4'hF;
        arvalid = 1'b1;
        araddr = 12'h01C;
        bready = 1'b1;
        rready = 1'b1;
        fork
          event_at(perform, 1, 2.0);
          begin
            @(posedge axi_clk);
            #1;
            {awvalid, wvalid, arvalid} = '0;
            while (!rvalid) begin
              @(posedge axi_clk);
              #1;
            end
            data = rdata;
            @(posedge axi_clk);
            #1;
            {bready, rready} = '0;
          end
        join
        if (data !== 32'd5) fail($sformatf("read with a clear and an event in its cycle returns %h", data));
        cycles(2);
        expect_count(16'd1, "after the clear with an event");
      end
    end
    end_test();

    cycles(4);
    $display("%0d events sampled by the model", events_sampled);
    $display("tb_ilp_axi_regs_rev3: %0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Stop a hung bench
  initial begin
    #20ms;
    $display("ERROR: timeout");
    $display("tb_ilp_axi_regs_rev3: %0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
