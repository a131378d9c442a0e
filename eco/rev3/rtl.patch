--- a/rtl/ilp_axi_regs.sv
+++ b/rtl/ilp_axi_regs.sv
@@ -46,6 +46,9 @@
   localparam logic [9:0] IRQ_STATUS_WORD = 10'h004;
   localparam logic [9:0] IRQ_ENABLE_WORD = 10'h005;
   localparam logic [9:0] PICTURE_WORD = 10'h006;
+  localparam logic [9:0] RES_PRED_COUNT_WORD = 10'h007;
+  // Revision 3 adds RES_PRED_COUNT
+  localparam logic [7:0] REVISION = 8'h03;
 
   logic        aw_valid;
   logic        aw_ready;
@@ -74,6 +77,7 @@
   logic [3:0]  irq_clear;
   logic [3:0]  irq_set;
   logic [31:0] read_value;
+  logic [15:0] res_pred_count;
   logic        aw_clk;
   logic        w_clk;
   logic        ar_clk;
@@ -211,18 +215,32 @@
     end
   end
 
+  // Count the RES_PRED_ERROR events, saturating at all ones. The write that
+  // clears IRQ_STATUS.RES_PRED_ERROR clears the count, and an event in its
+  // cycle counts 1, as the bit stays set; a core reset keeps the count.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      res_pred_count <= '0;
+    end else if (irq_clear[3]) begin
+      res_pred_count <= {15'h0000, res_pred_error_event};
+    end else if (res_pred_error_event && res_pred_count != 16'hFFFF) begin
+      res_pred_count <= res_pred_count + 16'd1;
+    end
+  end
+
   // Read the registers. A read and a write performed in the same cycle
   // both take effect at its closing edge, so the read returns the value
   // from before the write.
   always_comb begin
     read_value = '0;
     case (ar_word)
-      ID_WORD: read_value = {16'h494C, 8'h02, 8'(LANES)};
+      ID_WORD: read_value = {16'h494C, REVISION, 8'(LANES)};
       SIZE_WORD: read_value = {8'h00, cfg_height, 9'h000, cfg_width};
       STATUS_WORD: read_value = {29'h0, core_reset, core_bist, core_busy};
       IRQ_STATUS_WORD: read_value = {28'h0, irq_status};
       IRQ_ENABLE_WORD: read_value = {28'h0, irq_enable};
       PICTURE_WORD: read_value = {31'h0, cfg_res_pred};
+      RES_PRED_COUNT_WORD: read_value = {16'h0000, res_pred_count};
       default: read_value = '0;
     endcase
   end
