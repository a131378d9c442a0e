diff -ruN a/tb/ilp_axi_master.sv b/tb/ilp_axi_master.sv
--- a/tb/ilp_axi_master.sv	2026-12-27 05:56:53.600204125 +0000
+++ b/tb/ilp_axi_master.sv	2026-12-27 05:57:23.436879061 +0000
@@ -54,6 +54,15 @@
   logic [3:0] enable_shadow = '0;
   longint enable_edge = 0;
 
+  // Core cycles of the edges at which the last write and read were performed
+  longint write_done_cycle = -1;
+  longint read_done_cycle = -1;
+
+  // Last edge with the register reset pin low, until a clearing point is noted for it
+  logic reset_open = 1'b0;
+  longint reset_edge = 0;
+  int count_reads = 0;
+
   int address_taken = 0;
   int data_taken = 0;
   int responses = 0;
@@ -92,6 +101,16 @@
   // Check reset values, responses and the hold rules
   always @(posedge clk) begin
     edge_count++;
+    axi_edge = edge_count;
+
+    // A register reset clears RES_PRED_COUNT, and an event at the edge that ends it may count
+    if (!rst_n) begin
+      reset_open = 1'b1;
+      reset_edge = edge_count;
+    end else if (reset_open) begin
+      note_count_clear(reset_edge + 1, reset_edge + 4);
+      reset_open = 1'b0;
+    end
     if (!rst_n) begin
       enable_shadow = '0;
       enable_edge = edge_count;
@@ -142,6 +161,15 @@
       if (rvalid && rready)
         read_edge = -1;
 
+      // Note where accesses are performed, and every write that clears RES_PRED_ERROR
+      if (write_edge >= 0 && edge_count == write_edge + 1) begin
+        write_done_cycle = core_cycle;
+        if (taken_address[11:2] == 10'(REG_IRQ_STATUS >> 2) && taken_strobe[0] && taken_data[3])
+          note_count_clear(edge_count, edge_count);
+      end
+      if (read_edge >= 0 && edge_count == read_edge + 1)
+        read_done_cycle = core_cycle;
+
       // Follow IRQ_ENABLE; the write lands one cycle after its handshakes and irq may follow a cycle later
       if (write_edge >= 0 && edge_count == write_edge + 1 && taken_address[11:2] == 10'(REG_IRQ_ENABLE >> 2) &&
           taken_strobe[0]) begin
@@ -306,8 +334,28 @@
     bready = 1'b0;
   endtask
 
+  // Judge RES_PRED_COUNT and IRQ_STATUS.RES_PRED_ERROR by the events seen at the ports. The
+  // register value returned is the one after the handshake edge.
+  function automatic void check_count_read(int address, longint handshake, logic [31:0] data);
+    int low;
+    int high;
+    logic [9:0] word;
+    word = 10'(address >> 2);
+    if (word != 10'(REG_RES_PRED_COUNT >> 2) && word != 10'(REG_IRQ_STATUS >> 2))
+      return;
+    count_bounds(handshake, low, high);
+    count_reads++;
+    if (word == 10'(REG_RES_PRED_COUNT >> 2)) begin
+      if ((data & ~COUNT_FIELD) != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
+        fail($sformatf("RES_PRED_COUNT reads %08h, expected %0d to %0d", data, low, high));
+    end else if ((low > 0 && !data[3]) || (high == 0 && data[3])) begin
+      fail($sformatf("IRQ_STATUS reads %08h with RES_PRED_COUNT %0d to %0d", data, low, high));
+    end
+  endfunction
+
   task automatic perform_read(int address, output logic [31:0] data, output logic ok);
     int waited;
+    longint handshake;
     ok = 1'b1;
     waited = 0;
     data = '0;
@@ -318,6 +366,7 @@
     do
       step(waited, ok);
     while (ok && !edge_read);
+    handshake = last_read_edge;
     arvalid = 1'b0;
     while (ok && !edge_rvalid)
       step(waited, ok);
@@ -329,6 +378,8 @@
     end
     data = edge_rdata;
     rready = 1'b0;
+    if (ok)
+      check_count_read(address, handshake, data);
   endtask
 
 endmodule
diff -ruN a/tb/ilp_bench_pkg.sv b/tb/ilp_bench_pkg.sv
--- a/tb/ilp_bench_pkg.sv	2026-12-27 05:56:53.600401285 +0000
+++ b/tb/ilp_bench_pkg.sv	2026-12-27 06:13:53.596733104 +0000
@@ -28,6 +28,7 @@
   localparam int REG_IRQ_STATUS = 'h010;
   localparam int REG_IRQ_ENABLE = 'h014;
   localparam int REG_PICTURE = 'h018;
+  localparam int REG_RES_PRED_COUNT = 'h01c;
 
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_BIST = 32'h2;
@@ -39,6 +40,7 @@
   localparam logic [31:0] IRQ_BITS = 32'hf;
   localparam logic [31:0] SIZE_FIELDS = 32'h00ff_007f;
   localparam logic [31:0] PICTURE_RES_PRED = 32'h1;
+  localparam logic [31:0] COUNT_FIELD = 32'h0000_ffff;
   localparam int PICTURE_RESET = int'(PictureResPredReset);
   localparam logic [31:0] ID_WORD = {16'h494c, IdVersion, 8'(LANES)};
 
@@ -409,6 +411,20 @@
     return result[LANES*8-1:0];
   endfunction
 
+  function automatic logic mb_raises_error(picture_t pic, int m);
+    return mb_res_pred_error(1'(pic.control), enh_res_pred(pic, m));
+  endfunction
+
+  // RES_PRED_ERROR events of a whole picture
+  function automatic int picture_error_count(int index);
+    int count;
+    count = 0;
+    for (int m = 0; m < picture_mbs(index); m++)
+      if (mb_raises_error(pictures[index], m))
+        count++;
+    return count;
+  endfunction
+
   // Interrupt bits that a whole picture leaves set
   function automatic logic [31:0] picture_events(int index);
     picture_t pic;
@@ -417,9 +433,8 @@
     events = IRQ_DONE;
     if (pic.bad_last >= 0)
       events |= IRQ_FRAME_ERROR;
-    for (int m = 0; m < picture_mbs(index); m++)
-      if (mb_res_pred_error(1'(pic.control), enh_res_pred(pic, m)))
-        events |= IRQ_RES_PRED_ERROR;
+    if (picture_error_count(index) > 0)
+      events |= IRQ_RES_PRED_ERROR;
     return events;
   endfunction
 
@@ -433,4 +448,108 @@
     return mb_answer(base_entries(pic, mb_base_x(pic, m), mb_base_y(pic, m)), mb_quadrant(pic, m));
   endfunction
 
+  // RES_PRED_COUNT scoreboard
+
+  // An event lands at an axi_clk edge after the north transfer of its macroblock's first beat and
+  // before the output of that beat. The block takes the beat from its FIFO before the output, so
+  // the window is closed EVENT_MARGIN edges after the output to allow for the event's own register.
+  localparam int EVENT_MARGIN = 2;
+
+  typedef struct packed {
+    int key;
+    longint sent_cycle;
+    longint earliest;
+    longint latest;
+    logic sure;
+  } count_event_t;
+
+  // Events in the order of their first beats, which is the order in which they land
+  count_event_t count_events [$];
+
+  // Clearing points: an event counts from edge clear_from on, and certainly from clear_to on
+  longint clear_from [$];
+  longint clear_to [$];
+
+  // axi_clk edge count, kept by the AXI master
+  longint axi_edge = 0;
+
+  function automatic int event_key(int picture, int mb);
+    return picture * 65536 + mb;
+  endfunction
+
+  function automatic int find_event(int key, logic open_only);
+    for (int i = count_events.size() - 1; i >= 0; i--)
+      if (count_events[i].key == key && (!open_only || count_events[i].latest < 0))
+        return i;
+    return -1;
+  endfunction
+
+  function automatic void note_event_sent(int key);
+    count_event_t record;
+    record.key = key;
+    record.sent_cycle = core_cycle;
+    record.earliest = axi_edge + 1;
+    record.latest = -1;
+    record.sure = 1'b1;
+    count_events.push_back(record);
+  endfunction
+
+  function automatic void note_event_out(int key);
+    int i;
+    i = find_event(key, 1'b1);
+    if (i >= 0)
+      count_events[i].latest = axi_edge + 1 + EVENT_MARGIN;
+  endfunction
+
+  // A core reset empties the north FIFO, so an event whose beat is still inside may never come
+  function automatic void note_core_reset();
+    foreach (count_events[i])
+      if (count_events[i].latest < 0) begin
+        count_events[i].latest = axi_edge + 3 + EVENT_MARGIN;
+        count_events[i].sure = 1'b0;
+      end
+  endfunction
+
+  function automatic void note_count_clear(longint from_edge, longint to_edge);
+    clear_from.push_back(from_edge);
+    clear_to.push_back(to_edge);
+  endfunction
+
+  function automatic logic event_out(int key);
+    int i;
+    i = find_event(key, 1'b0);
+    return i >= 0 && count_events[i].latest >= 0;
+  endfunction
+
+  function automatic longint event_sent_cycle(int key);
+    int i;
+    i = find_event(key, 1'b0);
+    return i >= 0 ? count_events[i].sent_cycle : -1;
+  endfunction
+
+  // Lowest and highest count that the register may hold after edge_index
+  function automatic void count_bounds(longint edge_index, output int low, output int high);
+    longint from_edge;
+    longint to_edge;
+    from_edge = 0;
+    to_edge = 0;
+    foreach (clear_from[i])
+      if (clear_from[i] <= edge_index) begin
+        from_edge = clear_from[i];
+        to_edge = clear_to[i];
+      end
+    low = 0;
+    high = 0;
+    foreach (count_events[i]) begin
+      if (count_events[i].sure && count_events[i].latest >= 0 && count_events[i].earliest >= to_edge &&
+          count_events[i].latest <= edge_index)
+        low++;
+      if (count_events[i].earliest <= edge_index &&
+          (count_events[i].latest < 0 || count_events[i].latest >= from_edge))
+        high++;
+    end
+    low = res_pred_count_of(low);
+    high = res_pred_count_of(high);
+  endfunction
+
 endpackage
diff -ruN a/tb/ilp_control_tests.sv b/tb/ilp_control_tests.sv
--- a/tb/ilp_control_tests.sv	2026-12-27 05:56:53.600518738 +0000
+++ b/tb/ilp_control_tests.sv	2026-12-27 06:29:03.545660533 +0000
@@ -85,6 +85,8 @@
   task automatic registers();
     int p;
     int next;
+    longint kept_to;
+    longint cleared_from;
     logic [31:0] data;
     logic [31:0] expected;
     logic ok;
@@ -98,6 +100,7 @@
     reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_BITS, "IRQ_STATUS reset");
     reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_BITS, "IRQ_ENABLE reset");
     reg_expect(REG_PICTURE, PICTURE_RES_PRED, 32'hffff_ffff, "PICTURE reset");
+    reg_expect(REG_RES_PRED_COUNT, 32'h0, 32'hffff_ffff, "RES_PRED_COUNT reset");
     expect_irq(1'b0, "irq after reset");
 
     // Check read-write fields and byte strobes
@@ -131,9 +134,11 @@
     tb_bestla_ilp.u_seq.write_picture(0);
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hffff_ffff);
+    reg_write(REG_RES_PRED_COUNT, 32'hffff_ffff);
     reg_expect(REG_ID, ID_WORD, 32'hffff_ffff, "ID after a write");
     reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after a write");
-    unmapped = '{'h01c, 'h020, 'h104, 'h108, 'h118, 'h814, 'hffc, 'h0fc};
+    reg_expect(REG_RES_PRED_COUNT, 32'h0, 32'hffff_ffff, "RES_PRED_COUNT after a write");
+    unmapped = '{'h024, 'h020, 'h104, 'h108, 'h118, 'h814, 'hffc, 'h0fc};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hffff_ffff);
       reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
@@ -274,14 +279,17 @@
     tb_bestla_ilp.u_seq.start_picture(p, 0);
     wait_rec_mb(p, 1);
     reg_expect(REG_IRQ_STATUS, IRQ_RES_PRED_ERROR, IRQ_BITS, "RES_PRED_ERROR from the first macroblock");
+    reg_expect(REG_RES_PRED_COUNT, 32'h1, 32'hffff_ffff, "RES_PRED_COUNT from the first macroblock");
     expect_irq(1'b0, "RES_PRED_ERROR masked");
     reg_write(REG_IRQ_ENABLE, IRQ_RES_PRED_ERROR);
     expect_irq(1'b1, "RES_PRED_ERROR enabled");
     reg_write(REG_IRQ_STATUS, 32'h0);
     tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_STATUS, 32'hffff_ffff, 4'b1110);
     reg_expect(REG_IRQ_STATUS, IRQ_RES_PRED_ERROR, IRQ_RES_PRED_ERROR, "RES_PRED_ERROR without a clear");
+    reg_expect(REG_RES_PRED_COUNT, 32'h1, 32'hffff_ffff, "RES_PRED_COUNT without a clear");
     reg_write(REG_IRQ_STATUS, IRQ_RES_PRED_ERROR);
     reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_RES_PRED_ERROR, "RES_PRED_ERROR cleared");
+    reg_expect(REG_RES_PRED_COUNT, 32'h0, 32'hffff_ffff, "RES_PRED_COUNT cleared");
     expect_irq(1'b0, "RES_PRED_ERROR cleared");
     tb_bestla_ilp.u_seq.finish_picture_with(p, IRQ_DONE);
 
@@ -295,6 +303,239 @@
     for (int gap = 0; gap < 4; gap++)
       done_race(gap);
     $display("[%0d ns] registers: DONE clear races done", $time);
+
+    count_pictures();
+    clear_sweep(kept_to, cleared_from);
+    read_sweep(kept_to, cleared_from);
+  endtask
+
+  // RES_PRED_COUNT
+
+  // Each sample moves the release of the swept macroblock by one core cycle and, every fourth, the
+  // access by one axi_clk cycle. An access is handed over only at every other edge, so the offsets
+  // come out in steps of one to four cycles.
+  localparam int SWEEP_SAMPLES = 24;
+  localparam int CLEAR_RELEASE = 4;
+  localparam int READ_RELEASE = 4;
+
+  // Finish a picture and clear DONE alone, so that RES_PRED_ERROR and its count stay
+  task automatic finish_keeping_count(int p, logic [31:0] kept);
+    tb_bestla_ilp.u_seq.wait_outputs(p);
+    tb_bestla_ilp.u_seq.wait_idle($sformatf("picture %0d", p));
+    reg_expect(REG_IRQ_STATUS, picture_events(p) | kept, IRQ_BITS, $sformatf("IRQ_STATUS after picture %0d", p));
+    reg_write(REG_IRQ_STATUS, IRQ_DONE);
+    tb_bestla_ilp.u_seq.note_finished(p);
+  endtask
+
+  task automatic count_expect(int count, string what);
+    reg_expect(REG_RES_PRED_COUNT, 32'(count), 32'hffff_ffff, what);
+    reg_expect(REG_IRQ_STATUS, count > 0 ? IRQ_RES_PRED_ERROR : 32'h0, IRQ_RES_PRED_ERROR, what);
+  endtask
+
+  // Wait until the event of a macroblock has certainly landed
+  task automatic wait_event(int p, int mb);
+    while (!event_out(event_key(p, mb)))
+      @(posedge clk);
+    tb_bestla_ilp.u_seq.axi_cycles(EVENT_MARGIN + 1);
+  endtask
+
+  // Wait until a macroblock has left the block, so that the next one finds every buffer empty
+  task automatic wait_mb_out(int p, int mb);
+    wait_rec_mb(p, mb + 1);
+    tb_bestla_ilp.u_seq.axi_cycles(EVENT_MARGIN + 1);
+  endtask
+
+  // Let the north source send one more macroblock, from the next core edge
+  task automatic release_mb(int mb);
+    #(skew_ns);
+    stream_mb_limit = mb + 1;
+  endtask
+
+  // Count whole pictures, add two without a clear, and write where nothing may clear
+  task automatic count_pictures();
+    int first;
+    int second;
+    int third;
+    int plain;
+    int total;
+    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
+    first = add_picture(2, 1, run_seed + 100, RES_PRED_RANDOM, REQUEST_FREE, 0);
+    second = add_picture(1, 2, run_seed + 101, RES_PRED_RANDOM, REQUEST_FREE, 0);
+    third = add_picture(1, 1, run_seed + 102, RES_PRED_ON, REQUEST_FREE, 0);
+    plain = add_picture(1, 1, run_seed + 103, RES_PRED_ON, REQUEST_FREE, 1);
+
+    // Count with the interrupt masked, then add a picture with it enabled
+    tb_bestla_ilp.u_seq.start_picture(first, 0);
+    finish_keeping_count(first, 32'h0);
+    total = picture_error_count(first);
+    count_expect(total, "RES_PRED_COUNT after one picture");
+    reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_RES_PRED_ERROR);
+    tb_bestla_ilp.u_seq.start_picture(second, 0);
+    finish_keeping_count(second, IRQ_RES_PRED_ERROR);
+    total += picture_error_count(second);
+    count_expect(total, "RES_PRED_COUNT after two pictures");
+    $display("[%0d ns] registers: %0d and %0d of %0d macroblocks counted over two pictures", $time,
+             picture_error_count(first), picture_error_count(second), picture_mbs(first) + picture_mbs(second));
+
+    // Writes that must leave the count
+    tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_STATUS, 32'hffff_ffff, 4'b1110);
+    count_expect(total, "RES_PRED_COUNT after a clear without its byte strobe");
+    reg_write(REG_IRQ_STATUS, IRQ_BITS & ~IRQ_RES_PRED_ERROR);
+    count_expect(total, "RES_PRED_COUNT after a clear of the other bits");
+    reg_write(REG_RES_PRED_COUNT, 32'h0);
+    reg_write(REG_RES_PRED_COUNT, IRQ_RES_PRED_ERROR);
+    tb_bestla_ilp.u_seq.reg_write_strobe(REG_RES_PRED_COUNT, 32'hffff_ffff, 4'b0011);
+    count_expect(total, "RES_PRED_COUNT after writes to it");
+    expect_irq(1'b1, "RES_PRED_ERROR kept");
+
+    // Clear at an unaligned address with the low byte strobe alone, then count again
+    tb_bestla_ilp.u_seq.reg_write_strobe(REG_IRQ_STATUS + 2, IRQ_RES_PRED_ERROR, 4'b0001);
+    count_expect(0, "RES_PRED_COUNT cleared");
+    expect_irq(1'b0, "RES_PRED_ERROR cleared with its count");
+    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
+    tb_bestla_ilp.u_seq.start_picture(third, 0);
+    tb_bestla_ilp.u_seq.wait_outputs(third);
+    tb_bestla_ilp.u_seq.wait_idle("picture counted after a clear");
+    count_expect(picture_error_count(third), "RES_PRED_COUNT after a clear and a picture");
+    tb_bestla_ilp.u_seq.finish_picture(third);
+    count_expect(0, "RES_PRED_COUNT cleared with a picture's bits");
+
+    // A picture with residual prediction counts nothing, whatever its flags
+    tb_bestla_ilp.u_seq.start_picture(plain, 0);
+    tb_bestla_ilp.u_seq.wait_outputs(plain);
+    tb_bestla_ilp.u_seq.wait_idle("picture with residual prediction");
+    count_expect(0, "RES_PRED_COUNT after a picture with residual prediction");
+    tb_bestla_ilp.u_seq.finish_picture(plain);
+    $display("[%0d ns] registers: RES_PRED_COUNT over pictures, strobes and writes done", $time);
+  endtask
+
+  // Clear RES_PRED_ERROR at each edge around the event of a lone macroblock, with the count at 1 or
+  // more before. A clear up to the event's own edge leaves the bit and a count of 1, a later one
+  // leaves 0, so the bit shows where the event landed. The read sweep then cross-checks that edge.
+  // Offsets are core cycles from the north transfer of the macroblock's first beat to the edge at
+  // which the write is performed.
+  task automatic clear_sweep(output longint kept_to, output longint cleared_from);
+    int p;
+    int mb;
+    logic [31:0] status;
+    logic [31:0] count;
+    longint offset;
+    kept_to = -1000;
+    cleared_from = 1000;
+    for (int s = 0; s < SWEEP_SAMPLES; s++) begin
+      if (s % 4 == 0) begin
+        p = add_picture(2, 1, run_seed + 110 + s, RES_PRED_ON, REQUEST_FREE, 0);
+        stream_mb_limit = 0;
+        tb_bestla_ilp.u_seq.start_picture(p, 0);
+      end
+      mb = 2 * (s % 4);
+
+      // Raise one event first
+      @(posedge clk);
+      release_mb(mb);
+      wait_mb_out(p, mb);
+      reg_read(REG_RES_PRED_COUNT, count);
+      if (count == 0)
+        fail("RES_PRED_COUNT 0 before a swept clear");
+
+      // Send the next macroblock and clear beside its event
+      @(posedge tb_bestla_ilp.axi_clk);
+      fork
+        begin
+          tb_bestla_ilp.u_seq.core_cycles(CLEAR_RELEASE + s % 4);
+          release_mb(mb + 1);
+        end
+        begin
+          tb_bestla_ilp.u_seq.axi_cycles(s / 4);
+          reg_write(REG_IRQ_STATUS, IRQ_RES_PRED_ERROR);
+        end
+      join
+      wait_mb_out(p, mb + 1);
+      reg_read(REG_IRQ_STATUS, status);
+      reg_read(REG_RES_PRED_COUNT, count);
+      offset = tb_bestla_ilp.u_axi.write_done_cycle - event_sent_cycle(event_key(p, mb + 1));
+      if (count !== (status[3] ? 32'h1 : 32'h0))
+        fail($sformatf("clear %0d cycles after the first beat: RES_PRED_COUNT %0d with RES_PRED_ERROR %b",
+                       offset, count, status[3]));
+      if (status[3] && offset > kept_to)
+        kept_to = offset;
+      if (!status[3] && offset < cleared_from)
+        cleared_from = offset;
+      $display("[%0d ns] registers: clear %0d cycles after the first beat, RES_PRED_ERROR %b, RES_PRED_COUNT %0d",
+               $time, offset, status[3], count);
+
+      if (s % 4 == 3) begin
+        stream_mb_limit = -1;
+        tb_bestla_ilp.u_seq.finish_picture_with(p, IRQ_DONE | (status & IRQ_RES_PRED_ERROR));
+      end
+    end
+
+    // The last clear that kept the bit was in the event's cycle only if the next offset cleared it
+    if (kept_to >= cleared_from || cleared_from - kept_to > 2)
+      fail($sformatf("clear sweep does not close on the event: kept up to %0d, cleared from %0d", kept_to,
+                     cleared_from));
+    else
+      $display("[%0d ns] registers: clear in the event's cycle at offset %0d leaves RES_PRED_COUNT at 1", $time,
+               kept_to);
+  endtask
+
+  // Read RES_PRED_COUNT at each edge around an event; a read performed in the event's cycle, which
+  // the clear sweep found, returns the count from before it
+  task automatic read_sweep(longint kept_to, longint cleared_from);
+    int p;
+    int mb;
+    logic [31:0] earlier;
+    logic [31:0] value;
+    logic ok;
+    longint offset;
+    logic hit;
+    hit = 1'b0;
+    for (int s = 0; s < SWEEP_SAMPLES; s++) begin
+      if (s % 8 == 0) begin
+        p = add_picture(2, 1, run_seed + 130 + s, RES_PRED_ON, REQUEST_FREE, 0);
+        stream_mb_limit = 0;
+        tb_bestla_ilp.u_seq.start_picture(p, 0);
+      end
+      mb = s % 8;
+      reg_read(REG_RES_PRED_COUNT, earlier);
+
+      @(posedge tb_bestla_ilp.axi_clk);
+      fork
+        begin
+          tb_bestla_ilp.u_seq.core_cycles(READ_RELEASE + s % 4);
+          release_mb(mb);
+        end
+        begin
+          tb_bestla_ilp.u_seq.axi_cycles(s / 4);
+          tb_bestla_ilp.u_axi.read(REG_RES_PRED_COUNT, value, ok);
+        end
+      join
+      wait_mb_out(p, mb);
+      offset = tb_bestla_ilp.u_axi.read_done_cycle - event_sent_cycle(event_key(p, mb));
+      reg_expect(REG_RES_PRED_COUNT, earlier + 1, 32'hffff_ffff, "RES_PRED_COUNT after a swept read");
+      if (value !== earlier && value !== earlier + 1)
+        fail($sformatf("read %0d cycles after the first beat: RES_PRED_COUNT %0d, expected %0d or %0d", offset,
+                       value, earlier, earlier + 1));
+      else if (offset <= kept_to && value !== earlier)
+        fail($sformatf("read %0d cycles after the first beat, up to the event's cycle, returns the new count %0d",
+                       offset, value));
+      else if (offset >= cleared_from && value !== earlier + 1)
+        fail($sformatf("read %0d cycles after the first beat, after the event, returns the old count %0d", offset,
+                       value));
+      if (offset == kept_to)
+        hit = 1'b1;
+      $display("[%0d ns] registers: read %0d cycles after the first beat returns RES_PRED_COUNT %0d of %0d to %0d",
+               $time, offset, value, earlier, earlier + 1);
+
+      if (s % 8 == 7) begin
+        stream_mb_limit = -1;
+        tb_bestla_ilp.u_seq.finish_picture(p);
+      end
+    end
+    if (!hit)
+      fail($sformatf("no read performed in the event's cycle (offset %0d)", kept_to));
+    else
+      $display("[%0d ns] registers: read in the event's cycle returns the count from before it", $time);
   endtask
 
   // Resets
@@ -463,6 +704,52 @@
     tb_bestla_ilp.u_seq.run_picture(next);
   endtask
 
+  // A register reset clears RES_PRED_COUNT, and the events of macroblocks 3 and 4, which come while
+  // it is held, are not counted
+  task automatic count_in_axi_reset();
+    int p;
+    p = add_picture(2, 1, run_seed + 140, RES_PRED_ON, REQUEST_FREE, 0);
+    tb_bestla_ilp.u_seq.start_picture(p, 0);
+    wait_event(p, 2);
+    count_expect(3, "RES_PRED_COUNT before a register reset");
+    tb_bestla_ilp.u_seq.assert_reset(1'b0, -1, period_ns / 4);
+    wait_event(p, 4);
+    tb_bestla_ilp.u_seq.release_reset(1'b0, period_ns / 4);
+    count_expect(0, "RES_PRED_COUNT after a register reset");
+    tb_bestla_ilp.u_seq.wait_outputs(p);
+    tb_bestla_ilp.u_seq.wait_idle("picture through a register reset");
+    count_expect(3, "RES_PRED_COUNT of the events after a register reset");
+    tb_bestla_ilp.u_seq.finish_picture(p);
+    $display("[%0d ns] resets: register reset over 2 of 8 events, 3 counted after it", $time);
+  endtask
+
+  // A core reset leaves RES_PRED_COUNT, and the next picture adds to it
+  task automatic count_in_core_reset();
+    int p;
+    int next;
+    p = add_picture(2, 1, run_seed + 142, RES_PRED_ON, REQUEST_FREE, 0);
+    next = add_picture(1, 1, run_seed + 143, RES_PRED_FIRST_ON, REQUEST_FREE, 0);
+    tb_bestla_ilp.u_seq.start_picture(p, 0);
+    wait_event(p, 2);
+    count_expect(3, "RES_PRED_COUNT before a core reset");
+    resume_picture = next;
+    base_released = next;
+    north_released = next;
+    tb_bestla_ilp.u_seq.assert_reset(1'b1, -1, period_ns / 4);
+    wait_in_reset(1'b1);
+    reg_expect(REG_STATUS, STATUS_CORE_RESET, 32'h7, "STATUS during a core reset with events counted");
+    count_expect(3, "RES_PRED_COUNT during a core reset");
+    tb_bestla_ilp.u_seq.release_reset(1'b1, period_ns / 4);
+    tb_bestla_ilp.u_seq.core_cycles(20);
+    count_expect(3, "RES_PRED_COUNT after a core reset");
+    tb_bestla_ilp.u_seq.start_picture(next, 0);
+    tb_bestla_ilp.u_seq.wait_outputs(next);
+    tb_bestla_ilp.u_seq.wait_idle("picture after a core reset");
+    count_expect(4, "RES_PRED_COUNT of a picture after a core reset");
+    tb_bestla_ilp.u_seq.finish_picture(next);
+    $display("[%0d ns] resets: RES_PRED_COUNT kept through a core reset", $time);
+  endtask
+
   // Reset one domain a given number of core cycles after the START write data is taken
   task automatic cut_start(int delay, logic core_domain);
     int p;
@@ -548,6 +835,13 @@
     reg_write(REG_IRQ_ENABLE, IRQ_DONE);
     $display("[%0d ns] resets: PICTURE through core and register resets done", $time);
 
+    // RES_PRED_COUNT through each reset
+    count_in_axi_reset();
+    count_in_core_reset();
+    tb_bestla_ilp.u_seq.write_picture(1);
+    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
+    $display("[%0d ns] resets: RES_PRED_COUNT through register and core resets done", $time);
+
     // Every cycle of the START and DONE transfers between the clocks
     for (int delay = 0; delay < 6; delay++) begin
       cut_start(delay, 1'b1);
diff -ruN a/tb/ilp_model.sv b/tb/ilp_model.sv
--- a/tb/ilp_model.sv	2026-12-27 05:56:53.600610198 +0000
+++ b/tb/ilp_model.sv	2026-12-27 05:57:01.082359813 +0000
@@ -103,7 +103,7 @@
 
   // Picture control
 
-  localparam logic [7:0] IdVersion = 8'h02;
+  localparam logic [7:0] IdVersion = 8'h03;
 
   // PICTURE.RES_PRED after a register-domain reset
   localparam logic PictureResPredReset = 1'b1;
@@ -118,6 +118,23 @@
     return !picture_res_pred && enh_res_pred;
   endfunction
 
+  // RES_PRED_COUNT saturates at its 16-bit maximum
+  localparam int ResPredCountMax = 65535;
+
+  // Count after one axi_clk edge. A clear in the cycle of an event leaves that event counted.
+  function automatic int res_pred_count_next(int count, logic raised, logic clear);
+    if (clear)
+      return raised ? 1 : 0;
+    if (raised && count < ResPredCountMax)
+      return count + 1;
+    return count;
+  endfunction
+
+  // Count after a number of events since the last clear
+  function automatic int res_pred_count_of(int events);
+    return events > ResPredCountMax ? ResPredCountMax : events;
+  endfunction
+
   // Base residual blocks that a picture takes before it can end, those sent before its START included
   function automatic int picture_res_blocks(int width, int height);
     return 24 * width * height;
@@ -334,6 +351,13 @@
     errors += expect_int("no error on", int'(mb_res_pred_error(1'b1, 1'b1)), 0);
     errors += expect_int("no error flag 0", int'(mb_res_pred_error(1'b0, 1'b0)), 0);
     errors += expect_int("sample 275 picture off", rec_sample(quad, 1'b0, mb_res_pred(1'b0, 1'b1), 275, 5, 100), 105);
+    errors += expect_int("count first", res_pred_count_next(0, 1'b1, 1'b0), 1);
+    errors += expect_int("count kept", res_pred_count_next(7, 1'b0, 1'b0), 7);
+    errors += expect_int("count near top", res_pred_count_next(65534, 1'b1, 1'b0), 65535);
+    errors += expect_int("count saturated", res_pred_count_next(65535, 1'b1, 1'b0), 65535);
+    errors += expect_int("count cleared", res_pred_count_next(12, 1'b0, 1'b1), 0);
+    errors += expect_int("count clear beside event", res_pred_count_next(12, 1'b1, 1'b1), 1);
+    errors += expect_int("count of many", res_pred_count_of(70000), 65535);
     errors += expect_int("blocks 1x1", picture_res_blocks(1, 1), 24);
     errors += expect_int("blocks 64x255", picture_res_blocks(64, 255), 391680);
 
diff -ruN a/tb/ilp_north_source.sv b/tb/ilp_north_source.sv
--- a/tb/ilp_north_source.sv	2026-12-27 05:56:53.600712694 +0000
+++ b/tb/ilp_north_source.sv	2026-12-27 05:57:14.339342187 +0000
@@ -56,6 +56,8 @@
     if (first_north_cycle < 0)
       first_north_cycle = core_cycle;
     beats_sent++;
+    if (beat == 0 && mb_raises_error(pictures[picture], mb))
+      note_event_sent(event_key(picture, mb));
     if (beat == 0)
       position = picture * 65536 + mb + 1;
     beat++;
@@ -83,6 +85,7 @@
   always @(posedge clk) begin
     logic stall;
     if (!rst_n) begin
+      note_core_reset();
       valid <= #(skew_ns) 1'b0;
       picture = resume_picture;
       mb = 0;
diff -ruN a/tb/ilp_rec_sink.sv b/tb/ilp_rec_sink.sv
--- a/tb/ilp_rec_sink.sv	2026-12-27 05:56:53.600754842 +0000
+++ b/tb/ilp_rec_sink.sv	2026-12-27 05:57:14.339601310 +0000
@@ -51,6 +51,8 @@
       t8x8 = mb_t8x8(pic, mb);
       cached = 1'b1;
     end
+    if (beat == 0)
+      note_event_out(event_key(picture, mb));
     expected = expected_beat(pic, mb, beat, quad, t8x8);
     expected_last = beat == BEATS - 1;
     if (data !== expected || last !== expected_last)
diff -ruN a/tb/ilp_sequences.sv b/tb/ilp_sequences.sv
--- a/tb/ilp_sequences.sv	2026-12-27 05:56:53.600839431 +0000
+++ b/tb/ilp_sequences.sv	2026-12-27 05:57:28.412365253 +0000
@@ -214,14 +214,16 @@
   // Wait for the end of a picture, expect its interrupt bits and clear them
   task automatic finish_picture_with(int index, logic [31:0] status_bits);
     picture_t pic;
+    logic [31:0] count;
     pic = pictures[index];
     wait_outputs(index);
     wait_idle($sformatf("picture %0d", index));
     reg_expect(REG_IRQ_STATUS, status_bits, IRQ_BITS, $sformatf("IRQ_STATUS after picture %0d", index));
+    reg_read(REG_RES_PRED_COUNT, count);
     reg_write(REG_IRQ_STATUS, status_bits);
     note_finished(index);
-    $display("[%0d ns] %s: picture %0d (%0dx%0d, RES_PRED %0d) done, %0d beats and %0d answers checked so far",
-             $time, test_name, index, pic.width, pic.height, pic.control, rec_beats, answers);
+    $display("[%0d ns] %s: picture %0d (%0dx%0d, RES_PRED %0d) done, RES_PRED_COUNT %0d, %0d beats and %0d answers checked so far",
+             $time, test_name, index, pic.width, pic.height, pic.control, count, rec_beats, answers);
   endtask
 
   task automatic finish_picture(int index);
diff -ruN a/tb/ilp_stream_tests.sv b/tb/ilp_stream_tests.sv
--- a/tb/ilp_stream_tests.sv	2026-12-27 05:56:53.600901800 +0000
+++ b/tb/ilp_stream_tests.sv	2026-12-27 06:23:21.197637030 +0000
@@ -90,6 +90,7 @@
     tb_bestla_ilp.u_seq.reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after idle");
     tb_bestla_ilp.u_seq.reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_BITS, "IRQ_STATUS after idle");
     tb_bestla_ilp.u_seq.reg_expect(REG_SIZE, 32'h0002_0004, 32'hffff_ffff, "SIZE after idle");
+    tb_bestla_ilp.u_seq.reg_expect(REG_RES_PRED_COUNT, 32'h0, 32'hffff_ffff, "RES_PRED_COUNT after idle");
   endtask
 
   // Base source at exactly the required rate
@@ -271,6 +272,24 @@
     tb_bestla_ilp.u_seq.finish_picture(first);
 
     tb_bestla_ilp.u_seq.run_picture(last_index);
+    count_under_stalls();
+  endtask
+
+  // Poll RES_PRED_COUNT and IRQ_STATUS while a picture without residual prediction raises events
+  // behind stalls; the AXI master judges every read against the events in flight
+  task automatic count_under_stalls();
+    int p;
+    int polls;
+    logic [31:0] data;
+    p = add_picture(2, 1, run_seed + 2, RES_PRED_RANDOM, REQUEST_FREE, 0);
+    tb_bestla_ilp.u_seq.start_picture(p, 0);
+    polls = 0;
+    while (tb_bestla_ilp.rec_position < (p + 1) * 65536) begin
+      tb_bestla_ilp.u_seq.reg_read(polls % 2 == 0 ? REG_RES_PRED_COUNT : REG_IRQ_STATUS, data);
+      polls++;
+    end
+    tb_bestla_ilp.u_seq.finish_picture(p);
+    $display("[%0d ns] stalls: %0d reads during %0d RES_PRED_ERROR events", $time, polls, picture_error_count(p));
   endtask
 
   // Pictures one base macroblock wide and 64 wide, and narrow ones without residual prediction
diff -ruN a/tb/tb_bestla_ilp.sv b/tb/tb_bestla_ilp.sv
--- a/tb/tb_bestla_ilp.sv	2026-12-27 05:56:53.600957887 +0000
+++ b/tb/tb_bestla_ilp.sv	2026-12-27 05:57:28.412640013 +0000
@@ -319,6 +319,8 @@
                      rec_position, answer_position, north_position, expected_position, last_finished));
     $display("test %s: %0d pictures, %0d beats and %0d answers checked, %0d core cycles", test,
              pictures_finished, rec_beats, answers, core_cycle);
+    $display("test %s: %0d RES_PRED_ERROR events sent, %0d reads of RES_PRED_COUNT and IRQ_STATUS judged", test,
+             count_events.size(), u_axi.count_reads);
     if (errors == 0)
       $display("BENCH PASS");
     else
