diff --git a/rtl/ilp_bist.sv b/rtl/ilp_bist.sv
index 2c1b31b..96fdc2f 100644
--- a/rtl/ilp_bist.sv
+++ b/rtl/ilp_bist.sv
@@ -28,10 +28,10 @@ module ilp_bist (
 );
 
   logic        port_clk;
-  logic        mode_next;
+  logic        mode_want;
+  logic        mode_pipe;
+  logic        mode_changed;
   logic        block_next;
-  logic [1:0]  guard;
-  logic [1:0]  guard_next;
   logic        steady;
   logic [4:0]  read_macros;
   logic [4:0]  read_lowest;
@@ -75,39 +75,28 @@ module ilp_bist (
     bist_bm <= bist_bm_pin;
   end
 
-  // Change the mode inside three blocked cycles. The macros must take no
-  // access in the cycle before, of and after each change of A_BIST_EN, so
-  // access_block rises a cycle ahead, the mode flips, and access_block
-  // falls two cycles later.
-  always_comb begin
-    mode_next = bist_mode;
-    block_next = access_block;
-    guard_next = guard;
-    if (access_block) begin
-      guard_next = guard + 2'd1;
-      if (guard == 2'd0) begin
-        mode_next = ~bist_mode;
-      end
-      if (guard == 2'd2) begin
-        block_next = 1'b0;
-      end
-    end else if (bist_mode ? ~bist_request : (bist_request & ~picture_busy)) begin
-      block_next = 1'b1;
-      guard_next = 2'd0;
-    end
-  end
+  // Follow the wanted mode two cycles late, whatever bist_en did before, and block the macros'
+  // accesses in the cycle before, the cycle of and the cycle after each change of the mode, since
+  // the macros must take no access then. access_block is 0 in a cycle only if mode_want held one
+  // value in the four cycles before it, and bist_active, which STATUS.BIST shows, is 1 while
+  // bist_mode or access_block is. No picture starts while bist_request or bist_active is 1 (ilp_seq), so
+  // picture_busy is 0 throughout BIST mode.
+  assign mode_want = bist_request & ~picture_busy;
+  assign block_next = (mode_want ^ mode_pipe) | (mode_pipe ^ bist_mode) | mode_changed;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      mode_pipe <= 1'b0;
       bist_mode <= 1'b0;
+      mode_changed <= 1'b0;
       access_block <= 1'b0;
-      guard <= '0;
       bist_active <= 1'b0;
     end else begin
-      bist_mode <= mode_next;
+      mode_pipe <= mode_want;
+      bist_mode <= mode_pipe;
+      mode_changed <= mode_pipe ^ bist_mode;
       access_block <= block_next;
-      guard <= guard_next;
-      bist_active <= mode_next | block_next;
+      bist_active <= mode_pipe | block_next;
     end
   end
 
