// Residual stage and line-buffer writer

module ilp_lb_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // base residual port
  input  logic              base_res_valid,
  input  logic [143:0]      base_res_data,
  input  logic              base_res_t8x8,
  output logic              base_res_ready,

  // picture
  input  logic              pic_start,
  input  logic              residual_on,
  input  logic              discard_on,
  input  logic [6:0]        width,
  input  logic [7:0]        height,
  output logic              base_done,

  // slot flags
  input  logic [1:0]        stage_full,
  input  logic [63:0]       lb_full,
  output logic              stage_set,
  output logic              stage_set_slot,
  output logic              lb_set,
  output logic              lb_set_next,
  output logic [5:0]        lb_set_slot,

  // stage read
  input  logic              stage_rd_slot,
  output logic [12*145-1:0] stage_rd_data,

  // line-buffer read request
  input  logic              lb_rd_req,
  input  logic              lb_rd_req_next,
  input  logic [8:0]        lb_rd_addr,

  // residual macros LB0 to LB3
  output logic [3:0]        lb_req,
  output logic              lb_req_next,
  output logic              lb_we,
  output logic [8:0]        lb_addr,
  output logic [255:0]      lb_din,
  output logic [255:0]      lb_bm
);

  localparam int PLACE_J0 = 0;
  localparam int PLACE_J1A = 1;
  localparam int PLACE_J1B = 2;
  localparam int PLACE_J2 = 3;
  localparam int PLACE_J3A = 4;
  localparam int PLACE_J3B = 5;
  localparam int PLACE_J4 = 6;
  localparam int PLACE_J5A = 7;
  localparam int PLACE_J5B = 8;

  logic         unit_clk;
  logic         block_clk;
  logic         discard_clk;

  logic         fifo_rd_en;
  logic [144:0] fifo_rd_data;
  logic         fifo_rd_valid;
  logic         fifo_empty;
  logic [2:0]   fifo_count_next;
  logic         fifo_dropped;
  logic         fifo_skip;
  logic         drop_next;
  logic [3:0]   drop_sum;
  logic [18:0]  discard_left;
  logic [18:0]  discard_left_next;
  logic         discard_done;

  logic [4:0]   pop_block;
  logic [5:0]   pop_column;
  logic [7:0]   pop_row;
  logic         pop_parity;
  logic         pop_done;
  logic         pop_slot_ok;
  logic         lb_free;

  logic [144:0] block;
  logic         block_valid;
  logic [5:0]   block_column;
  logic         block_upper;
  logic         block_flag;
  logic         block_last_upper;
  logic         block_last_lower;
  logic         block_finish;
  logic [1:0]   lower_flag;
  logic [3:0]   stage_word;
  logic         lb_half;
  logic [8:0]   place;

  logic         pop_upper;
  logic [3:0]   pop_stage_word;
  logic         pop_half;
  logic [8:0]   pop_place;
  logic         pop_first_part;
  logic         pop_at_block0;
  logic         pop_at_block8;

  logic         stage_write;
  logic         lb_write;
  logic         first_part;
  logic [1:0]   lb_word;
  logic [3:0]   write_macros;
  logic [255:0] write_data;
  logic [255:0] write_mask;

  // Queue the base blocks
  ilp_fifo #(
    .WIDTH (145),
    .DEPTH (4)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (base_res_valid),
    .in_data  ({base_res_t8x8, base_res_data}),
    .in_ready (base_res_ready),
    .in_drop_next (drop_next),
    .in_dropped (fifo_dropped),
    .rd_en    (fifo_rd_en),
    .skip     (fifo_skip),
    .rd_data  (fifo_rd_data),
    .rd_valid (fifo_rd_valid),
    .empty    (fifo_empty),
    .full     (),
    .count    (),
    .count_next (fifo_count_next)
  );

  ilp_clock_gate u_gate (
    .clk         (clk),
    .enable      (residual_on),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Discard the base blocks of a picture without residual prediction
  // A block is dropped at the port only while more of the picture's blocks
  // are due than the FIFO and its input register hold, with one more for a
  // transfer not seen yet, so a block of the next picture is never dropped.
  // Blocks that reach the FIFO anyway are popped unread.
  ilp_clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (discard_on),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  assign fifo_skip = discard_on & ~pic_start & ~fifo_empty & ~discard_done;
  assign discard_left_next = pic_start ? 19'(width) * 19'(height) * 19'd24 :
                             discard_left - 19'(fifo_skip) - 19'(fifo_dropped);
  // Compare against the count before this cycle's removals, which moves the
  // subtraction and the load at the start off the mark's path. No block is
  // marked in the first cycle of a picture, so its block goes through the FIFO.
  assign drop_sum = 4'(fifo_count_next) + 4'(base_res_ready) + 4'(fifo_skip) + 4'(fifo_dropped);
  assign drop_next = discard_on & ~pic_start &
                     ((|discard_left[18:4]) | (discard_left[3:0] > drop_sum));

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_left <= '0;
      discard_done <= 1'b1;
    end else begin
      discard_left <= discard_left_next;
      discard_done <= discard_left_next == '0;
    end
  end

  assign base_done = ~discard_on | discard_done;

  // Sort the blocks of a base macroblock
  // Blocks 0 to 7, 16, 17, 20 and 21 are the upper half and go to the stage.
  // Of the lower half, blocks 8 to 11, 18 and 22 form the set of the even
  // enhancement macroblock, and 12 to 15, 19 and 23 that of the odd one.
  // Block j of a set takes bits 144j to 144j+143 of its 1024 bits, so blocks
  // 1, 3 and 5 straddle two words and are written in two parts. The
  // placement is decoded at the pop, so the write path starts from a one-hot
  // register.
  always_comb begin
    pop_upper = (pop_block < 5'd8) || (pop_block == 5'd16) || (pop_block == 5'd17) ||
                (pop_block == 5'd20) || (pop_block == 5'd21);
    pop_half = (pop_block < 5'd16) ? pop_block[2] : pop_block[0];
    pop_place = '0;
    pop_first_part = (pop_block < 5'd16) ? pop_block[0] : (pop_block >= 5'd20);
    if (pop_block < 5'd16) begin
      unique case (pop_block[1:0])
        2'd0: pop_place[PLACE_J0] = 1'b1;
        2'd1: pop_place[PLACE_J1A] = 1'b1;
        2'd2: pop_place[PLACE_J2] = 1'b1;
        default: pop_place[PLACE_J3A] = 1'b1;
      endcase
    end else if (pop_block < 5'd20) begin
      pop_place[PLACE_J4] = 1'b1;
    end else begin
      pop_place[PLACE_J5A] = 1'b1;
    end
    if (pop_block < 5'd8) begin
      pop_stage_word = pop_block[3:0];
    end else if (pop_block < 5'd20) begin
      pop_stage_word = {3'b100, pop_block[0]};
    end else begin
      pop_stage_word = {3'b101, pop_block[0]};
    end
  end

  // Place the held block in its word
  // The quadrant's transform flag is bit 864 of the set, written with the
  // second part of block 5.
  always_comb begin
    write_data = '0;
    write_mask = '0;
    if (place[PLACE_J0]) begin
      write_data[143:0] = block[143:0];
      write_mask[143:0] = '1;
    end
    if (place[PLACE_J1A]) begin
      write_data[255:144] = block[111:0];
      write_mask[255:144] = '1;
    end
    if (place[PLACE_J1B]) begin
      write_data[31:0] = block[143:112];
      write_mask[31:0] = '1;
    end
    if (place[PLACE_J2]) begin
      write_data[175:32] = block[143:0];
      write_mask[175:32] = '1;
    end
    if (place[PLACE_J3A]) begin
      write_data[255:176] = block[79:0];
      write_mask[255:176] = '1;
    end
    if (place[PLACE_J3B]) begin
      write_data[63:0] = block[143:80];
      write_mask[63:0] = '1;
    end
    if (place[PLACE_J4]) begin
      write_data[207:64] = block[143:0];
      write_mask[207:64] = '1;
    end
    if (place[PLACE_J5A]) begin
      write_data[255:208] = block[47:0];
      write_mask[255:208] = '1;
    end
    if (place[PLACE_J5B]) begin
      write_data[95:0] = block[143:48];
      write_data[96] = lower_flag[lb_half];
      write_mask[96:0] = '1;
    end
  end

  assign lb_word[0] = place[PLACE_J1B] | place[PLACE_J2] | place[PLACE_J3A] | place[PLACE_J5B];
  assign lb_word[1] = place[PLACE_J3B] | place[PLACE_J4] | place[PLACE_J5A] | place[PLACE_J5B];
  assign write_macros[0] = place[PLACE_J0] | place[PLACE_J1B] | place[PLACE_J2] | place[PLACE_J3B] | place[PLACE_J5B];
  assign write_macros[1] = place[PLACE_J0] | place[PLACE_J2] | place[PLACE_J4] | place[PLACE_J5B];
  assign write_macros[2] = place[PLACE_J0] | place[PLACE_J1A] | place[PLACE_J2] | place[PLACE_J3A] | place[PLACE_J4];
  assign write_macros[3] = place[PLACE_J1A] | place[PLACE_J3A] | place[PLACE_J4] | place[PLACE_J5A];

  // Write the held block
  // A line-buffer read takes the macros in its cycle and the write waits.
  assign stage_write = block_valid & block_upper;
  assign lb_write = block_valid & ~block_upper & ~lb_rd_req;
  assign block_finish = stage_write | (lb_write & ~first_part);

  assign lb_req = {4{lb_rd_req}} | ({4{lb_write}} & write_macros);

  // Flag a possible request a cycle ahead: a read, or a lower block held
  // in the next cycle
  assign lb_req_next = lb_rd_req_next | ((fifo_rd_valid | (block_valid & ~block_finish)) & ~block_upper);
  assign lb_we = ~lb_rd_req;
  assign lb_addr = lb_rd_req ? lb_rd_addr : {block_column, lb_half, lb_word};
  assign lb_din = write_data;
  assign lb_bm = write_mask;

  // Take the stage slot from the pop parity, which flips only at the pop
  // of block 23, so it still names the slot of any held upper block.
  ilp_stage #(
    .WIDTH (145),
    .WORDS (12)
  ) u_stage (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_en      (stage_write),
    .wr_slot    (pop_parity),
    .wr_word    (stage_word),
    .wr_data    (block),
    .wr_data_en (block_valid),
    .rd_slot    (stage_rd_slot),
    .rd_data    (stage_rd_data)
  );

  // Pop the next block
  // A block is taken only once its slot is empty, the stage slot before
  // block 0 and the line-buffer slot before block 8, and only when the
  // holding register is free for it.
  assign pop_slot_ok = pop_at_block0 ? ~stage_full[pop_parity] : (~pop_at_block8 | lb_free);
  assign fifo_rd_en = residual_on & ~pic_start & ~pop_done & ~fifo_empty & ~fifo_rd_valid & pop_slot_ok &
                      (~block_valid | block_finish);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_block <= '0;
      pop_column <= '0;
      pop_row <= '0;
      pop_parity <= 1'b0;
      pop_done <= 1'b0;
      pop_at_block0 <= 1'b1;
      pop_at_block8 <= 1'b0;
      lb_free <= 1'b0;
    end else if (pic_start) begin
      pop_block <= '0;
      pop_column <= '0;
      pop_row <= '0;
      pop_parity <= 1'b0;
      pop_done <= 1'b0;
      pop_at_block0 <= 1'b1;
      pop_at_block8 <= 1'b0;
      lb_free <= 1'b0;
    end else begin
      lb_free <= ~lb_full[pop_column];
      if (fifo_rd_en) begin
        pop_at_block0 <= pop_block == 5'd23;
        pop_at_block8 <= pop_block == 5'd7;
        if (pop_block == 5'd23) begin
          pop_block <= '0;
          pop_parity <= ~pop_parity;
          if ({1'b0, pop_column} == width - 7'd1) begin
            pop_column <= '0;
            pop_row <= pop_row + 8'd1;
            pop_done <= pop_row + 8'd1 == height;
          end else begin
            pop_column <= pop_column + 6'd1;
          end
        end else begin
          pop_block <= pop_block + 5'd1;
        end
      end
    end
  end

  // Track the held block
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_column <= '0;
      block_upper <= 1'b0;
      block_flag <= 1'b0;
      block_last_upper <= 1'b0;
      block_last_lower <= 1'b0;
      stage_word <= '0;
      lb_half <= 1'b0;
      place <= '0;
      first_part <= 1'b0;
      lower_flag <= '0;
      stage_set <= 1'b0;
      stage_set_slot <= 1'b0;
      lb_set <= 1'b0;
      lb_set_slot <= '0;
    end else begin
      if (fifo_rd_valid) begin
        block_valid <= 1'b1;
      end else if (block_finish) begin
        block_valid <= 1'b0;
      end
      if (fifo_rd_en) begin
        block_column <= pop_column;
        block_upper <= pop_upper;
        block_flag <= (pop_block == 5'd8) || (pop_block == 5'd12);
        block_last_upper <= pop_block == 5'd21;
        block_last_lower <= pop_block == 5'd23;
        stage_word <= pop_stage_word;
        lb_half <= pop_half;
        place <= pop_place;
        first_part <= pop_first_part;
      end else if (lb_write && first_part) begin
        place <= place << 1;
        first_part <= 1'b0;
      end
      if (block_valid && block_flag) begin
        lower_flag[lb_half] <= block[144];
      end
      stage_set <= stage_write & block_last_upper;
      stage_set_slot <= pop_parity;
      lb_set <= lb_set_next;
      lb_set_slot <= block_column;
    end
  end

  assign lb_set_next = lb_write & ~first_part & block_last_lower;

  // Hold the popped block
  ilp_clock_gate u_block_gate (
    .clk         (unit_clk),
    .enable      (fifo_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= fifo_rd_data;
  end

endmodule
