--- a/model/uopc_model.sv
+++ b/model/uopc_model.sv
@@ -125,6 +125,14 @@
     bit drop_next_fill;
     bit flush_window;
 
+    // way mask of the core and the turn pointer of fills that find no invalid way in service
+    logic [WAYS-1:0] way_mask;
+    logic [WAYS-1:0] next_mask;
+    bit mask_window;
+    int turn;
+    bit turn_uncertain;
+    int turns_taken;
+
     // one bit of every word held, in the macros named by the mask
     logic [MACROS-1:0] stuck_macros;
     int stuck_bit;
@@ -166,6 +174,10 @@
       stuck_bit = -1;
       stuck_value = 0;
       enable = 1;
+      way_mask = '0;
+      next_mask = '0;
+      mask_window = 0;
+      turns_taken = 0;
       core_reset();
     endfunction
 
@@ -175,6 +187,7 @@
       stuck_value = value;
     endfunction
 
+    // an armed fill drop is kept, see reset_edge
     function void core_reset();
       for (int s = 0; s < SETS; s++) begin
         valid[s] = '0;
@@ -182,8 +195,9 @@
         uncertain[s] = '0;
         window_written[s] = '0;
       end
-      drop_next_fill = 0;
       flush_window = 0;
+      turn = 0;
+      turn_uncertain = 0;
       lookups = 0;
       hits = 0;
       fills = 0;
@@ -198,6 +212,15 @@
       exclusive_dropped = 0;
     endfunction
 
+    // A core reset keeps an armed drop while fill_valid stays high, so the fill still on offer after
+    // the reset is accepted but not written. An edge in reset with fill_valid low clears it, and so do
+    // both resets together (reset_both).
+    function void reset_edge(bit fill_offered);
+      if (!fill_offered) begin
+        drop_next_fill = 0;
+      end
+    endfunction
+
     // flush and MBIST end
     function void clear_lines();
       for (int s = 0; s < SETS; s++) begin
@@ -225,6 +248,26 @@
         window_written[s] = '0;
       end
       flush_window = 0;
+      if (mask_window) begin
+        way_mask = next_mask;
+        mask_window = 0;
+      end
+    endfunction
+
+    // A WAY_DISABLE write loads the mask at an edge D that the ports do not show and then flushes,
+    // so it is modelled as a flush whose fills choose with the old mask, or with the new one where
+    // the old gives no way. Fills that could have taken a turn leave the pointer unknown.
+    function void open_mask_window(logic [WAYS-1:0] value);
+      open_flush_window();
+      next_mask = value;
+      mask_window = 1;
+    endfunction
+
+    // both resets together, as at power-up
+    function void reset_both();
+      way_mask = '0;
+      next_mask = '0;
+      drop_next_fill = 0;
     endfunction
 
     function void resolve(int set_index, int way, bit present);
@@ -334,37 +377,97 @@
       expected.push_back(entry);
     endfunction
 
-    // way choice of a fill from its tag read and the line state after the edge before the choice
-    function void choose_way(uopc_operation operation);
+    // The three rules over all 12 ways, then the mask: a second-rule way out of service gives way to
+    // the lowest invalid way in service, else to the turn. Returns -1 when nothing is written.
+    function int pick_way(uopc_operation operation, logic [WAYS-1:0] mask, logic [WAYS-1:0] valid_bits,
+                          output bit turned);
       int set_index = int'(set_of(operation.fill.addr));
       logic [TAGW_BITS-1:0] wanted = tag_word(operation.fill.addr, operation.fill.mode, operation.fill.len);
-      operation.way = -1;
+      int way = -1;
+      turned = 0;
+
+      // first rule: the matching line
       for (int w = WAYS - 1; w >= 0; w--) begin
         logic [TAGW_BITS-1:0] word = operation.tags[w];
-        if (valid[set_index][w] && parity_good(word)
+        if (valid_bits[w] && parity_good(word)
             && word[TAGW_TAG_LSB +: TAG_BITS] == wanted[TAGW_TAG_LSB +: TAG_BITS]
             && word[TAGW_MODE_LSB +: MODE_BITS] == wanted[TAGW_MODE_LSB +: MODE_BITS]
             && word[TAGW_OFFSET_LSB +: OFFSET_BITS] == wanted[TAGW_OFFSET_LSB +: OFFSET_BITS]) begin
-          operation.way = w;
+          way = w;
         end
       end
-      if (operation.way < 0) begin
+      if (way >= 0) begin
+        return mask[way] ? -1 : way;
+      end
+
+      // second rule, with its replacement in service
+      for (int w = WAYS - 1; w >= 0; w--) begin
+        if (!valid_bits[w]) begin
+          way = w;
+        end
+      end
+      if (way >= 0 && !mask[way]) begin
+        return way;
+      end
+      if (way >= 0) begin
+        way = -1;
         for (int w = WAYS - 1; w >= 0; w--) begin
-          if (!valid[set_index][w]) begin
-            operation.way = w;
+          if (!valid_bits[w] && !mask[w]) begin
+            way = w;
           end
         end
-      end
-      if (operation.way < 0) begin
+        if (way >= 0 || mask == '1) begin
+          return way;
+        end
+        turned = 1;
         for (int w = WAYS - 1; w >= 0; w--) begin
-          if (!nru[set_index][w]) begin
-            operation.way = w;
+          if (!mask[w]) begin
+            way = w;
           end
         end
+        for (int w = WAYS - 1; w >= turn; w--) begin
+          if (!mask[w]) begin
+            way = w;
+          end
+        end
+        return way;
       end
-      if (operation.way < 0) begin
+
+      // third rule
+      for (int w = WAYS - 1; w >= 0; w--) begin
+        if (!nru[set_index][w]) begin
+          way = w;
+        end
+      end
+      if (way < 0) begin
         problems.push_back($sformatf("model: no way for fill %0d in set %0d", operation.id, set_index));
-        operation.way = 0;
+        return -1;
+      end
+      return mask[way] ? -1 : way;
+    endfunction
+
+    // way choice of a fill from its tag read and the line state after the edge before the choice
+    function void choose_way(uopc_operation operation);
+      int set_index = int'(set_of(operation.fill.addr));
+      bit turned;
+      bit turned_new;
+      bit turned_empty;
+      operation.way = pick_way(operation, way_mask, valid[set_index], turned);
+      if (!mask_window) begin
+        if (turned) begin
+          turn = (operation.way + 1) % WAYS;
+          turns_taken++;
+        end
+        return;
+      end
+      void'(pick_way(operation, next_mask, valid[set_index], turned_new));
+      if (operation.way < 0) begin
+        operation.way = pick_way(operation, next_mask, valid[set_index] & window_written[set_index], turned_empty);
+      end else begin
+        void'(pick_way(operation, next_mask, valid[set_index] & window_written[set_index], turned_empty));
+      end
+      if (turned || turned_new || turned_empty) begin
+        turn_uncertain = 1;
       end
     endfunction
 
@@ -373,6 +476,9 @@
       int w = operation.way;
       logic [DATA_BITS-1:0] data1;
       logic [TAGW_BITS-1:0] tag = tag_word(operation.fill.addr, operation.fill.mode, operation.fill.len);
+      if (w < 0) begin
+        return;
+      end
       data1 = '0;
       data1[UOPS_BITS-DATA_BITS-1:0] = operation.fill.uops[UOPS_BITS-1:DATA_BITS];
       data1[DATA_BITS-1 -: IMM_BITS] = operation.fill.imm;
