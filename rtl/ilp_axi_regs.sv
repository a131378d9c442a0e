// AXI4-Lite register file

module ilp_axi_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // The byte offset and the data lanes without register bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  output logic [6:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic        cfg_res_pred,
  output logic        start,
  input  logic        core_busy,
  input  logic        core_bist,
  input  logic        core_reset,
  input  logic        done_event,
  input  logic        frame_error_event,
  input  logic        res_pred_error_event
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] SIZE_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h004;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h005;
  localparam logic [9:0] PICTURE_WORD = 10'h006;

  logic        aw_valid;
  logic        aw_ready;
  logic [9:0]  aw_word;
  logic        aw_held;
  logic        aw_present;
  logic        w_valid;
  logic        w_ready;
  logic [6:0]  w_low;
  logic [7:0]  w_height;
  logic        w_byte0;
  logic        w_byte2;
  logic        w_held;
  logic        w_present;
  logic        ar_valid;
  logic        ar_ready;
  logic [9:0]  ar_word;
  logic        write_go;
  logic        read_go;
  logic        start_write;
  logic        size_legal;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_set;
  logic [31:0] read_value;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        read_clk;

  // Capture the request pins. A handshake at an edge is known in the cycle
  // after it, from the valid and ready captured at that edge, so each ready
  // is high for one cycle at a time and the address and data registers
  // load whenever their ready is high. Only the word address and the data
  // lanes that hold register bits are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_ready <= 1'b0;
      w_valid <= 1'b0;
      w_ready <= 1'b0;
      ar_valid <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_valid <= s_axi_awvalid;
      aw_ready <= s_axi_awready;
      w_valid <= s_axi_wvalid;
      w_ready <= s_axi_wready;
      ar_valid <= s_axi_arvalid;
      ar_ready <= s_axi_arready;
    end
  end

  ilp_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (s_axi_awready),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  ilp_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (s_axi_wready),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  ilp_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (s_axi_arready),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_low <= s_axi_wdata[6:0];
    w_height <= s_axi_wdata[23:16];
    w_byte0 <= s_axi_wstrb[0];
    w_byte2 <= s_axi_wstrb[2];
  end

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axi_araddr[11:2];
  end

  // Pair the write address with its data; one write and one read at a time
  assign aw_present = aw_held | (aw_valid & aw_ready);
  assign w_present = w_held | (w_valid & w_ready);
  assign write_go = aw_present & w_present;
  assign read_go = ar_valid & ar_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_present & ~write_go;
      w_held <= w_present & ~write_go;
      s_axi_awready <= ~s_axi_awready & ~aw_present & ~s_axi_bvalid;
      s_axi_wready <= ~s_axi_wready & ~w_present & ~s_axi_bvalid;
      s_axi_arready <= ~s_axi_arready & ~read_go & ~s_axi_rvalid;
      s_axi_bvalid <= write_go | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= read_go | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Decode the write
  assign start_write = write_go & (aw_word == CTRL_WORD) & w_byte0 & w_low[0];
  assign size_legal = (cfg_width != '0) & (cfg_width <= 7'd64) & (cfg_height != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_res_pred <= 1'b1;
      start <= 1'b0;
    end else begin
      if (write_go && aw_word == SIZE_WORD && w_byte0) begin
        cfg_width <= w_low;
      end
      if (write_go && aw_word == SIZE_WORD && w_byte2) begin
        cfg_height <= w_height;
      end
      if (write_go && aw_word == PICTURE_WORD && w_byte0) begin
        cfg_res_pred <= w_low[0];
      end
      start <= start_write & size_legal;
    end
  end

  // Update the interrupt bits. An event in the cycle of a write that clears
  // its bit wins, so the bit stays set.
  assign irq_clear = (write_go && aw_word == IRQ_STATUS_WORD && w_byte0) ? w_low[3:0] : 4'b0000;
  assign irq_set = {res_pred_error_event, start_write & ~size_legal, frame_error_event, done_event};
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  assign irq_enable_next = (write_go && aw_word == IRQ_ENABLE_WORD && w_byte0) ? w_low[3:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read the registers. A read and a write performed in the same cycle
  // both take effect at its closing edge, so the read returns the value
  // from before the write.
  always_comb begin
    read_value = '0;
    case (ar_word)
      ID_WORD: read_value = {16'h494C, 8'h02, 8'(LANES)};
      SIZE_WORD: read_value = {8'h00, cfg_height, 9'h000, cfg_width};
      STATUS_WORD: read_value = {29'h0, core_reset, core_bist, core_busy};
      IRQ_STATUS_WORD: read_value = {28'h0, irq_status};
      IRQ_ENABLE_WORD: read_value = {28'h0, irq_enable};
      PICTURE_WORD: read_value = {31'h0, cfg_res_pred};
      default: read_value = '0;
    endcase
  end

  // Clock the read data only while a read can be performed, which needs the
  // captured ready
  ilp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ar_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (read_go) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
