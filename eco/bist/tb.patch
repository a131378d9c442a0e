diff -ruN a/tb/ilp_bench_pkg.sv b/tb/ilp_bench_pkg.sv
--- a/tb/ilp_bench_pkg.sv
+++ b/tb/ilp_bench_pkg.sv
@@ -20,6 +20,10 @@
   // Core cycles from the start of a picture without residual prediction to base_res_ready high
   localparam int READY_CYCLES = 8;
 
+  // Core cycles from a rise and from a fall of bist_en to STATUS.BIST showing it, no picture running
+  localparam int BIST_RISE_CYCLES = 2;
+  localparam int BIST_FALL_CYCLES = 5;
+
   // Register addresses
   localparam int REG_ID = 'h000;
   localparam int REG_CTRL = 'h004;
diff -ruN a/tb/ilp_bist_agent.sv b/tb/ilp_bist_agent.sv
--- a/tb/ilp_bist_agent.sv
+++ b/tb/ilp_bist_agent.sv
@@ -35,6 +35,9 @@
   logic [63:0] held = '0;
   int reads_checked = 0;
 
+  // Core cycle of the last access presented
+  longint access_cycle = 0;
+
   // Set while test mode holds the macros, so that no access through the port counts
   logic macros_held = 1'b0;
 
@@ -120,6 +123,7 @@
     bm = mask;
     wen = write;
     ren = !write;
+    access_cycle = core_cycle;
     @(posedge clk);
   endtask
 
diff -ruN a/tb/ilp_control_tests.sv b/tb/ilp_control_tests.sv
--- a/tb/ilp_control_tests.sv
+++ b/tb/ilp_control_tests.sv
@@ -14,6 +14,7 @@
       "registers": registers();
       "resets": resets();
       "bist": bist();
+      "bist_levels": bist_levels();
       default: found = 1'b0;
     endcase
   endtask
@@ -1133,4 +1134,148 @@
     tb_bestla_ilp.u_seq.run_picture(p);
   endtask
 
+  // BIST sessions between short lows of bist_en
+
+  // Lower bist_en for one to four cycles between sessions and write to LB0 in the first three
+  // cycles that the interface allows after each rise. The words hold other data from the first
+  // session, so a write the macro missed shows in the read-back.
+  task automatic bist_short_lows();
+    longint rise;
+    longint first_write;
+    bist_mode(1'b1);
+    for (int low = 1; low <= 4; low++)
+      for (int k = 0; k < 3; k++)
+        tb_bestla_ilp.u_bist.write(5'b00001, 16 * low + k, pattern(20, 16 * low + k), '1);
+    for (int low = 1; low <= 4; low++)
+      tb_bestla_ilp.u_bist.read(5'b00001, 16 * low);
+    tb_bestla_ilp.u_bist.settle();
+
+    for (int low = 1; low <= 4; low++) begin
+      // Hold bist_en low for exactly low cycles
+      tb_bestla_ilp.u_bist.set_enable(1'b0);
+      tb_bestla_ilp.u_seq.core_cycles(low - 1);
+      tb_bestla_ilp.u_bist.set_enable(1'b1);
+      rise = core_cycle;
+
+      // Write in cycles t+4 to t+6, then read back
+      tb_bestla_ilp.u_seq.core_cycles(4);
+      for (int k = 0; k < 3; k++) begin
+        tb_bestla_ilp.u_bist.write(5'b00001, 16 * low + k, pattern(21, 16 * low + k), '1);
+        if (k == 0)
+          first_write = tb_bestla_ilp.u_bist.access_cycle;
+      end
+      for (int k = 0; k < 3; k++)
+        tb_bestla_ilp.u_bist.read(5'b00001, 16 * low + k);
+      tb_bestla_ilp.u_bist.settle();
+      if (first_write != rise + 4)
+        fail($sformatf("first write in cycle t+%0d after the rise, expected t+4", first_write - rise));
+      $display("[%0d ns] bist_levels: bist_en low for %0d cycles, writes from cycle t+%0d read back", $time, low,
+               first_write - rise);
+    end
+    bist_mode(1'b0);
+  endtask
+
+  // Drive bist_en from a long level through edges spaced by lengths, reading STATUS throughout, and
+  // let the monitor judge every read. Each pass delays the edges by one more core cycle against the
+  // reads, until the reads have sampled every cycle from the first edge to a few past the last figure.
+  task automatic bist_status_pattern(logic first, int lengths [$]);
+    localparam int MARGIN = 3;
+    logic seen [64];
+    logic level;
+    logic done;
+    logic covered;
+    logic [31:0] status;
+    longint edge_cycle;
+    longint sampled [$];
+    int span;
+    int passes;
+    string shape;
+
+    // Sample up to a few cycles past the last figure
+    span = 0;
+    level = first;
+    foreach (lengths[k]) begin
+      span += lengths[k];
+      level = !level;
+    end
+    span += (level ? BIST_RISE_CYCLES : BIST_FALL_CYCLES) + MARGIN;
+    foreach (seen[i])
+      seen[i] = 1'b0;
+
+    covered = 1'b0;
+    passes = 0;
+    while (!covered && passes < 16) begin
+      // Start from a long level
+      tb_bestla_ilp.u_bist.set_enable(!first);
+      tb_bestla_ilp.u_seq.core_cycles(8);
+      @(posedge tb_bestla_ilp.axi_clk);
+      done = 1'b0;
+      sampled.delete();
+      fork
+        while (!done) begin
+          reg_read(REG_STATUS, status);
+          sampled.push_back(tb_bestla_ilp.status_cycle);
+        end
+        begin
+          tb_bestla_ilp.u_seq.core_cycles(passes);
+          tb_bestla_ilp.u_bist.set_enable(first);
+          edge_cycle = core_cycle;
+          level = first;
+          foreach (lengths[k]) begin
+            tb_bestla_ilp.u_seq.core_cycles(lengths[k] - 1);
+            level = !level;
+            tb_bestla_ilp.u_bist.set_enable(level);
+          end
+          tb_bestla_ilp.u_seq.core_cycles(span + 1);
+          done = 1'b1;
+        end
+      join
+      foreach (sampled[i])
+        if (sampled[i] >= edge_cycle && sampled[i] <= edge_cycle + span)
+          seen[int'(sampled[i] - edge_cycle)] = 1'b1;
+      covered = 1'b1;
+      for (int i = 0; i <= span; i++)
+        covered = covered & seen[i];
+      passes++;
+    end
+    if (!covered)
+      fail($sformatf("STATUS reads missed some of the %0d cycles after the first edge", span + 1));
+
+    shape = first ? "long low, high" : "long high, low";
+    level = first;
+    foreach (lengths[k]) begin
+      level = !level;
+      shape = $sformatf("%s %0d, %s", shape, lengths[k], level ? string'("high") : string'("low"));
+    end
+    $display("[%0d ns] bist_levels: %s; STATUS.BIST judged in cycles t to t+%0d over %0d passes", $time, shape,
+             span, passes);
+  endtask
+
+  // Short levels of bist_en, with no picture running so that every STATUS read can be judged
+  task automatic bist_levels();
+    int empty [$];
+    tb_bestla_ilp.status_check = 1'b1;
+    bist_short_lows();
+
+    // Long levels
+    bist_status_pattern(1'b1, empty);
+    bist_status_pattern(1'b0, empty);
+
+    // Short high and low levels
+    for (int cycles = 1; cycles <= 3; cycles++) begin
+      bist_status_pattern(1'b1, '{cycles});
+      bist_status_pattern(1'b0, '{cycles});
+    end
+
+    // Edges close together
+    bist_status_pattern(1'b0, '{2, 2});
+    bist_status_pattern(1'b1, '{1, 1, 1});
+    bist_status_pattern(1'b0, '{1, 1, 1});
+
+    tb_bestla_ilp.u_bist.set_enable(1'b0);
+    tb_bestla_ilp.u_seq.core_cycles(BIST_FALL_CYCLES + 4);
+    tb_bestla_ilp.status_check = 1'b0;
+    $display("[%0d ns] bist_levels: %0d reads of STATUS.BIST judged", $time, tb_bestla_ilp.status_reads);
+  endtask
+
 endmodule
diff -ruN a/tb/tb_bestla_ilp.sv b/tb/tb_bestla_ilp.sv
--- a/tb/tb_bestla_ilp.sv
+++ b/tb/tb_bestla_ilp.sv
@@ -281,6 +281,55 @@
     .dout(bist_dout)
   );
 
+  // STATUS.BIST monitor
+
+  // With no picture running, STATUS.BIST in core cycle c shows the level of the latest bist_en edge
+  // whose figure has taken effect by c, which is 1 exactly when bist_en was 1 in one of cycles
+  // c - BIST_FALL_CYCLES to c - BIST_RISE_CYCLES. Only tests that run no picture enable the check.
+  logic status_check = 1'b0;
+  logic bist_en_history [64];
+  logic status_performing = 1'b0;
+  logic status_due = 1'b0;
+  logic status_expected = 1'b0;
+  longint status_cycle = -1;
+  int status_reads = 0;
+
+  always @(posedge clk)
+    bist_en_history[int'(core_cycle % 64)] = bist_en;
+
+  function automatic logic bist_status_level(longint cycle);
+    logic level;
+    level = 1'b0;
+    for (longint c = cycle - BIST_FALL_CYCLES; c <= cycle - BIST_RISE_CYCLES; c++)
+      level = level | bist_en_history[int'(c % 64)];
+    return level;
+  endfunction
+
+  // Judge each STATUS read by the core cycle that ends at the edge after its handshake. The read is
+  // performed in that axi_clk cycle and shows the core in its second core cycle.
+  always @(posedge axi_clk) begin
+    if (!axi_rst_n || !status_check) begin
+      status_performing = 1'b0;
+      status_due = 1'b0;
+    end else begin
+      if (status_due && s_axi_rvalid && s_axi_rready) begin
+        if (s_axi_rdata[1] !== status_expected)
+          fail($sformatf("STATUS.BIST %b in core cycle %0d, expected %b from bist_en", s_axi_rdata[1],
+                         status_cycle, status_expected));
+        status_reads++;
+        status_due = 1'b0;
+      end
+      if (status_performing) begin
+        status_cycle = core_cycle;
+        status_expected = bist_status_level(core_cycle);
+        status_performing = 1'b0;
+        status_due = 1'b1;
+      end
+      if (s_axi_arvalid && s_axi_arready && s_axi_araddr[11:2] == 10'(REG_STATUS >> 2))
+        status_performing = 1'b1;
+    end
+  end
+
   // Sequences and tests
   ilp_sequences u_seq (
     .clk(clk),
