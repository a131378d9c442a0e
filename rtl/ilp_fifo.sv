// Input FIFO

module ilp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       in_ready,
  input  logic                       in_drop_next,
  output logic                       in_dropped,
  input  logic                       rd_en,
  input  logic                       skip,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_valid,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [$clog2(DEPTH+1)-1:0] count_next
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    ready_clk;
  logic                    input_clk;
  logic                    input_valid;
  logic                    input_ready;
  logic                    input_drop;
  logic                    input_open;
  logic                    in_drop;
  logic                    ready_next;
  logic [WIDTH-1:0]        input_data;
  logic                    push_clk;
  logic                    read_clk;
  logic                    occupied;
  logic                    push;
  logic                    pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        write_select_next;
  logic [COUNT_BITS:0]     claimed;
  logic [WIDTH-1:0]        words [DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Capture the input pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
      input_drop <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_ready <= in_ready;
      input_drop <= in_drop;
    end
  end

  // Load the data pins only for a transfer that is kept: the outer gate opens
  // with in_ready unless the beat is to be dropped, and the inner one takes
  // in_valid straight from the pin, as the data register does, so the port
  // still goes to a register with no logic in front.
  ilp_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (input_open),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  ilp_clock_gate u_input_gate (
    .clk         (ready_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // A beat taken at the last edge sits in the input register
  assign in_dropped = input_valid & input_ready & input_drop;
  assign push = input_valid & input_ready & ~input_drop;
  assign pop = (rd_en | skip) & ~empty;

  // Update the occupancy
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign write_pointer_next = push ? advance(write_pointer) : write_pointer;

  // Keep room for the beat that the current ready may bring in. Whether it
  // comes is known only after the edge, so it is counted as if it came, and
  // the pop of the next cycle is not counted. A reader that pops every cycle
  // still leaves ready high from a depth of 3.
  assign claimed = {1'b0, count_next} + (COUNT_BITS + 1)'(in_ready);

  // Arm the word that the beat of this cycle will land in. A word armed for a
  // beat that did not come is free, so the garbage written there is harmless.
  always_comb begin
    write_select_next = '0;
    write_select_next[write_pointer_next] = in_ready & ~in_drop;
  end

  assign ready_next = claimed < (COUNT_BITS + 1)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      in_drop <= 1'b0;
      input_open <= 1'b0;
      write_select <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      occupied <= 1'b0;
      full <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      in_ready <= ready_next;
      in_drop <= in_drop_next;
      input_open <= ready_next & ~in_drop_next;
      write_select <= write_select_next;
      write_pointer <= write_pointer_next;
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      empty <= count_next == '0;
      occupied <= count_next != '0;
      full <= count_next == COUNT_BITS'(DEPTH);
      rd_valid <= rd_en & ~empty;
    end
  end

  // Store each word under its own gated clock, below a gate that opens
  // only while the input register holds a beat
  ilp_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    ilp_clock_gate u_gate (
      .clk         (push_clk),
      .enable      (write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= input_data;
    end

    assign words[index] = word;
  end

  // Register the popped word, clocked only while a word is stored
  ilp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (occupied),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rd_en && !empty) begin
      rd_data <= words[read_pointer];
    end
  end

endmodule
