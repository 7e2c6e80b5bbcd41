diff -ru a/rtl/uopc.sv b/rtl/uopc.sv
--- a/rtl/uopc.sv
+++ b/rtl/uopc.sv
@@ -164,6 +164,11 @@
   logic [WAYS-1:0] read_valid;
   logic [WAYS-1:0] result_nru;
   logic clear_all;
+  logic mask_rst;
+  logic mask_out_of_reset;
+  logic [WAYS-1:0] way_disable;
+  logic [WAYS-1:0] way_mask;
+  logic way_mask_loaded;
 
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
@@ -218,6 +234,9 @@
     .mbist_start(mbist_start),
     .enable_pclk(enable_pclk),
     .enable(enable),
+    .way_disable(way_disable),
+    .way_mask(way_mask),
+    .way_mask_loaded(way_mask_loaded),
     .event_lookup(lookup_accept),
     .event_hit(hit_delivered),
     .event_fill(fill_accept),
@@ -490,6 +509,7 @@
     .parity_good(parity_good),
     .read_valid(read_valid),
     .result_nru(result_nru),
+    .way_mask(way_mask),
     .fill_stage(fill_stage),
     .fill_set(fill_set),
     .fill_way(fill_way),
@@ -543,6 +563,8 @@
     .fill_set(fill_set),
     .fill_way(fill_way),
     .clear_all(clear_all),
+    .way_mask(way_mask),
+    .way_mask_loaded(way_mask_loaded),
     .read_valid(read_valid),
     .result_nru(result_nru)
   );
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
@@ -12,6 +13,9 @@
   output logic mbist_start,
   input  logic enable_pclk,
   output logic enable,
+  input  logic [WAYS-1:0] way_disable,
+  output logic [WAYS-1:0] way_mask,
+  output logic way_mask_loaded,
   input  logic event_lookup,
   input  logic event_hit,
   input  logic event_fill,
@@ -32,6 +36,8 @@
 
   localparam logic [1:0] COMMAND_FLUSH = 2'd0;
   localparam logic [1:0] COMMAND_MBIST = 2'd1;
+  localparam logic [1:0] COMMAND_SNAPSHOT = 2'd2;
+  localparam logic [1:0] COMMAND_WAY_DISABLE = 2'd3;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -47,6 +53,7 @@
   logic [1:0] command_held;
   logic finish;
   logic take_snapshot;
+  logic load_mask;
 
   localparam int COUNTERS = 6;
   localparam int LOOKUPS = 0;
@@ -95,7 +102,8 @@
 
   assign flush_start = (state == START) && (command_held == COMMAND_FLUSH);
   assign mbist_start = (state == START) && (command_held == COMMAND_MBIST);
-  assign take_snapshot = (state == START) && command_held[1];
+  assign take_snapshot = (state == START) && (command_held == COMMAND_SNAPSHOT);
+  assign load_mask = (state == START) && (command_held == COMMAND_WAY_DISABLE);
   assign finish = ((state == START) && (command_held != COMMAND_FLUSH)) || ((state == FLUSH) && flush_done);
 
   // command handshake
@@ -150,6 +158,25 @@
     end
   end
 
+  // way mask
+  // The mask is cleared only while both domains are in reset, so that a reset of either domain alone never
+  // returns a faulty way to service.
+  always_ff @(posedge clk) begin
+    if (rst && apb_rst) begin
+      way_mask <= '0;
+    end else if (load_mask) begin
+      way_mask <= way_disable;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      way_mask_loaded <= 1'b0;
+    end else begin
+      way_mask_loaded <= load_mask;
+    end
+  end
+
   // event counters
   // the parity count comes from the L3 popcount late in the cycle, so it is registered before the add
   always_ff @(posedge clk) begin
diff -ru a/rtl/uopc_fill.sv b/rtl/uopc_fill.sv
--- a/rtl/uopc_fill.sv
+++ b/rtl/uopc_fill.sv
@@ -17,6 +17,7 @@
   input  logic [WAYS-1:0] parity_good,
   input  logic [WAYS-1:0] read_valid,
   input  logic [WAYS-1:0] result_nru,
+  input  logic [WAYS-1:0] way_mask,
   output logic [3:0] fill_stage,
   output logic [SET_BITS-1:0] fill_set,
   output logic [WAYS-1:0] fill_way,
@@ -38,6 +39,8 @@
   logic crossing;
   logic [TAGW_PARITY_BIT-1:0] checked_bits;
   logic [WAYS-1:0] same_line;
+  logic [WAYS-1:0] free_ways;
+  logic [WAYS-1:0] marked_ways;
   logic [WAYS-1:0] candidates;
   logic [WAYS-1:0] choice;
 
@@ -69,12 +72,14 @@
 
   assign fill_set = buffer_addr[OFFSET_BITS +: SET_BITS];
 
-  // same line, else lowest invalid way, else lowest way not recently used
+  // same line, else lowest free way, else lowest way not recently used, else lowest way in service
   for (genvar w = 0; w < WAYS; w++) begin : g_way
-    assign same_line[w] = read_valid[w] & parity_good[w] & (way_tag[w * TAG_BITS +: TAG_BITS] == buffer_addr[ADDR_BITS-1 -: TAG_BITS]) & (way_mode[w * MODE_BITS +: MODE_BITS] == buffer_mode) & (way_offset[w * OFFSET_BITS +: OFFSET_BITS] == buffer_addr[OFFSET_BITS-1:0]);
+    assign same_line[w] = read_valid[w] & ~way_mask[w] & parity_good[w] & (way_tag[w * TAG_BITS +: TAG_BITS] == buffer_addr[ADDR_BITS-1 -: TAG_BITS]) & (way_mode[w * MODE_BITS +: MODE_BITS] == buffer_mode) & (way_offset[w * OFFSET_BITS +: OFFSET_BITS] == buffer_addr[OFFSET_BITS-1:0]);
   end
 
-  assign candidates = (|same_line) ? same_line : (~&read_valid) ? ~read_valid : ~result_nru;
+  assign free_ways = ~read_valid & ~way_mask;
+  assign marked_ways = result_nru | way_mask;
+  assign candidates = (|same_line) ? same_line : (|free_ways) ? free_ways : (~&marked_ways) ? ~marked_ways : ~way_mask;
   assign choice = candidates & (~candidates + WAYS'(1));
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/uopc_line_state.sv b/rtl/uopc_line_state.sv
--- a/rtl/uopc_line_state.sv
+++ b/rtl/uopc_line_state.sv
@@ -12,6 +12,8 @@
   input  logic [SET_BITS-1:0] fill_set,
   input  logic [WAYS-1:0] fill_way,
   input  logic clear_all,
+  input  logic [WAYS-1:0] way_mask,
+  input  logic way_mask_loaded,
   output logic [WAYS-1:0] read_valid,
   output logic [WAYS-1:0] result_nru
 );
@@ -37,6 +39,7 @@
     logic fill_here;
     logic [WAYS-1:0] set_ways;
     logic [WAYS-1:0] used_ways;
+    logic [WAYS-1:0] dropped_ways;
     logic set_clk;
     logic [WAYS-1:0] set_valid;
     logic [WAYS-1:0] set_nru;
@@ -45,10 +48,11 @@
     assign fill_here = fill_write && fill_set == SET_BITS'(s);
     assign set_ways = (fill_here ? fill_way : '0) | (result_here ? hit_ways : '0);
     assign used_ways = nru[s] | set_ways;
+    assign dropped_ways = (result_here ? clear_ways : '0) | (way_mask_loaded ? way_mask : '0);
 
     uopc_clock_gate u_set_gate (
       .clk(clk),
-      .enable(rst || clear_all || result_here || fill_here),
+      .enable(rst || clear_all || result_here || fill_here || way_mask_loaded),
       .test_enable(scan_en),
       .gated_clk(set_clk)
     );
@@ -58,8 +62,8 @@
         set_valid <= '0;
         set_nru <= '0;
       end else begin
-        set_valid <= (set_valid & ~(result_here ? clear_ways : '0)) | (fill_here ? fill_way : '0);
-        set_nru <= (&used_ways) ? set_ways : used_ways;
+        set_valid <= (set_valid & ~dropped_ways) | (fill_here ? fill_way & ~way_mask : '0);
+        set_nru <= (&(used_ways | way_mask)) ? set_ways : used_ways;
       end
     end
 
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
 
@@ -34,6 +38,9 @@
   logic select_command;
   logic select_status;
   logic select_snapshot;
+  logic select_way_disable;
+  logic way_disable_write;
+  logic [WAYS-1:0] way_disable_next;
   logic [31:0] strobed;
   logic command_valid;
   logic command_write;
@@ -75,12 +82,18 @@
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
+
+  // way disable takes its bytes by strobe, the others from the mask in force
+  assign way_disable_next[7:0] = apb_pstrb[0] ? apb_pwdata[7:0] : way_mask[7:0];
+  assign way_disable_next[WAYS-1:8] = apb_pstrb[1] ? apb_pwdata[WAYS-1:8] : way_mask[WAYS-1:8];
 
   // read data
   always_comb begin
@@ -98,7 +111,9 @@
     endcase
   end
 
-  // snapshot words are taken only while the core is seen out of reset, since its reset clears them
+  // Snapshot words are taken only while the core is seen out of reset, since its reset clears them. The way
+  // mask is read straight from clk, because it changes only while a way disable write holds the bus or while
+  // both domains are in reset.
   always_comb begin
     read_data = '0;
     if (select_ctrl) begin
@@ -107,6 +122,9 @@
     if (select_status) begin
       read_data[1:0] = {enable_seen, ~core_seen};
     end
+    if (select_way_disable) begin
+      read_data[WAYS-1:0] = way_mask;
+    end
     if (select_snapshot && core_seen) begin
       read_data = snapshot_word;
     end
@@ -123,6 +141,7 @@
       apb_prdata <= '0;
       apb_pslverr <= 1'b0;
       enable_pclk <= 1'b1;
+      way_disable <= '0;
     end else begin
       if (apb_psel && apb_penable && ready) begin
         active <= 1'b0;
@@ -138,9 +157,14 @@
           pending <= 1'b1;
           request <= 1'b1;
           command <= strobed[2:1];
+        end else if (way_disable_write && core_seen) begin
+          pending <= 1'b1;
+          request <= 1'b1;
+          command <= 2'd3;
+          way_disable <= way_disable_next;
         end else begin
           ready <= 1'b1;
-          apb_pslverr <= !legal || (command_write && !core_seen);
+          apb_pslverr <= !legal || ((command_write || way_disable_write) && !core_seen);
         end
       end
       // four-phase handshake, given up with an error once the core is seen in reset
