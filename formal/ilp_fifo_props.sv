// FIFO properties

module ilp_fifo_props #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 4,
  parameter bit RATE = 1'b0,
  parameter bit DROP = 1'b0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             rd_en,
  input logic             drop_next,
  input logic             skip,
  input logic             pick
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TALLY_BITS = COUNT_BITS + 1;

  logic                  in_ready;
  logic [WIDTH-1:0]      rd_data;
  logic                  rd_valid;
  logic                  empty;
  logic                  full;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  dropped;
  logic                  drop_mark;

  ilp_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready),
    .in_drop_next (drop_next),
    .in_dropped (dropped),
    .rd_en    (rd_en),
    .skip     (skip),
    .rd_data  (rd_data),
    .rd_valid (rd_valid),
    .empty    (empty),
    .full     (full),
    .count    (count),
    .count_next (count_next)
  );

  logic             accept;
  logic             kept;
  logic             read;
  logic             pop;
  logic             drop_seen;
  logic [COUNT_BITS-1:0] count_expected;
  logic [TALLY_BITS-1:0] stored;
  logic             in_flight;
  logic             popped;
  logic             tracking;
  logic [WIDTH-1:0] tracked_data;
  logic [TALLY_BITS-1:0] ahead;
  logic             check_read;
  logic             started = 1'b0;
  logic [2:0]       cycles;
  logic [2:0]       streak;

  assign accept = in_valid & in_ready;
  assign kept = accept & ~drop_mark;
  assign read = rd_en & ~empty;
  assign pop = (rd_en | skip) & ~empty;

  // Without DROP the FIFO is used as the north and motion FIFOs use it
  always_comb begin
    if (!DROP) begin
      assume (!drop_next);
      assume (!skip);
    end
  end

  // Mirror the drop mark, which applies to the transfer of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_mark <= 1'b0;
      drop_seen <= 1'b0;
      count_expected <= '0;
    end else begin
      drop_mark <= drop_next;
      drop_seen <= accept & drop_mark;
      count_expected <= count_next;
    end
  end

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count what the environment sees: words taken and not yet popped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      in_flight <= 1'b0;
      popped <= 1'b0;
    end else begin
      stored <= stored + TALLY_BITS'(kept) - TALLY_BITS'(pop);
      in_flight <= kept;
      popped <= read;
    end
  end

  // Follow one chosen word through the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      tracked_data <= '0;
      ahead <= '0;
      check_read <= 1'b0;
    end else begin
      check_read <= 1'b0;
      if (!tracking) begin
        if (kept && pick) begin
          tracking <= 1'b1;
          tracked_data <= in_data;
          ahead <= stored - TALLY_BITS'(pop);
        end
      end else if (pop) begin
        if (ahead == '0) begin
          tracking <= 1'b0;
          check_read <= read;
        end else begin
          ahead <= ahead - 1'b1;
        end
      end
    end
  end

  // Check the count, full and empty as the Verification Reports, fifo_bram
  // do in their Formulas (Strong_write, Strong_read, Check_full and
  // Check_empty), with the word still in the input register counted apart
  always_comb begin
    if (rst_n) begin
      count_in_range: assert (count <= COUNT_BITS'(DEPTH));
      stored_in_range: assert (stored <= TALLY_BITS'(DEPTH));
      count_matches: assert (TALLY_BITS'(count) + TALLY_BITS'(in_flight) == stored);
      full_exact: assert (full == (count == COUNT_BITS'(DEPTH)));
      empty_exact: assert (empty == (count == '0));
      read_valid_after_pop: assert (rd_valid == popped);
      ready_has_room: assert (!in_ready || stored < TALLY_BITS'(DEPTH));
      data_in_order: assert (!check_read || (rd_valid && rd_data == tracked_data));
      dropped_exact: assert (dropped == drop_seen);
      count_next_exact: assert (count == count_expected);
    end
  end

  // Count transfers in consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streak <= '0;
    end else if (!accept) begin
      streak <= '0;
    end else if (streak != 3'd7) begin
      streak <= streak + 1'b1;
    end
  end

  // Reach full, the read of a chosen word and a run of transfers. A source
  // and a reader at full rate never fill the FIFO.
  always_comb begin
    if (rst_n) begin
      if (!RATE) begin
        reach_full: cover (full);
      end
      reach_checked_read: cover (check_read);
      reach_six_transfers: cover (streak == 3'd6);
      if (DROP) begin
        reach_checked_after_drop: cover (check_read && drop_seen);
      end
    end
  end

  // Source always valid, reader pops whenever a word is there: ready must stay high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (cycles != 3'd7) begin
      cycles <= cycles + 1'b1;
    end
  end

  if (RATE) begin : g_rate
    always_comb begin
      if (started) begin
        assume (rst_n);
      end
      assume (in_valid);
      assume (rd_en == !empty);
      if (rst_n && cycles >= 3'd2) begin
        full_rate: assert (in_ready);
      end
    end
  end

endmodule
