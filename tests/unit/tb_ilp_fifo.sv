// FIFO unit testbench

`timescale 1ns/1ps

module tb_ilp_fifo_case #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  int   source_percent,
  input  int   reader_percent,
  output int   errors,
  output int   accepted,
  output int   popped
);

  logic                       in_valid;
  logic [WIDTH-1:0]           in_data;
  logic                       in_ready;
  logic                       rd_en;
  logic [WIDTH-1:0]           rd_data;
  logic                       rd_valid;
  logic                       empty;
  logic                       full;
  logic [$clog2(DEPTH+1)-1:0] count;

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] expected_word;
  int               occupancy;
  int               random_state = SEED;

  ilp_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready),
    .in_drop_next (1'b0),
    .in_dropped (),
    .rd_en    (rd_en),
    .skip     (1'b0),
    .rd_data  (rd_data),
    .rd_valid (rd_valid),
    .empty    (empty),
    .full     (full),
    .count    (count),
    .count_next ()
  );

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      word = {word, 32'($random(random_state))};
    end
    return word;
  endfunction

  initial begin
    errors = 0;
    accepted = 0;
    popped = 0;
    occupancy = 0;
    in_valid = 1'b0;
    in_data = '0;
    rd_en = 1'b0;
  end

  // Drive the source and the reader; hold valid and data until taken
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      expected.push_back(in_data);
      accepted <= accepted + 1;
    end
    if (rd_en && !empty) begin
      popped <= popped + 1;
    end
    if (!rst_n || !run) begin
      in_valid <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      if (!in_valid || in_ready) begin
        in_valid <= ($unsigned($random(random_state)) % 100) < source_percent;
        in_data <= random_word();
      end
      rd_en <= 1'b0;
    end
  end

  // The reader decides in the cycle from empty, as a block reader would
  always @(negedge clk) begin
    if (rst_n && run) begin
      rd_en = !empty && (($unsigned($random(random_state)) % 100) < reader_percent);
    end
  end

  // Check order, flags and the room kept for a beat in flight
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      occupancy = expected.size();
      if (rd_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR %m: rd_valid with nothing expected");
          errors++;
        end else begin
          expected_word = expected.pop_front();
          if (rd_data !== expected_word) begin
            $display("ERROR %m: read %h, expected %h", rd_data, expected_word);
            errors++;
          end
        end
      end
      if (full !== (count == DEPTH) || empty !== (count == 0)) begin
        $display("ERROR %m: count %0d full %b empty %b", count, full, empty);
        errors++;
      end
      if (count > DEPTH) begin
        $display("ERROR %m: count %0d above depth", count);
        errors++;
      end
    end
  end

endmodule

module tb_ilp_fifo;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  int   source_percent;
  int   reader_percent;
  int   errors [3];
  int   accepted [3];
  int   popped [3];
  int   total_errors;
  int   start_accepted;
  int   cycles;

  always #4.1665 clk = ~clk;

  tb_ilp_fifo_case #(.WIDTH(145), .DEPTH(4), .SEED(11)) u_residual (
    .clk, .rst_n, .run, .source_percent, .reader_percent,
    .errors(errors[0]), .accepted(accepted[0]), .popped(popped[0]));

  tb_ilp_fifo_case #(.WIDTH(64), .DEPTH(4), .SEED(12)) u_motion (
    .clk, .rst_n, .run, .source_percent, .reader_percent,
    .errors(errors[1]), .accepted(accepted[1]), .popped(popped[1]));

  tb_ilp_fifo_case #(.WIDTH(74), .DEPTH(8), .SEED(13)) u_north (
    .clk, .rst_n, .run, .source_percent, .reader_percent,
    .errors(errors[2]), .accepted(accepted[2]), .popped(popped[2]));

  task automatic phase(input string name, input int source, input int reader, input int length);
    source_percent = source;
    reader_percent = reader;
    run = 1'b1;
    repeat (length) @(posedge clk);
    $display("phase %-24s accepted %0d %0d %0d", name, accepted[0], accepted[1], accepted[2]);
  endtask

  initial begin
    source_percent = 0;
    reader_percent = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Measure the rate with a source and a reader that never wait
    source_percent = 100;
    reader_percent = 100;
    run = 1'b1;
    repeat (20) @(posedge clk);
    start_accepted = accepted[0];
    cycles = 1000;
    repeat (cycles) @(posedge clk);
    $display("rate: %0d beats in %0d cycles (depth 4), %0d-%0d-%0d in the three FIFOs",
             accepted[0] - start_accepted, cycles, accepted[0], accepted[1], accepted[2]);
    if (accepted[0] - start_accepted != cycles) begin
      $display("ERROR: the depth-4 FIFO did not take one beat a cycle");
      total_errors++;
    end

    // Stall both sides at random
    phase("random 50/50", 50, 50, 4000);
    phase("random 90/30", 90, 30, 4000);
    phase("random 30/90", 30, 90, 4000);
    phase("fill, reader stopped", 100, 0, 50);
    phase("drain, source stopped", 0, 100, 50);
    phase("random 80/80", 80, 80, 4000);

    // Reset in mid-traffic and take the first beat after it
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (u_residual.in_ready || u_north.in_ready || !u_north.empty) begin
      $display("ERROR: ready or contents survive the reset");
      total_errors++;
    end
    u_residual.expected.delete();
    u_motion.expected.delete();
    u_north.expected.delete();
    rst_n = 1'b1;
    phase("after reset", 100, 60, 2000);
    run = 1'b0;
    repeat (20) @(posedge clk);

    total_errors += errors[0] + errors[1] + errors[2];
    $display("popped %0d %0d %0d", popped[0], popped[1], popped[2]);
    if (total_errors == 0) begin
      $display("tb_ilp_fifo: 1 passed, 0 failed");
    end else begin
      $display("tb_ilp_fifo: 0 passed, 1 failed (%0d errors)", total_errors);
    end
    $finish;
  end

endmodule
