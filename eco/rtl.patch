diff -ru a/rtl/uopc.sv b/rtl/uopc.sv
--- a/rtl/uopc.sv
+++ b/rtl/uopc.sv
@@ -145,6 +145,7 @@
   logic [3:0] fill_stage;
   logic [SET_BITS-1:0] fill_set;
   logic [WAYS-1:0] fill_way;
+  logic [WAYS-1:0] write_way;
   logic [DATA_BITS-1:0] data0_wdata;
   logic [DATA_BITS-1:0] data1_wdata;
   logic [TAGW_BITS-1:0] tag_wdata;
@@ -164,6 +165,10 @@
   logic [WAYS-1:0] read_valid;
   logic [WAYS-1:0] result_nru;
   logic clear_all;
+  logic mask_rst;
+  logic mask_out_of_reset;
+  logic [WAYS-1:0] way_disable;
+  logic [WAYS-1:0] way_mask;
 
   // chains are stitched in layout
   assign scan_out = '0;
@@ -182,6 +187,14 @@
     .out_of_reset(apb_out_of_reset)
   );
 
+  // the register-file reset as clk sees it, which clears the way mask together with the core reset
+  uopc_reset_sync u_mask_reset (
+    .clk(clk),
+    .rst_n_in(presetn),
+    .rst(mask_rst),
+    .out_of_reset(mask_out_of_reset)
+  );
+
   uopc_regfile u_regfile (
     .pclk(pclk),
     .rst(apb_rst),
@@ -201,6 +214,8 @@
     .acknowledge(command_acknowledge),
     .enable_pclk(enable_pclk),
     .enable(enable),
+    .way_disable(way_disable),
+    .way_mask(way_mask),
     .snapshot(snapshot)
   );
 
@@ -209,6 +224,7 @@
   uopc_command u_command (
     .clk(clk),
     .rst(rst),
+    .apb_rst(mask_rst),
     .scan_en(scan_en),
     .request(command_request),
     .command(command_code),
@@ -218,6 +234,8 @@
     .mbist_start(mbist_start),
     .enable_pclk(enable_pclk),
     .enable(enable),
+    .way_disable(way_disable),
+    .way_mask(way_mask),
     .event_lookup(lookup_accept),
     .event_hit(hit_delivered),
     .event_fill(fill_accept),
@@ -267,6 +285,7 @@
   uopc_scheduler u_scheduler (
     .clk(clk),
     .rst(rst),
+    .apb_rst(mask_rst),
     .out_of_reset(out_of_reset),
     .lkp_valid(lkp_valid),
     .lkp_mode_change(lkp_mode_change),
@@ -299,7 +318,7 @@
     .fill_set(fill_set),
     .invalidate_set(invalidate_set),
     .sweep_set(sweep_set),
-    .fill_way(fill_way),
+    .fill_way(write_way),
     .array_set(array_set),
     .array_enable(array_enable),
     .tag_read(tag_read),
@@ -490,9 +509,11 @@
     .parity_good(parity_good),
     .read_valid(read_valid),
     .result_nru(result_nru),
+    .way_mask(way_mask),
     .fill_stage(fill_stage),
     .fill_set(fill_set),
     .fill_way(fill_way),
+    .write_way(write_way),
     .data0_wdata(data0_wdata),
     .data1_wdata(data1_wdata),
     .tag_wdata(tag_wdata),
@@ -541,7 +562,7 @@
     .hit_ways(hit_ways),
     .fill_write(fill_stage[3]),
     .fill_set(fill_set),
-    .fill_way(fill_way),
+    .fill_way(write_way),
     .clear_all(clear_all),
     .read_valid(read_valid),
     .result_nru(result_nru)
diff -ru a/rtl/uopc_command.sv b/rtl/uopc_command.sv
--- a/rtl/uopc_command.sv
+++ b/rtl/uopc_command.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic apb_rst,
   input  logic scan_en,
   input  logic request,
   input  logic [1:0] command,
@@ -12,6 +13,8 @@
   output logic mbist_start,
   input  logic enable_pclk,
   output logic enable,
+  input  logic [WAYS-1:0] way_disable,
+  output logic [WAYS-1:0] way_mask,
   input  logic event_lookup,
   input  logic event_hit,
   input  logic event_fill,
@@ -32,6 +35,7 @@
 
   localparam logic [1:0] COMMAND_FLUSH = 2'd0;
   localparam logic [1:0] COMMAND_MBIST = 2'd1;
+  localparam logic [1:0] COMMAND_WAY_DISABLE = 2'd3;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -47,6 +51,7 @@
   logic [1:0] command_held;
   logic finish;
   logic take_snapshot;
+  logic flushing;
 
   localparam int COUNTERS = 6;
   localparam int LOOKUPS = 0;
@@ -93,10 +98,13 @@
     .q(enable)
   );
 
-  assign flush_start = (state == START) && (command_held == COMMAND_FLUSH);
+  // a way disable loads the mask and then flushes, so that the ways taken out hold no valid line
+  assign flushing = (command_held == COMMAND_FLUSH) || (command_held == COMMAND_WAY_DISABLE);
+  assign flush_start = (state == START) && flushing;
   assign mbist_start = (state == START) && (command_held == COMMAND_MBIST);
+  // a way disable takes a snapshot as well, which keeps the snapshot enable as it was before release 1.2
   assign take_snapshot = (state == START) && command_held[1];
-  assign finish = ((state == START) && (command_held != COMMAND_FLUSH)) || ((state == FLUSH) && flush_done);
+  assign finish = ((state == START) && !flushing) || ((state == FLUSH) && flush_done);
 
   // command handshake
   always_ff @(posedge clk) begin
@@ -122,7 +130,7 @@
           if (!request_seen) begin
             dropped <= 1'b1;
           end
-          if (command_held == COMMAND_FLUSH) begin
+          if (flushing) begin
             state <= FLUSH;
           end
         end
@@ -150,6 +158,17 @@
     end
   end
 
+  // way mask
+  // The mask is cleared only while both domains are in reset, so that a reset of either domain alone never
+  // returns a faulty way to service.
+  always_ff @(posedge clk) begin
+    if (rst && apb_rst) begin
+      way_mask <= '0;
+    end else if ((state == START) && (command_held == COMMAND_WAY_DISABLE)) begin
+      way_mask <= way_disable;
+    end
+  end
+
   // event counters
   // the parity count comes from the L3 popcount late in the cycle, so it is registered before the add
   always_ff @(posedge clk) begin
diff -ru a/rtl/uopc_fill.sv b/rtl/uopc_fill.sv
--- a/rtl/uopc_fill.sv
+++ b/rtl/uopc_fill.sv
@@ -17,9 +17,11 @@
   input  logic [WAYS-1:0] parity_good,
   input  logic [WAYS-1:0] read_valid,
   input  logic [WAYS-1:0] result_nru,
+  input  logic [WAYS-1:0] way_mask,
   output logic [3:0] fill_stage,
   output logic [SET_BITS-1:0] fill_set,
   output logic [WAYS-1:0] fill_way,
+  output logic [WAYS-1:0] write_way,
   output logic [DATA_BITS-1:0] data0_wdata,
   output logic [DATA_BITS-1:0] data1_wdata,
   output logic [TAGW_BITS-1:0] tag_wdata,
@@ -40,6 +42,16 @@
   logic [WAYS-1:0] same_line;
   logic [WAYS-1:0] candidates;
   logic [WAYS-1:0] choice;
+  logic [WAYS-1:0] free_ways;
+  logic [WAYS-1:0] lowest_invalid;
+  logic [WAYS-1:0] in_service;
+  logic [WAYS-1:0] from_turn;
+  logic [WAYS-1:0] in_turn;
+  logic [WAYS-1:0] turn_way;
+  logic [WAYS-1:0] turn;
+  logic [WAYS-1:0] other_way;
+  logic turn_taken;
+  logic take_other;
 
   // fill buffer
   uopc_clock_gate u_buffer_gate (
@@ -83,6 +95,53 @@
     end
   end
 
+  // ways out of service
+  // Ways out of service are invalid once their flush is done, so the choice above falls on one only as the
+  // lowest invalid way. The way that replaces it is registered beside the choice and merged at the write,
+  // which leaves the choice's own late path as it was.
+  assign free_ways = ~read_valid & ~way_mask;
+  assign lowest_invalid = ~read_valid & (read_valid + WAYS'(1));
+  assign take_other = ~(|same_line) & (|(lowest_invalid & way_mask));
+  assign in_service = ~way_mask;
+
+  for (genvar w = 0; w < WAYS; w++) begin : g_turn
+    assign from_turn[w] = |turn[w:0];
+  end
+
+  assign in_turn = in_service & from_turn;
+  assign turn_way = (|in_turn) ? (in_turn & (~in_turn + WAYS'(1))) : (in_service & (~in_service + WAYS'(1)));
+
+  always_ff @(posedge clk) begin
+    if (fill_stage[2]) begin
+      if (!take_other) begin
+        other_way <= '0;
+      end else if (|free_ways) begin
+        other_way <= free_ways & (~free_ways + WAYS'(1));
+      end else begin
+        other_way <= turn_way;
+      end
+    end
+  end
+
+  // The turn pointer moves past each way that it gives, at the write, since the choice's late path leaves no
+  // room for it at the read.
+  always_ff @(posedge clk) begin
+    if (fill_stage[2]) begin
+      turn_taken <= take_other && !(|free_ways);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      turn <= WAYS'(1);
+    end else if (fill_stage[3] && turn_taken && (|other_way)) begin
+      turn <= {other_way[WAYS-2:0], other_way[WAYS-1]};
+    end
+  end
+
+  // a choice that falls on a way out of service writes nothing, as in a fill accepted before the flush
+  assign write_way = (fill_way & ~way_mask) | other_way;
+
   // words written to the chosen way
   assign end_offset = LOW_BITS'(buffer_addr[OFFSET_BITS-1:0]) + LOW_BITS'(buffer_len[3:0]) + LOW_BITS'(buffer_len[7:4]) + LOW_BITS'(buffer_len[11:8]) + LOW_BITS'(buffer_len[15:12]) + LOW_BITS'(buffer_len[19:16]) + LOW_BITS'(buffer_len[23:20]);
   assign crossing = end_offset > LOW_BITS'(32);
diff -ru a/rtl/uopc_regfile.sv b/rtl/uopc_regfile.sv
--- a/rtl/uopc_regfile.sv
+++ b/rtl/uopc_regfile.sv
@@ -1,4 +1,6 @@
-module uopc_regfile (
+module uopc_regfile
+  import uopc_pkg::*;
+(
   input  logic pclk,
   input  logic rst,
   input  logic ready_gate,
@@ -17,6 +19,8 @@
   input  logic acknowledge,
   output logic enable_pclk,
   input  logic enable,
+  output logic [WAYS-1:0] way_disable,
+  input  logic [WAYS-1:0] way_mask,
   input  logic [319:0] snapshot
 );
 
@@ -34,6 +38,8 @@
   logic select_command;
   logic select_status;
   logic select_snapshot;
+  logic select_way_disable;
+  logic way_disable_write;
   logic [31:0] strobed;
   logic command_valid;
   logic command_write;
@@ -75,12 +81,14 @@
   assign select_command = aligned && word == 10'd1;
   assign select_status = aligned && word == 10'd2;
   assign select_snapshot = aligned && word >= 10'd4 && word <= 10'd13;
+  assign select_way_disable = aligned && word == 10'd3;
 
   // a command has exactly one of its three bits set in the strobed bytes, and byte 0 strobed
   assign strobed = apb_pwdata & {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
   assign command_valid = apb_pstrb[0] && (strobed == 32'd1 || strobed == 32'd2 || strobed == 32'd4);
   assign command_write = apb_pwrite && select_command;
-  assign legal = apb_pwrite ? (select_ctrl || (select_command && command_valid)) : (select_ctrl || select_command || select_status || select_snapshot);
+  assign way_disable_write = apb_pwrite && select_way_disable;
+  assign legal = apb_pwrite ? (select_ctrl || (select_command && command_valid) || select_way_disable) : (select_ctrl || select_command || select_status || select_snapshot || select_way_disable);
 
   // read data
   always_comb begin
@@ -98,7 +106,9 @@
     endcase
   end
 
-  // snapshot words are taken only while the core is seen out of reset, since its reset clears them
+  // Snapshot words are taken only while the core is seen out of reset, since its reset clears them. The way
+  // mask is read straight from clk, because it changes only while a way disable write holds the bus, while
+  // this register file is in reset, or while both domains are in reset.
   always_comb begin
     read_data = '0;
     if (select_ctrl) begin
@@ -107,6 +117,9 @@
     if (select_status) begin
       read_data[1:0] = {enable_seen, ~core_seen};
     end
+    if (select_way_disable) begin
+      read_data[WAYS-1:0] = way_mask;
+    end
     if (select_snapshot && core_seen) begin
       read_data = snapshot_word;
     end
@@ -119,7 +132,6 @@
       pending <= 1'b0;
       ready <= 1'b0;
       request <= 1'b0;
-      command <= '0;
       apb_prdata <= '0;
       apb_pslverr <= 1'b0;
       enable_pclk <= 1'b1;
@@ -137,10 +149,12 @@
         if (command_write && command_valid && core_seen) begin
           pending <= 1'b1;
           request <= 1'b1;
-          command <= strobed[2:1];
+        end else if (way_disable_write && core_seen) begin
+          pending <= 1'b1;
+          request <= 1'b1;
         end else begin
           ready <= 1'b1;
-          apb_pslverr <= !legal || (command_write && !core_seen);
+          apb_pslverr <= !legal || ((command_write || way_disable_write) && !core_seen);
         end
       end
       // four-phase handshake, given up with an error once the core is seen in reset
@@ -161,6 +175,20 @@
     end
   end
 
+  // The command code and the way disable word keep their values through a reset, because the core can still
+  // take a request for a few clk cycles after a register-file reset has lowered it, and must then read that
+  // write's values.
+  always_ff @(posedge pclk) begin
+    if (!rst && start && command_write && command_valid && core_seen) begin
+      command <= strobed[2:1];
+    end else if (!rst && start && way_disable_write && core_seen) begin
+      // unstrobed bytes keep the mask in force
+      command <= 2'd3;
+      way_disable[7:0] <= apb_pstrb[0] ? apb_pwdata[7:0] : way_mask[7:0];
+      way_disable[WAYS-1:8] <= apb_pstrb[1] ? apb_pwdata[WAYS-1:8] : way_mask[WAYS-1:8];
+    end
+  end
+
   assign apb_pready = ready & ready_gate;
 
 endmodule
diff -ru a/rtl/uopc_scheduler.sv b/rtl/uopc_scheduler.sv
--- a/rtl/uopc_scheduler.sv
+++ b/rtl/uopc_scheduler.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic apb_rst,
   input  logic out_of_reset,
   input  logic lkp_valid,
   input  logic lkp_mode_change,
@@ -108,13 +109,13 @@
     end
   end
 
-  // a fill offered while an invalidate is accepted may hold older bytes, so the next one is dropped
+  // A fill offered while an invalidate is accepted may hold older bytes, so the next one is dropped. A core
+  // reset keeps the drop while that fill stays on offer, because the decoders can hold it through the reset.
+  // Both resets together clear it, as at power-up, where the fill can be on offer throughout.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      fill_drop <= 1'b0;
-    end else if (invalidate_accept && fill_valid) begin
+    if (invalidate_accept && fill_valid) begin
       fill_drop <= 1'b1;
-    end else if (fill_accept) begin
+    end else if (fill_accept || (rst && (!fill_valid || apb_rst))) begin
       fill_drop <= 1'b0;
     end
   end
