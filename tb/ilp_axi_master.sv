// AXI4-Lite master and protocol checker

`timescale 1ns/1ps

module ilp_axi_master (
  input  logic clk,
  input  logic rst_n,
  input  logic in_reset,
  input  logic live,
  output logic [11:0] awaddr,
  output logic awvalid,
  input  logic awready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  output logic wvalid,
  input  logic wready,
  input  logic [1:0] bresp,
  input  logic bvalid,
  output logic bready,
  output logic [11:0] araddr,
  output logic arvalid,
  input  logic arready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp,
  input  logic rvalid,
  output logic rready,
  input  logic irq
);

  import ilp_bench_pkg::*;

  localparam int TIMEOUT = 64;

  // Address and data order of a write: together, address first or data first
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // Cycles a response waits for its ready; -1 keeps the ready high before the response
  int bready_delay = -1;
  int rready_delay = -1;

  // Edge count, and the edges at which the last write and read were handed over
  longint edge_count = 0;
  longint write_edge = -1;
  longint read_edge = -1;
  longint last_write_edge = -1;
  longint last_read_edge = -1;

  // IRQ_ENABLE as written, so that irq can be held low in every cycle where nothing is enabled
  logic [11:0] taken_address = '0;
  logic [31:0] taken_data = '0;
  logic [3:0] taken_strobe = '0;
  logic [3:0] enable_shadow = '0;
  longint enable_edge = 0;

  int address_taken = 0;
  int data_taken = 0;
  int responses = 0;
  int reads_taken = 0;
  int read_responses = 0;

  // What the slave showed at the last edge
  logic edge_address = 1'b0;
  logic edge_data = 1'b0;
  logic edge_bvalid = 1'b0;
  logic edge_read = 1'b0;
  logic edge_rvalid = 1'b0;
  logic [31:0] edge_rdata = '0;

  logic judged = 1'b0;
  logic held_bvalid = 1'b0;
  logic held_bready = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic held_rready = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Check reset values, responses and the hold rules
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      enable_shadow = '0;
      enable_edge = edge_count;
      write_edge = -1;
      read_edge = -1;
      address_taken = 0;
      data_taken = 0;
      responses = 0;
      reads_taken = 0;
      read_responses = 0;
    end
    if (in_reset && {awready, wready, arready, bvalid, rvalid, irq} !== 6'b0)
      fail($sformatf("AXI outputs not low in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                     awready, wready, arready, bvalid, rvalid, irq));
    if (live) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid, irq}))
        fail("AXI output unknown");
      if (judged && held_bvalid && !held_bready && (bvalid !== 1'b1 || bresp !== held_bresp))
        fail("write response withdrawn or changed before it was taken");
      if (judged && held_rvalid && !held_rready &&
          (rvalid !== 1'b1 || rdata !== held_rdata || rresp !== held_rresp))
        fail("read response withdrawn or changed before it was taken");
      if (bvalid && bready) begin
        if (responses >= address_taken || responses >= data_taken)
          fail("write response without a write");
        if (bresp !== 2'b00)
          fail($sformatf("write response %0d, expected OKAY", bresp));
        responses++;
      end
      if (rvalid && rready) begin
        if (read_responses >= reads_taken)
          fail("read response without a read");
        if (rresp !== 2'b00)
          fail($sformatf("read response %0d, expected OKAY", rresp));
        read_responses++;
      end
      // Check that each response rises exactly two cycles after its handshakes
      if (write_edge >= 0 && edge_count == write_edge + 1 && bvalid)
        fail("BVALID one cycle early");
      if (write_edge >= 0 && edge_count == write_edge + 2 && !bvalid)
        fail("BVALID not high two cycles after the write handshakes");
      if (read_edge >= 0 && edge_count == read_edge + 1 && rvalid)
        fail("RVALID one cycle early");
      if (read_edge >= 0 && edge_count == read_edge + 2 && !rvalid)
        fail("RVALID not high two cycles after the read handshake");
      if (bvalid && bready)
        write_edge = -1;
      if (rvalid && rready)
        read_edge = -1;

      // Follow IRQ_ENABLE; the write lands one cycle after its handshakes and irq may follow a cycle later
      if (write_edge >= 0 && edge_count == write_edge + 1 && taken_address[11:2] == 10'(REG_IRQ_ENABLE >> 2) &&
          taken_strobe[0]) begin
        enable_shadow = taken_data[3:0];
        enable_edge = edge_count;
      end
      if (enable_shadow == '0 && edge_count > enable_edge + 2 && irq !== 1'b0)
        fail("irq high while IRQ_ENABLE is 0");

      if (awvalid && awready) begin
        address_taken++;
        taken_address = awaddr;
      end
      if (wvalid && wready) begin
        data_taken++;
        taken_data = wdata;
        taken_strobe = wstrb;
      end
      if (arvalid && arready) begin
        reads_taken++;
        read_edge = edge_count;
        last_read_edge = edge_count;
      end
      if (((awvalid && awready) || (wvalid && wready)) && address_taken > responses &&
          data_taken > responses) begin
        write_edge = edge_count;
        last_write_edge = edge_count;
      end
    end
    edge_address = awvalid && awready;
    edge_data = wvalid && wready;
    edge_bvalid = bvalid;
    edge_read = arvalid && arready;
    edge_rvalid = rvalid;
    edge_rdata = rdata;
    judged = live;
    held_bvalid = bvalid;
    held_bready = bready;
    held_bresp = bresp;
    held_rvalid = rvalid;
    held_rready = rready;
    held_rdata = rdata;
    held_rresp = rresp;
  end

  // Wait for an edge and drive after it, so that the slave never sees a change at that edge;
  // give up when the register reset asserts or the slave never answers
  task automatic step(inout int waited, inout logic ok);
    @(posedge clk);
    #(skew_ns);
    waited++;
    if (!rst_n) begin
      ok = 1'b0;
    end else if (waited > TIMEOUT) begin
      fail("AXI access not answered");
      ok = 1'b0;
    end
  endtask

  // Carry out each access in a process of its own. A test then waits on one flag instead of holding
  // a copy of the access, which keeps the compiled bench small.
  int write_address = 0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_order = 0;
  logic write_ok = 1'b0;
  logic write_pending = 1'b0;
  int read_address = 0;
  logic [31:0] read_data = '0;
  logic read_ok = 1'b0;
  logic read_pending = 1'b0;

  task automatic write(int address, logic [31:0] data, logic [3:0] strobe, int order, output logic ok);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_pending = 1'b1;
    wait (!write_pending);
    ok = write_ok;
  endtask

  task automatic read(int address, output logic [31:0] data, output logic ok);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    ok = read_ok;
  endtask

  always begin
    logic ok;
    wait (write_pending);
    perform_write(write_address, write_data, write_strobe, write_order, ok);
    write_ok = ok;
    write_pending = 1'b0;
  end

  always begin
    logic ok;
    logic [31:0] data;
    wait (read_pending);
    perform_read(read_address, data, ok);
    read_data = data;
    read_ok = ok;
    read_pending = 1'b0;
  end

  task automatic perform_write(int address, logic [31:0] data, logic [3:0] strobe, int order, output logic ok);
    logic address_done;
    logic data_done;
    int waited;
    ok = 1'b1;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    step(waited, ok);
    bready = bready_delay < 0;
    if (order != ORDER_DATA_FIRST) begin
      awaddr = 12'(address);
      awvalid = 1'b1;
    end
    if (order != ORDER_ADDRESS_FIRST) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end

    // Send the address and the data
    while (ok && !(address_done && data_done)) begin
      step(waited, ok);
      if (edge_address) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (edge_data) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (order == ORDER_ADDRESS_FIRST && address_done && !data_done && !wvalid) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (order == ORDER_DATA_FIRST && data_done && !address_done && !awvalid) begin
        awaddr = 12'(address);
        awvalid = 1'b1;
      end
    end

    // Take the response, late when asked
    while (ok && !edge_bvalid)
      step(waited, ok);
    if (ok && bready_delay >= 0) begin
      repeat (bready_delay)
        step(waited, ok);
      bready = 1'b1;
      step(waited, ok);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic perform_read(int address, output logic [31:0] data, output logic ok);
    int waited;
    ok = 1'b1;
    waited = 0;
    data = '0;
    step(waited, ok);
    rready = rready_delay < 0;
    araddr = 12'(address);
    arvalid = 1'b1;
    do
      step(waited, ok);
    while (ok && !edge_read);
    arvalid = 1'b0;
    while (ok && !edge_rvalid)
      step(waited, ok);
    if (ok && rready_delay >= 0) begin
      repeat (rready_delay)
        step(waited, ok);
      rready = 1'b1;
      step(waited, ok);
    end
    data = edge_rdata;
    rready = 1'b0;
  endtask

endmodule
