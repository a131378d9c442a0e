// SRAM BIST port driver and read-data checker

`timescale 1ns/1ps

module ilp_bist_agent (
  input  logic clk,
  input  logic rst_n,
  input  logic in_reset,
  input  logic live,
  output logic enable,
  output logic [4:0] men,
  output logic [8:0] addr,
  output logic [63:0] din,
  output logic [63:0] bm,
  output logic wen,
  output logic ren,
  input  logic [63:0] dout
);

  import ilp_bench_pkg::*;

  localparam int READ_LATENCY = 4;

  // Contents written through this port; known marks the bits that were written
  logic [63:0] contents [5][512];
  logic [63:0] known [5][512];

  // Reads in flight, oldest first
  longint due_edge [8];
  logic [63:0] due_data [8];
  logic [63:0] due_known [8];
  int due_head = 0;
  int due_count = 0;
  logic judged = 1'b0;
  logic [63:0] held = '0;
  int reads_checked = 0;

  // Set while test mode holds the macros, so that no access through the port counts
  logic macros_held = 1'b0;

  initial begin
    enable = 1'b0;
    men = '0;
    addr = '0;
    din = '0;
    bm = '0;
    wen = 1'b0;
    ren = 1'b0;
    forget();
    for (int i = 0; i < 8; i++) begin
      due_edge[i] = 0;
      due_data[i] = '0;
      due_known[i] = '0;
    end
  end

  function automatic void forget();
    for (int m = 0; m < 5; m++)
      for (int a = 0; a < 512; a++) begin
        contents[m][a] = '0;
        known[m][a] = '0;
      end
  endfunction

  function automatic int lowest(logic [4:0] mask);
    for (int m = 0; m < 5; m++)
      if (mask[m])
        return m;
    return -1;
  endfunction

  // Follow the accesses that the macros see and check bist_dout
  always @(posedge clk) begin
    int first;
    int slot;
    if (!rst_n)
      due_count = 0;
    if (in_reset && dout !== '0)
      fail($sformatf("bist_dout %h is not 0 in reset", dout));
    if (live) begin
      if (due_count > 0 && due_edge[due_head] == core_cycle) begin
        if ((dout & due_known[due_head]) !== (due_data[due_head] & due_known[due_head]))
          fail($sformatf("bist_dout %h, expected %h (mask %h)", dout, due_data[due_head],
                         due_known[due_head]));
        reads_checked++;
        due_head = (due_head + 1) % 8;
        due_count--;
      end else if (judged && dout !== held) begin
        fail($sformatf("bist_dout changed from %h to %h without a read", held, dout));
      end
      if (ren && !macros_held) begin
        first = lowest(men);
        if (first >= 0) begin
          slot = (due_head + due_count) % 8;
          due_edge[slot] = core_cycle + READ_LATENCY;
          due_data[slot] = contents[first][addr];
          due_known[slot] = known[first][addr];
          due_count++;
        end
      end
      if (wen && !macros_held)
        for (int m = 0; m < 5; m++)
          if (men[m]) begin
            contents[m][addr] = (contents[m][addr] & ~bm) | (din & bm);
            known[m][addr] = known[m][addr] | bm;
          end
    end
    judged = live || in_reset;
    held = dout;
  end

  // Present one access in the coming cycle, driven after the edge so that no flop sees it change
  // there; call at a clock edge
  task automatic access(logic [4:0] macros, int address, logic [63:0] data, logic [63:0] mask,
                        logic write);
    #(skew_ns);
    men = macros;
    addr = 9'(address);
    din = data;
    bm = mask;
    wen = write;
    ren = !write;
    @(posedge clk);
  endtask

  task automatic write(logic [4:0] macros, int address, logic [63:0] data, logic [63:0] mask);
    access(macros, address, data, mask, 1'b1);
  endtask

  task automatic read(logic [4:0] macros, int address);
    access(macros, address, '0, '0, 1'b0);
  endtask

  task automatic set_enable(logic on);
    @(posedge clk);
    #(skew_ns);
    enable = on;
  endtask

  task automatic pause(int cycles);
    #(skew_ns);
    men = '0;
    wen = 1'b0;
    ren = 1'b0;
    repeat (cycles)
      @(posedge clk);
  endtask

  // Wait until every read has been checked
  task automatic settle();
    pause(READ_LATENCY + 2);
    if (due_count != 0)
      fail("bist read data never checked");
  endtask

endmodule
