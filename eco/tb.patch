--- a/tb/uopc_tb.sv
+++ b/tb/uopc_tb.sv
@@ -7,6 +7,7 @@
   localparam logic [11:0] REG_CTRL = 12'h000;
   localparam logic [11:0] REG_CMD = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
+  localparam logic [11:0] REG_WAY_DISABLE = 12'h00C;
   localparam logic [11:0] REG_MBIST_STATUS = 12'h010;
   localparam logic [11:0] REG_MBIST_FAIL_LO = 12'h014;
   localparam logic [11:0] REG_MBIST_FAIL_HI = 12'h018;
@@ -34,6 +35,7 @@
   real clk_high_ns = 0.450;
   real pclk_phase_ns = 3.217;
   real core_reset_ns = 40.545;
+  real clk_phase_ns = 0.451;
   real apb_reset_ns = 40.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -237,6 +239,12 @@
   bit command_hold = 0;
   bit command_release = 0;
 
+  // way disable: the open write, the first edge after its completion, and both resets low
+  bit way_window = 0;
+  bit way_window_done = 0;
+  longint way_complete_after = -1;
+  realtime both_low_from = 0.0;
+
   // APB
   event apb_setup_event;
   realtime apb_setup_time = 0;
@@ -474,6 +482,7 @@
     end
     clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
     clk_low_ns = period_ns - clk_high_ns;
+    clk_phase_ns = clk_low_ns;
     core_reset_ns = 45.0 * period_ns;
     if (core_reset_ns < 40.0) begin
       core_reset_ns = 40.0;
@@ -523,6 +532,11 @@
     return (!presetn && apb_low_edges() >= 2) || (presetn && apb_high_edges() < 3);
   endfunction
 
+  // edges A+2 to R+1, at which the synchronized core reset is asserted
+  function automatic bit core_reset_edge();
+    return (!rst_n && core_low_edges() >= 2) || (rst_n && core_high_edges() < 2);
+  endfunction
+
   // free to take a fill or invalidate at once: no operation in progress, no sweep, command or reset
   function automatic bit cache_free(longint at);
     return rst_n && core_high_edges() >= 3 && !sweep_active && !command_hold && !mbist_watch
@@ -794,12 +808,20 @@
       invalidate_offer_edge = -1;
     end
 
+    if (way_window_done) begin
+      way_window_done = 0;
+      way_window = 0;
+      model.close_flush_window();
+    end
     model.step(upcoming, lookup_go, lookup_current.request, lookup_current.id,
                fill_go, fill_current.request, fill_pending || fill_go,
                invalidate_go, invalidate_current.addr);
     while (model.problems.size() > 0) begin
       fail(model.problems.pop_front());
     end
+    if (core_reset_edge()) begin
+      model.reset_edge(fill_pending);
+    end
 
     outstanding = model.expected.size();
     foreach (model.operations[i]) begin
@@ -851,6 +873,23 @@
     end
   end
 
+  // The mask is cleared where clk samples both resets low, which 4 ns of overlap makes sure of. The
+  // bench keeps every overlap at that length or more.
+  always @(rst_n or presetn) begin
+    if (!rst_n && !presetn) begin
+      if (both_low_from < 0) begin
+        both_low_from = $realtime;
+      end
+    end else if (both_low_from >= 0) begin
+      if ($realtime - both_low_from >= 4.0) begin
+        model.clear_mask();
+      end else if ($realtime > both_low_from) begin
+        fail($sformatf("bench: resets overlapped for %0.2f ns, too short to know the way mask", $realtime - both_low_from));
+      end
+      both_low_from = -1.0;
+    end
+  end
+
   // watchdog
   initial begin
     #1;
@@ -1033,6 +1072,10 @@
             fail($sformatf("APB transfer at %h completed with unknown pslverr or prdata", apb_request_addr));
           end
           @(posedge pclk);
+          if (way_window && apb_request_write && apb_request_addr == REG_WAY_DISABLE && !apb_result_slverr) begin
+            way_complete_after = edge_now + (clk ? 2 : 1);
+            way_window_done = 1;
+          end
           #1.0;
         end
         apb_psel = 1'b0;
@@ -1049,7 +1092,7 @@
   task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                               output logic [31:0] rdata, output bit slverr, output bit aborted,
                               output int waits);
-    bit holds = write && addr == REG_CMD && (wdata & (CMD_FLUSH | CMD_MBIST)) != 0;
+    bit holds = write && ((addr == REG_CMD && (wdata & (CMD_FLUSH | CMD_MBIST)) != 0) || addr == REG_WAY_DISABLE);
     if (holds) begin
       command_release = 0;
       command_hold = 1;
@@ -1242,7 +1285,7 @@
   endfunction
 
   task automatic core_reset_pulse(real length_ns);
-    real delay = away_from_edges(0.0, period_ns, clk_low_ns, clk_high_ns);
+    real delay = away_from_edges(0.0, period_ns, clk_phase_ns, clk_high_ns);
     #(delay);
     rst_n = 1'b0;
     #(length_ns);
@@ -1701,7 +1744,7 @@
     logic [31:0] data;
     bit slverr;
     bit aborted;
-    logic [11:0] unmapped [4] = '{12'h00C, 12'h038, 12'h100, 12'hFFC};
+    logic [11:0] unmapped [5] = '{12'h03C, 12'h038, 12'h00E, 12'h100, 12'hFFC};
     logic [31:0] bad_commands [6] = '{32'h0, 32'h3, 32'h6, 32'h7, 32'h8, 32'h104};
     logic [11:0] read_only [3] = '{REG_STATUS, REG_MBIST_STATUS, REG_LOOKUPS};
     logic [MODE_BITS-1:0] mode = random_mode();
@@ -2521,6 +2564,1048 @@
     resets_both();
   endtask
 
+  // way disable: lines of the cases, each index a tag of its own
+  logic [TAG_BITS-1:0] way_tag = '0;
+  logic [MODE_BITS-1:0] way_mode = '0;
+  int way_after_lookups = 0;
+  int way_after_fills = 0;
+  int way_error_cases = 0;
+  int way_aborted_cases = 0;
+  int abandoned_cases = 0;
+  int abandoned_marches = 0;
+  int abandoned_masks = 0;
+
+  function automatic logic [ADDR_BITS-1:0] way_addr(int set_index, int index);
+    return window_addr(way_tag + TAG_BITS'(index), set_index, 0);
+  endfunction
+
+  function automatic fill_request_t way_line(int set_index, int index);
+    return make_line(way_addr(set_index, index), way_mode, 1 + index % SLOTS, SLOTS'(index * 5 + 3));
+  endfunction
+
+  function automatic int ways_in_service();
+    return WAYS - popcount(model.way_mask);
+  endfunction
+
+  // The cases run as a plan of steps, so that each timed task has one caller and the simulator
+  // copies it once.
+  typedef enum int {
+    STEP_FILL, STEP_EXPECT, STEP_MASK, STEP_REGISTER, STEP_SNAPSHOT, STEP_COUNTERS, STEP_FLUSH, STEP_TURNS,
+    STEP_RACE, STEP_MBIST, STEP_CORE_FIRST, STEP_CORE_REFUSED, STEP_APB_ALONE, STEP_BOTH, STEP_CORE_WRITE,
+    STEP_APB_WRITE, STEP_RANDOM, STEP_REPAIR, STEP_TRAFFIC, STEP_DROP, STEP_CLOCK, STEP_ABANDON
+  } step_kind_t;
+
+  // count -1 stands for one line more than the ways in service, total -2 for the ways in service
+  typedef struct {
+    step_kind_t kind;
+    int set_index;
+    int first;
+    int count;
+    int wanted;
+    int total;
+    logic [31:0] value;
+    logic [3:0] strb;
+    string text;
+  } step_t;
+
+  step_t plan[$];
+
+  function automatic step_t step_of(step_kind_t kind, int set_index = 0, int first = 0, int count = 0,
+                                    int wanted = -1, int total = -1, logic [31:0] value = '0,
+                                    string text = "", logic [3:0] strb = 4'hF);
+    step_t item;
+    item.kind = kind;
+    item.set_index = set_index;
+    item.first = first;
+    item.count = count;
+    item.wanted = wanted;
+    item.total = total;
+    item.value = value;
+    item.strb = strb;
+    item.text = text;
+    return item;
+  endfunction
+
+  function automatic void add(step_kind_t kind, int set_index = 0, int first = 0, int count = 0,
+                              int wanted = -1, int total = -1, logic [31:0] value = '0,
+                              string text = "", logic [3:0] strb = 4'hF);
+    plan.push_back(step_of(kind, set_index, first, count, wanted, total, value, text, strb));
+  endfunction
+
+  function automatic void add_fill(int set_index, int first, int count);
+    add(STEP_FILL, set_index, first, count);
+  endfunction
+
+  function automatic void add_expect(int set_index, int first, int count, int wanted, string text, int total = -1);
+    add(STEP_EXPECT, set_index, first, count, wanted, total, '0, text);
+  endfunction
+
+  function automatic void add_mask(logic [31:0] value, string text, logic [3:0] strb = 4'hF);
+    add(STEP_MASK, 0, 0, 0, -1, -1, value, text, strb);
+  endfunction
+
+  function automatic void add_register(logic [31:0] value, string text);
+    add(STEP_REGISTER, 0, 0, 0, -1, -1, value, text);
+  endfunction
+
+  // an empty set takes one line more than it has ways in service and holds exactly that many
+  function automatic void add_ways(int set_index, string text);
+    add_fill(set_index, 0, -1);
+    add_expect(set_index, 0, -1, -1, text, -2);
+  endfunction
+
+  function automatic int step_count(int count);
+    return count == -1 ? ways_in_service() + 1 : (count == -2 ? ways_in_service() : count);
+  endfunction
+
+  task automatic fill_lines(int set_index, int first, int count);
+    for (int i = first; i < first + count; i++) begin
+      void'(send_fill(way_line(set_index, i)));
+    end
+    drain();
+  endtask
+
+  // lookups of lines, each held to the outcome given, and the hits held to the total given
+  task automatic expect_lines(int set_index, int first, int count, int wanted, int total, string what);
+    int ids[$];
+    int hits = 0;
+
+    // an idle gap before the lookups is not a stall of the deliveries
+    if (model.expected.size() == 0) begin
+      last_delivery_edge = edge_now;
+    end
+    for (int i = first; i < first + count; i++) begin
+      ids.push_back(send_lookup(lookup_of(way_addr(set_index, i), way_mode)));
+    end
+    drain();
+    foreach (ids[i]) begin
+      hits += int'(lookup_hit[ids[i]]);
+      if (wanted >= 0 && lookup_hit[ids[i]] != wanted[0]) begin
+        fail($sformatf("%s: line %0d of set %0d %s", what, first + i, set_index, wanted[0] ? "missed" : "hit"));
+      end
+    end
+    if (total >= 0 && hits != total) begin
+      fail($sformatf("%s: set %0d holds %0d of lines %0d to %0d, with %0d ways in service (mask %h)",
+                     what, set_index, hits, first, first + count - 1, ways_in_service(), model.way_mask));
+    end
+  endtask
+
+  // A WAY_DISABLE write runs in the model as a flush that also loads the mask, and its window closes
+  // at the edge after the completion. A write that ends with an error or is abandoned leaves the
+  // window to settle_way_window.
+  task automatic write_way_disable(logic [31:0] value, logic [3:0] strb, output bit slverr, output bit aborted);
+    logic [31:0] unused;
+    logic [WAYS-1:0] taken = {{4{strb[1]}}, {8{strb[0]}}};
+    int waits;
+    @(posedge clk);
+    model.open_mask_window((model.way_mask & ~taken) | (value[WAYS-1:0] & taken));
+    way_window = 1;
+    apb_transfer(1, REG_WAY_DISABLE, value, strb, unused, slverr, aborted, waits);
+    if (!slverr && !aborted && waits < 4) begin
+      fail($sformatf("WAY_DISABLE write completed after %0d wait states, too few for the handshake", waits));
+    end
+  endtask
+
+  // the window of a write that did not complete, closed with the mask that the register reads
+  function automatic void settle_way_window(logic [WAYS-1:0] old, logic [WAYS-1:0] value, logic [31:0] data, string what);
+    if (data !== {20'b0, old} && data !== {20'b0, value}) begin
+      fail($sformatf("%s: WAY_DISABLE reads %h, neither the old %h nor the new %h", what, data, old, value));
+    end
+    way_window = 0;
+    if (model.mask_window && data === {20'b0, old}) begin
+      model.flush_window = 0;
+      model.mask_window = 0;
+    end else if (model.mask_window) begin
+      model.next_mask = data[WAYS-1:0];
+      model.close_flush_window();
+    end
+    model.way_mask = data[WAYS-1:0];
+  endfunction
+
+  // every way in service of two sets valid, then fills that take the ways in turn
+  function automatic void add_turns(int set_index, string text);
+    add_fill(set_index, 0, -2);
+    add_fill(set_index + 1, 0, -2);
+    for (int i = 0; i < 14; i++) begin
+      add_fill(set_index + i % 2, 40 + i, 1);
+    end
+    add_expect(set_index, 0, 60, -1, text, -2);
+    add_expect(set_index + 1, 0, 60, -1, text, -2);
+    add(STEP_TURNS, 0, 0, 14);
+  endfunction
+
+  // registers, strobes, the same value, stale lines, the turn, and every way out
+  function automatic void plan_control();
+    add_register(32'h0, "WAY_DISABLE after both resets");
+
+    // bits above 11 are ignored, the write flushes and refreshes the snapshot
+    add_fill(3, 0, WAYS);
+    add_mask(32'hFFFF_F0A5, "WAY_DISABLE bits above 11");
+    add(STEP_SNAPSHOT);
+    add_expect(3, 0, WAYS, 0, "line after a WAY_DISABLE write");
+
+    // ways 1, 3, 4, 6 and 8 to 11 in service: ten fills, the last two in turn from way 0
+    add_fill(3, 20, 10);
+    add_expect(3, 20, 2, 0, "line replaced in turn");
+    add_expect(3, 22, 8, 1, "line in a way in service");
+
+    // strobes
+    add_mask(32'hFFFF_FF00, "WAY_DISABLE with pstrb[1] alone", 4'b0010);
+    add_register(32'hFA5, "WAY_DISABLE after pstrb[1] alone");
+    add_mask(32'hFFFF_F000, "WAY_DISABLE with pstrb[0] alone", 4'b0001);
+    add_register(32'hF00, "WAY_DISABLE after pstrb[0] alone");
+    add_fill(4, 0, 3);
+    add_mask(32'hFFFF_FFFF, "WAY_DISABLE with no strobe", 4'b0000);
+    add_expect(4, 0, 3, 0, "line after a write with no strobe");
+    add_mask(32'hFFFF_FFFF, "WAY_DISABLE with pstrb[3:2]", 4'b1100);
+    add_register(32'hF00, "WAY_DISABLE after writes without its strobes");
+
+    // the value already held flushes and keeps the mask
+    add_fill(5, 0, 8);
+    add_mask(32'hF00, "WAY_DISABLE of the value already held");
+    add_expect(5, 0, 8, 0, "line after a write of the value already held");
+    add_ways(6, "ways 8 to 11 out");
+
+    // a stale line in a way that leaves and returns never hits
+    add_mask(32'h0, "every way back");
+    add_fill(14, 0, 6);
+    add_mask(32'h010, "way 4 out");
+    add_expect(14, 0, 6, 0, "line after way 4 left");
+    add_fill(14, 10, 6);
+    add_mask(32'h0, "way 4 back");
+    add_expect(14, 4, 1, 0, "stale line of the way back in service");
+    add_expect(14, 10, 6, 0, "line after way 4 returned");
+    add_fill(14, 4, 1);
+    add_expect(14, 4, 1, 1, "stale line filled again");
+    add_ways(15, "every way back after way 4 returned");
+
+    // every way in service valid: fills take the ways in turn, across way 11 and ways out
+    add_mask(32'h808, "ways 3 and 11 out");
+    add_turns(20, "fills in turn with ways 3 and 11 out");
+    add_mask(32'h7FE, "ways 0 and 11 alone in service");
+    add_turns(22, "fills in turn with ways 0 and 11 in service");
+
+    // every way out: fills are counted and write nothing, then way 7 alone returns
+    add_fill(12, 0, 8);
+    add_mask(32'hFFF, "every way out");
+    add_expect(12, 0, 8, 0, "line with every way out");
+    for (int s = 12; s < 15; s++) begin
+      add_fill(s, 30, 2);
+      add_expect(s, 30, 2, 0, "line filled with every way out");
+    end
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "every way out");
+    add_mask(32'hF7F, "way 7 alone in service");
+    add_expect(12, 0, 8, 0, "stale line with way 7 alone in service");
+    add_fill(12, 50, 1);
+    add_expect(12, 50, 1, 1, "line in the only way in service");
+    add_fill(12, 51, 1);
+    add_expect(12, 50, 1, 0, "line replaced in the only way in service");
+    add_expect(12, 51, 1, 1, "line in the only way in service");
+    add_ways(16, "way 7 alone in service");
+    add_mask(32'h0, "every way back after all were out");
+    add_expect(12, 51, 1, 0, "line of way 7 after every way returned");
+    add_ways(17, "every way back after all were out");
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable control");
+  endfunction
+
+  // Lookups of a line in the way that leaves, and fills whose old choice is that way, stream across
+  // the write. Variant 1 adds an invalidate and variant 2 a sweep.
+  function automatic void plan_races(int variant, int count);
+    int ways [4] = '{0, 3, 6, 9};
+    for (int i = 0; i < count; i++) begin
+      int way = ways[i % 4];
+      add(STEP_FLUSH);
+      add_fill(10, 0, way + 1);
+      for (int t = 0; t < 24; t++) begin
+        add_fill(24 + t, 0, way);
+      end
+      add(STEP_RACE, 10, (i * 7) % 40, variant, way);
+      add(STEP_FLUSH);
+      add_ways(61, "mask after a race");
+      add_mask(32'h0, "way back after a race");
+    end
+    add(STEP_RACE, 0, 0, -1);
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable races");
+  endfunction
+
+  // A fill on offer holds back every later lookup, so the fills go one at a time with lookups
+  // between them.
+  task automatic race_way(int way, int shift, int variant);
+    logic [ADDR_BITS-1:0] sentinel = way_addr(10, way);
+    int lookup_ids[$];
+    int fill_ids[$];
+    bit done = 0;
+    bit missed = 0;
+    bit slverr;
+    bit aborted;
+    longint complete_after;
+    string what = $sformatf("way %0d out at start %0d, variant %0d", way, shift, variant);
+    fork
+      begin
+        cycles(shift);
+        write_way_disable(32'(1) << way, 4'hF, slverr, aborted);
+        complete_after = way_complete_after;
+        done = 1;
+      end
+      begin
+        int after = 0;
+        while (after < 40) begin
+          if (lookup_queue.size() < 2) begin
+            lookup_ids.push_back(send_lookup(lookup_of(sentinel, way_mode)));
+          end
+          @(posedge clk);
+          after += int'(done);
+        end
+      end
+      begin
+        int after = 0;
+        for (int t = 0; t < 24 && after <= 30; t++) begin
+          int id = send_fill(way_line(24 + t, 100));
+          fill_ids.push_back(id);
+          wait_fill_accepted(id);
+          cycles(2);
+          after += int'(done) * 6;
+        end
+      end
+      begin
+        cycles(8 + shift % 24);
+        if (variant == 1) begin
+          void'(send_invalidate(way_addr(10, 0)));
+        end
+        if (variant == 2) begin
+          sweep_figure_skip = 1;
+          void'(send_lookup(lookup_of(way_addr(10, 1), way_mode, 0, 1)));
+        end
+      end
+    join
+    drain();
+    sweep_figure_skip = 0;
+    if (slverr || aborted) begin
+      fail($sformatf("%s: WAY_DISABLE write ended with pslverr %b aborted %b", what, slverr, aborted));
+    end
+
+    // no lookup accepted after the completion hits the way out, and hits stop once
+    foreach (lookup_ids[i]) begin
+      int id = lookup_ids[i];
+      if (!lookup_accepted_at.exists(id)) begin
+        continue;
+      end
+      if (lookup_accepted_at[id] >= complete_after) begin
+        way_after_lookups++;
+        if (lookup_hit[id]) begin
+          fail($sformatf("%s: lookup accepted at edge %0d, after the write completed, hit the way out of service", what, lookup_accepted_at[id]));
+        end
+      end
+      if (lookup_hit[id] && missed) begin
+        fail($sformatf("%s: lookup accepted at edge %0d hit the line of the way out after an earlier lookup missed it", what, lookup_accepted_at[id]));
+      end
+      missed |= !lookup_hit[id];
+    end
+    if (!missed) begin
+      fail($sformatf("%s: no lookup missed the line of the way out", what));
+    end
+
+    // Every fill accepted after the completion is kept, and the set of the first of them takes
+    // no more lines than it has ways in service.
+    for (int i = fill_ids.size() - 1; i >= 0; i--) begin
+      if (fill_accepted_at[fill_ids[i]] >= complete_after) begin
+        way_after_fills++;
+        if (i == 0 || fill_accepted_at[fill_ids[i - 1]] < complete_after) begin
+          plan.push_front(step_of(STEP_EXPECT, 24 + i, 0, 101, -1, -2, '0, {what, ", set of the first fill after the completion"}));
+          plan.push_front(step_of(STEP_FILL, 24 + i, 0, -2));
+        end
+        plan.push_front(step_of(STEP_EXPECT, 24 + i, 100, 1, 1, -1, '0, {what, ", fill after the completion"}));
+      end
+    end
+  endtask
+
+  // MBIST with ways out of service passes in the cycles of an idle core, also with a write while it runs
+  task automatic mbist_ways(logic [31:0] value);
+    logic [31:0] status;
+    logic [31:0] cycles_count;
+    logic [47:0] flags;
+    bit slverr;
+    bit aborted;
+    start_mbist();
+    if (value != 32'hFFFF_FFFF) begin
+      write_way_disable(value, 4'hF, slverr, aborted);
+      if (slverr || aborted) begin
+        fail($sformatf("WAY_DISABLE write while MBIST runs: pslverr %b aborted %b", slverr, aborted));
+      end
+    end
+    finish_mbist(status, cycles_count, flags);
+    expect_mbist_pass(status, flags, "MBIST with ways out of service");
+    if (cycles_count != MBIST_IDLE_CYCLES) begin
+      fail($sformatf("MBIST with ways out of service took %0d cycles, not %0d", cycles_count, MBIST_IDLE_CYCLES));
+    end
+    drain();
+  endtask
+
+  function automatic void plan_mbist();
+    add_fill(33, 0, WAYS);
+    add_mask(32'h801, "ways 0 and 11 out before MBIST");
+    add_fill(33, 20, 4);
+    add(STEP_MBIST, 0, 0, 0, -1, -1, 32'hFFFF_FFFF);
+    add_register(32'h801, "WAY_DISABLE after MBIST");
+    add_expect(33, 20, 4, 0, "line after MBIST");
+    add_ways(34, "ways 0 and 11 out after MBIST");
+
+    // the flush of the write meets MBIST as a flush does
+    add_fill(35, 0, 6);
+    add(STEP_MBIST, 0, 0, 0, -1, -1, 32'h0F0);
+    add_register(32'h0F0, "WAY_DISABLE written while MBIST ran");
+    add_expect(35, 0, 6, 0, "line after MBIST and a WAY_DISABLE write");
+    add_ways(36, "mask written while MBIST ran");
+    add_mask(32'h0, "every way back after MBIST");
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable MBIST");
+  endfunction
+
+  // a fill and a lookup waiting through a core reset are accepted at R+3
+  task automatic core_first(int set_index);
+    int id;
+    longint released;
+    fork
+      core_reset_pulse(core_reset_ns);
+      begin
+        cycles(3);
+        id = send_fill(way_line(set_index, 0));
+        void'(send_lookup(lookup_of(way_addr(set_index - 1, 1), way_mode)));
+      end
+    join
+    released = clk_rises;
+    drain();
+    if (fill_accepted_at[id] != released + 4) begin
+      fail($sformatf("fill waiting through a core reset accepted at edge %0d, not R+3 = %0d", fill_accepted_at[id], released + 4));
+    end
+  endtask
+
+  // a write while the core is in reset is refused
+  task automatic core_refused();
+    logic [31:0] data;
+    logic [WAYS-1:0] held = model.way_mask;
+    bit slverr;
+    bit aborted;
+    fork
+      core_reset_pulse(600.0);
+      begin
+        #200.0;
+        read_register(REG_STATUS, data);
+        if (data[0] !== 1'b1) begin
+          fail($sformatf("STATUS %h during a core reset", data));
+        end
+        read_register(REG_WAY_DISABLE, data);
+        if (data !== {20'b0, held}) begin
+          fail($sformatf("WAY_DISABLE reads %h during a core reset, not %h", data, held));
+        end
+        apb_write(REG_WAY_DISABLE, 32'h0F0, slverr, aborted);
+        if (!slverr) begin
+          fail("WAY_DISABLE write during a core reset completed without pslverr");
+        end
+      end
+    join
+    wait_core_ready();
+    wait_core_reset_cleared();
+  endtask
+
+  // Lookups of a full set stream through a register-file reset, and a fill from the first clk cycle
+  // after presetn rises takes a way in service in turn.
+  task automatic apb_alone(int set_index);
+    int stream_ids[$];
+    int count = ways_in_service();
+    int turns = model.turns_taken;
+    fork
+      apb_reset_pulse(apb_reset_ns);
+      begin
+        for (int i = 0; i < 30; i++) begin
+          stream_ids.push_back(send_lookup(lookup_of(way_addr(set_index, i % count), way_mode)));
+        end
+      end
+      begin
+        @(posedge presetn);
+        @(negedge clk);
+        void'(send_fill(way_line(set_index, 20)));
+      end
+      begin
+        @(posedge presetn);
+        check_register(REG_WAY_DISABLE, {20'b0, model.way_mask}, "WAY_DISABLE read first after a register-file reset");
+      end
+    join
+    drain();
+    foreach (stream_ids[i]) begin
+      if (!lookup_hit[stream_ids[i]]) begin
+        fail("a lookup during a register-file reset missed a line of a way in service");
+        break;
+      end
+    end
+    if (model.turns_taken != turns + 1) begin
+      fail("the fill after a register-file reset did not take a way in turn");
+    end
+  endtask
+
+  // both resets together clear the mask, and a fill waiting through them may take any way
+  task automatic both_resets(int set_index);
+    fork
+      core_reset_pulse(core_reset_ns);
+      begin
+        #(5.0 + $urandom_range(10000) / 1000.0);
+        apb_reset_pulse(apb_reset_ns);
+      end
+      begin
+        cycles(3);
+        void'(send_fill(way_line(set_index, 0)));
+      end
+    join
+    if (!presetn) begin
+      @(posedge presetn);
+    end
+    check_register(REG_WAY_DISABLE, 32'h0, "WAY_DISABLE read first after both resets");
+    wait_core_ready();
+    wait_core_reset_cleared();
+  endtask
+
+  // a core reset of minimum length in pclk cycle k of a write
+  task automatic core_reset_write(int k);
+    logic [WAYS-1:0] old = model.way_mask;
+    logic [WAYS-1:0] value = old ^ (12'h101 << (k % 4));
+    logic [31:0] data;
+    bit slverr;
+    bit aborted;
+    drain();
+    fork
+      write_way_disable({20'b0, value}, 4'hF, slverr, aborted);
+      begin
+        @(apb_setup_event);
+        #(k * 10.0 + 1.5 + 0.37 * k);
+        core_reset_pulse(core_reset_ns);
+      end
+    join
+    wait_core_ready(30000);
+    wait_core_reset_cleared();
+    drain();
+    read_register(REG_WAY_DISABLE, data);
+    if (aborted) begin
+      fail($sformatf("WAY_DISABLE write with a core reset in pclk cycle %0d was abandoned", k));
+    end
+    if (!slverr && data !== {20'b0, value}) begin
+      fail($sformatf("WAY_DISABLE write completed before a core reset in pclk cycle %0d, but reads %h", k, data));
+    end
+    way_error_cases += int'(slverr);
+    settle_way_window(old, value, data, $sformatf("core reset in pclk cycle %0d of a WAY_DISABLE write", k));
+  endtask
+
+  // A register-file reset of minimum length in pclk cycle k of a write. The lines stay exactly when
+  // the mask keeps its old value, since the core then never took the command.
+  task automatic apb_reset_write(int k, int set_index);
+    logic [WAYS-1:0] old = model.way_mask;
+    logic [WAYS-1:0] value = old ^ (12'h0C0 >> (k % 3));
+    logic [31:0] data;
+    bit slverr;
+    bit aborted;
+    fork
+      write_way_disable({20'b0, value}, 4'hF, slverr, aborted);
+      begin
+        @(apb_setup_event);
+        #(k * 10.0 + 1.5 + 0.41 * k);
+        apb_reset_pulse(apb_reset_ns);
+      end
+    join
+    if (!presetn) begin
+      @(posedge presetn);
+    end
+    read_register(REG_WAY_DISABLE, data);
+    check_register(REG_CTRL, 32'h1, "CTRL after a register-file reset during a WAY_DISABLE write");
+    if (!aborted && (slverr || data !== {20'b0, value})) begin
+      fail($sformatf("WAY_DISABLE write completed before a register-file reset in pclk cycle %0d: pslverr %b, reads %h", k, slverr, data));
+    end
+    way_aborted_cases += int'(aborted);
+    cycles(60);
+    drain();
+    settle_way_window(old, value, data, $sformatf("register-file reset in pclk cycle %0d of a WAY_DISABLE write", k));
+    plan.push_front(step_of(STEP_EXPECT, set_index, 0, popcount(~old), model.way_mask == old, -1, '0,
+                            "line after a register-file reset during a WAY_DISABLE write"));
+  endtask
+
+  // A refill is offered with the invalidate of its window, and a core reset is first sampled at the
+  // invalidate's acceptance edge plus lag. The refill waits through the reset and is accepted at R+3
+  // but not written. Withdrawn in the reset and offered again, it is written.
+  task automatic drop_reset(int set_index, int lag, bit withdraw);
+    logic [ADDR_BITS-1:0] addr = window_addr(way_tag + TAG_BITS'(80 + lag), set_index, 4);
+    fill_request_t line = make_line(addr, way_mode, 4, 4'b1101);
+    fill_request_t refill = make_line(addr, way_mode, 5, 5'b10110);
+    longint offered;
+    longint released;
+    int fill_id;
+    int invalidate_id;
+    string what = $sformatf("refill on offer at an invalidate, core reset first sampled at Ei+%0d", lag);
+    if (withdraw) begin
+      what = {what, ", refill withdrawn in the reset"};
+    end
+    fill_and_settle(line);
+    expect_probe(lookup_of(addr, way_mode), 1, {what, ", line before"});
+    drain();
+    offered = edge_now + 3;
+    fill_id = send_fill(refill, offered);
+    invalidate_id = send_invalidate({addr[ADDR_BITS-1:OFFSET_BITS], OFFSET_BITS'(26)}, offered);
+    while (clk_rises < offered + lag) begin
+      @(negedge clk);
+    end
+    fork
+      core_reset_pulse(core_reset_ns);
+      // the decoders take the refill back in the reset
+      if (withdraw) begin
+        cycles(10);
+        fill_pending = 0;
+      end
+    join
+    released = clk_rises;
+    if (withdraw) begin
+      fill_id = send_fill(refill);
+    end
+    wait_fill_accepted(fill_id);
+    if (!invalidate_accepted_at.exists(invalidate_id) || invalidate_accepted_at[invalidate_id] != offered + 1) begin
+      fail($sformatf("%s: invalidate offered from edge %0d not accepted at the edge after", what, offered));
+    end
+    if (fill_accepted_at[fill_id] != released + 4) begin
+      fail($sformatf("%s: refill accepted at edge %0d, not R+3 = %0d", what, fill_accepted_at[fill_id], released + 4));
+    end
+    cycles(6);
+    expect_probe(lookup_of(addr, way_mode), withdraw, {what, ", lookup after the reset"});
+  endtask
+
+  // new clk period from the next rising edge
+  task automatic set_clock(real period);
+    drain();
+    @(posedge clk);
+    #(0.01);
+    period_ns = period;
+    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
+    clk_low_ns = period_ns - clk_high_ns;
+    core_reset_ns = 45.0 * period_ns;
+    if (core_reset_ns < 40.0) begin
+      core_reset_ns = 40.0;
+    end
+    @(posedge clk);
+    clk_phase_ns = $realtime;
+    cycles(4);
+  endtask
+
+  // A register-file reset in pclk cycle k of a CMD or WAY_DISABLE write. The core may still take the
+  // request for a few clk cycles after the reset has lowered it, and must then carry out the written
+  // command: a WAY_DISABLE write leaves the old mask and the lines, or the new mask after a flush. MBIST
+  // is seen from the request ports, still held 60 cycles after the reset, and a core reset ends it.
+  task automatic abandoned_write(logic [11:0] addr, logic [31:0] value, int k, int set_index);
+    logic [WAYS-1:0] old = model.way_mask;
+    logic [31:0] first;
+    logic [31:0] data;
+    int held = 0;
+    bit done = 0;
+    bit marched;
+    int wanted;
+    int hits = 0;
+    bit slverr;
+    bit aborted;
+    string name = "WAY_DISABLE";
+    string what;
+    if (addr == REG_CMD) begin
+      name = "CMD";
+    end
+    what = $sformatf("register-file reset in pclk cycle %0d of a %s write of %h, clk at %0.3f ns", k, name, value, period_ns);
+    fork
+      begin
+        fork
+          if (addr == REG_CMD) begin
+            apb_write(REG_CMD, value, slverr, aborted);
+          end else begin
+            write_way_disable(value, 4'hF, slverr, aborted);
+          end
+          begin
+            @(apb_setup_event);
+            #(k * 10.0 + 1.5 + 0.41 * (k % 19));
+            apb_reset_pulse(apb_reset_ns);
+          end
+        join
+        if (!presetn) begin
+          @(posedge presetn);
+        end
+        read_register(REG_WAY_DISABLE, first);
+        cycles(60);
+        done = 1;
+      end
+      begin
+        @(apb_setup_event);
+        while (!done) begin
+          @(negedge clk);
+          held += int'(!ports_free());
+        end
+      end
+    join
+    marched = held >= 50;
+    if (marched) begin
+      core_reset_pulse(core_reset_ns);
+      wait_core_ready();
+      wait_core_reset_cleared();
+    end
+    drain();
+    read_register(REG_WAY_DISABLE, data);
+    if (first !== data) begin
+      $display("%s: WAY_DISABLE read %h first after the reset and %h later", what, first, data);
+    end
+    if (!aborted && slverr) begin
+      fail({what, ": write completed with pslverr"});
+    end
+    if (marched && value != CMD_MBIST) begin
+      fail({what, ": MBIST ran"});
+    end
+    if (!aborted && value == CMD_MBIST && !marched) begin
+      fail({what, ": write completed, but MBIST did not run"});
+    end
+    abandoned_cases++;
+    if (marched) begin
+      abandoned_marches++;
+    end
+    if (data !== {20'b0, old}) begin
+      abandoned_masks++;
+    end
+    if (addr == REG_CMD) begin
+      if (data !== {20'b0, old}) begin
+        fail($sformatf("%s: WAY_DISABLE reads %h, not %h", what, data, old));
+      end
+      wanted = marched ? 0 : 2;
+    end else begin
+      if (!aborted && data !== value) begin
+        fail($sformatf("%s: write completed, but WAY_DISABLE reads %h", what, data));
+      end
+      settle_way_window(old, value[WAYS-1:0], data, what);
+      wanted = model.way_mask == old ? 2 : 0;
+    end
+
+    // lines left by the command, which the model then follows
+    model.uncertain[set_index] = model.valid[set_index];
+    for (int i = 0; i < 2; i++) begin
+      bit hit;
+      probe(lookup_of(way_addr(set_index, i), way_mode), hit);
+      hits += int'(hit);
+    end
+    if (hits != wanted) begin
+      fail($sformatf("%s: %0d of 2 lines hit after it, not %0d, with WAY_DISABLE at %h and the ports held %0d cycles", what,
+                     hits, wanted, data, held));
+    end
+  endtask
+
+  // register-file resets in each pclk cycle of CMD and WAY_DISABLE writes
+  function automatic void plan_abandoned(int period_ps, int count);
+    logic [31:0] values [3] = '{CMD_MBIST, CMD_SNAPSHOT, 32'h0};
+    add(STEP_CLOCK, 0, period_ps);
+    add_mask(32'h00F, "ways 0 to 3 out before abandoned writes");
+    for (int k = 0; k < count; k++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        add_fill(50, 0, 2);
+        add(STEP_ABANDON, 50, k, kind, -1, -1, values[kind]);
+      end
+      add(STEP_FLUSH);
+      add_ways(51, "mask after a register-file reset during its write");
+    end
+    add(STEP_ABANDON, 0, -1);
+    add(STEP_CLOCK, 0, 901);
+  endfunction
+
+  // fills dropped through a core reset
+  function automatic void plan_drops();
+    add(STEP_DROP, 36, 0, 0);
+    add(STEP_DROP, 37, 1, 0);
+    add(STEP_DROP, 38, 0, 1);
+    add(STEP_FLUSH);
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "fills dropped through a core reset");
+  endfunction
+
+  function automatic void plan_resets();
+    // core reset alone keeps the mask, and the first fill after it avoids the ways out
+    add_mask(32'h003, "ways 0 and 1 out before a core reset");
+    add_fill(20, 0, 4);
+    add(STEP_CORE_FIRST, 21);
+    add_register(32'h003, "WAY_DISABLE after a core reset");
+    add_expect(20, 0, 4, 0, "line after a core reset");
+    add_fill(21, 1, -2);
+    add_expect(21, 0, -1, -1, "set whose first line came just after a core reset", -2);
+    add(STEP_CORE_REFUSED);
+    add_register(32'h003, "WAY_DISABLE after a write refused during a core reset");
+
+    // register-file reset alone keeps lines and mask
+    add_fill(26, 0, -2);
+    add(STEP_APB_ALONE, 26);
+    add_expect(26, 20, 1, 1, "line filled in the first cycle after a register-file reset");
+    add_expect(26, 0, 21, -1, "set after a register-file reset", -2);
+
+    // both together clear the mask
+    add(STEP_BOTH, 27);
+    add_expect(27, 0, 1, 1, "line filled just after both resets");
+    add_ways(28, "every way back after both resets");
+
+    // each reset alone in each pclk cycle of a write
+    for (int k = 0; k < 12; k++) begin
+      add(STEP_CORE_WRITE, 0, k);
+      add_ways(30 + k % 4, "mask after a core reset during its write");
+    end
+    for (int k = 0; k < 12; k++) begin
+      add(STEP_FLUSH);
+      add_fill(44, 0, -2);
+      add(STEP_APB_WRITE, 44, k);
+      add(STEP_FLUSH);
+      add_ways(45 + k % 4, "mask after a register-file reset during its write");
+    end
+    add(STEP_CORE_WRITE, 0, -1);
+
+    // abandoned requests that a slow core clock takes late
+    plan_abandoned(901, 12);
+    plan_abandoned(23000, 29);
+    plan_abandoned(7000, 14);
+    add_mask(32'h0, "every way back after the resets");
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable resets");
+  endfunction
+
+  // one round of random traffic around a write of a random mask, fills held back while it runs
+  task automatic random_round();
+    logic [WAYS-1:0] value;
+    logic [3:0] strb = $urandom_range(3) == 0 ? 4'($urandom) : 4'hF;
+    bit slverr;
+    bit aborted;
+    case ($urandom_range(7))
+      0, 1, 2: value = WAYS'(1) << $urandom_range(WAYS - 1);
+      3: value = '1;
+      4: value = ~(WAYS'(1) << $urandom_range(WAYS - 1));
+      5: value = model.way_mask;
+      default: value = WAYS'($urandom);
+    endcase
+    traffic_on = 1;
+    cycles(1000);
+    fill_percent = 0;
+    while (fill_pending || fill_queue.size() > 0) begin
+      @(posedge clk);
+    end
+    cycles(6);
+    write_way_disable({20'($urandom), value}, strb, slverr, aborted);
+    if (slverr || aborted) begin
+      fail($sformatf("random WAY_DISABLE write: pslverr %b aborted %b", slverr, aborted));
+    end
+    cycles(2);
+    fill_percent = 15;
+    cycles($urandom_range(200));
+    traffic_on = 0;
+    drain();
+  endtask
+
+  function automatic void plan_random();
+    for (int round = 0; round < 10; round++) begin
+      add(STEP_RANDOM);
+      add(STEP_REGISTER, 0, 0, 0, -1, -1, 32'hFFFF_FFFF, "WAY_DISABLE in random traffic");
+      if (round % 3 == 2) begin
+        add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable random");
+      end
+    end
+    add_mask(32'h0, "every way back after random traffic");
+    add(STEP_TRAFFIC, 0, 0, 500);
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable random end");
+  endfunction
+
+  // MBIST finds the faulty macros, software takes their ways out of service as the integration
+  // notes give it, and MBIST still tests them
+  task automatic repair();
+    logic [31:0] status;
+    logic [31:0] cycles_count;
+    logic [31:0] held;
+    logic [47:0] flags;
+    logic [47:0] later;
+    logic [WAYS-1:0] failing = '0;
+    bit skip = $test$plusargs("skip_disable");
+    bit slverr;
+    bit aborted;
+
+    // the model keeps no fault, so a line written into a faulty macro shows as a wrong delivery
+    model.configure_fault('0, -1, 0);
+    set_enable(0);
+    for (int run = 0; run < 2; run++) begin
+      start_mbist();
+      finish_mbist(status, cycles_count, later);
+      if (run == 0) begin
+        flags = later;
+        if (status[2] !== 1'b1) begin
+          fail($sformatf("MBIST of a faulty macro passed: MBIST_STATUS %h", status));
+        end
+        for (int m = 0; m < MACROS; m++) begin
+          if (flags[m]) begin
+            failing[m / 4] = 1;
+          end
+        end
+        if (!failing[status[8:3] / 4]) begin
+          fail($sformatf("first failing macro %0d is not among the fail flags %h", status[8:3], flags));
+        end
+        $display("MBIST fail flags %h, first failing macro %0d, ways to take out of service %h", flags, status[8:3], failing);
+        read_register(REG_WAY_DISABLE, held);
+        if (skip) begin
+          $display("WAY_DISABLE write left out");
+        end else begin
+          write_way_disable(held | {20'b0, failing}, 4'hF, slverr, aborted);
+          if (slverr || aborted) begin
+            fail($sformatf("WAY_DISABLE write of the failing ways: pslverr %b aborted %b", slverr, aborted));
+          end
+        end
+      end else if (later !== flags) begin
+        fail($sformatf("MBIST with the failing ways out of service reported fail flags %h, not %h", later, flags));
+      end
+    end
+    set_enable(1);
+  endtask
+
+  function automatic void plan_repair();
+    add(STEP_REPAIR);
+    add(STEP_REGISTER, 0, 0, 0, -1, -1, 32'hFFFF_FFFF, "WAY_DISABLE after the repair");
+
+    // every way in service of sixteen sets in use, and the ways taken in turn
+    for (int s = 0; s < 32; s++) begin
+      add_fill(s * 2, 0, WAYS + 2);
+    end
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int s = 0; s < 32; s++) begin
+        add_expect(s * 2, 0, WAYS + 2, -1, "workload after the repair");
+      end
+    end
+    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "after the repair");
+  endfunction
+
+  task automatic run_plan();
+    while (plan.size() > 0) begin
+      step_t item = plan.pop_front();
+      case (item.kind)
+        STEP_FILL: fill_lines(item.set_index, item.first, step_count(item.count));
+        STEP_EXPECT: expect_lines(item.set_index, item.first, step_count(item.count), item.wanted,
+                                  item.total == -2 ? ways_in_service() : item.total, item.text);
+        STEP_MASK: begin
+          bit slverr;
+          bit aborted;
+          drain();
+          write_way_disable(item.value, item.strb, slverr, aborted);
+          if (slverr || aborted) begin
+            fail($sformatf("%s: WAY_DISABLE write of %h with pstrb %b: pslverr %b aborted %b",
+                           item.text, item.value, item.strb, slverr, aborted));
+          end
+          drain();
+          resync_turn();
+          plan.push_front(step_of(STEP_REGISTER, 0, 0, 0, -1, -1, 32'hFFFF_FFFF, item.text));
+        end
+        STEP_REGISTER: check_register(REG_WAY_DISABLE, item.value == 32'hFFFF_FFFF ? {20'b0, model.way_mask} : item.value, item.text);
+        STEP_SNAPSHOT: begin
+          logic [31:0] counts [4];
+          for (int i = 0; i < 4; i++) begin
+            read_register(REG_LOOKUPS + 12'(4 * i), counts[i]);
+          end
+          if (counts[0] != model.lookups || counts[1] != model.hits || counts[2] != model.fills || counts[3] != model.invalidates) begin
+            fail($sformatf("snapshot of a WAY_DISABLE write: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", counts[0], counts[1],
+                           counts[2], counts[3], model.lookups, model.hits, model.fills, model.invalidates));
+          end
+        end
+        STEP_COUNTERS: check_counters(item.text);
+        STEP_FLUSH: flush_clean();
+        STEP_TURNS: begin
+          if (model.turns_taken < item.count) begin
+            fail($sformatf("only %0d fills took a way in turn", model.turns_taken));
+          end
+        end
+        STEP_RACE: begin
+          if (item.count >= 0) begin
+            race_way(item.wanted, item.first, item.count);
+          end else begin
+            $display("way disable races: %0d lookups and %0d fills accepted after a write completed", way_after_lookups, way_after_fills);
+            if (way_after_lookups == 0 || way_after_fills == 0) begin
+              fail("no lookup or fill was accepted just after a WAY_DISABLE write completed");
+            end
+          end
+        end
+        STEP_MBIST: mbist_ways(item.value);
+        STEP_CORE_FIRST: core_first(item.set_index);
+        STEP_CORE_REFUSED: core_refused();
+        STEP_APB_ALONE: apb_alone(item.set_index);
+        STEP_BOTH: both_resets(item.set_index);
+        STEP_CORE_WRITE: begin
+          if (item.first >= 0) begin
+            core_reset_write(item.first);
+          end else begin
+            $display("way disable resets: %0d writes ended with pslverr at a core reset, %0d abandoned at a register-file reset",
+                     way_error_cases, way_aborted_cases);
+            if (way_error_cases == 0 || way_aborted_cases == 0) begin
+              fail("no WAY_DISABLE write met a reset of its handshake");
+            end
+          end
+        end
+        STEP_APB_WRITE: apb_reset_write(item.first, item.set_index);
+        STEP_RANDOM: random_round();
+        STEP_TRAFFIC: random_phase_traffic(item.count);
+        STEP_REPAIR: repair();
+        STEP_DROP: drop_reset(item.set_index, item.first, item.count);
+        STEP_CLOCK: set_clock(item.first / 1000.0);
+        STEP_ABANDON: begin
+          logic [31:0] value = item.value;
+          if (item.count == 2) begin
+            value = model.way_mask == 12'h00F ? 32'h0F0 : 32'h00F;
+          end
+          if (item.first >= 0) begin
+            abandoned_write(item.count == 2 ? REG_WAY_DISABLE : REG_CMD, value, item.first, item.set_index);
+          end else begin
+            $display("abandoned writes with clk at %0.3f ns: %0d cases, MBIST ran in %0d, WAY_DISABLE took the written value in %0d",
+                     period_ns, abandoned_cases, abandoned_marches, abandoned_masks);
+            abandoned_cases = 0;
+            abandoned_marches = 0;
+            abandoned_masks = 0;
+          end
+        end
+        default: fail("bench: unknown step");
+      endcase
+    end
+  endtask
+
+  // a core reset of minimum length puts the turn pointer back to way 0, which the model follows
+  task automatic resync_turn();
+    if (model.turn_uncertain) begin
+      core_reset_pulse(core_reset_ns);
+      wait_core_ready();
+      wait_core_reset_cleared();
+      cycles(4);
+    end
+  endtask
+
+  task automatic way_disable_cases();
+    way_tag = TAG_BITS'({$urandom, $urandom});
+    way_mode = {7'($urandom_range(127)), 5'b00001};
+    garbage_on = 1;
+    ready_percent = 100;
+    stall_per_mille = 0;
+    traffic_on = 0;
+    plan.delete();
+    case (test_name)
+      "control": plan_control();
+      "stalls": plan_races(0, 8);
+      "invalidate": begin
+        plan_races(1, 4);
+        plan_drops();
+      end
+      "revalidation": plan_races(2, 4);
+      "mbist": plan_mbist();
+      "resets": plan_resets();
+      "random": begin
+        ready_percent = 85;
+        stall_per_mille = 20;
+        strobe_per_mille = 3;
+        setup_pools();
+        plan_random();
+      end
+      "fault": plan_repair();
+      default: ;
+    endcase
+    if (plan.size() > 0) begin
+      drain();
+      run_plan();
+    end
+  endtask
+
   initial begin
 
     void'($value$plusargs("test=%s", test_name));
@@ -2530,6 +3615,7 @@
     case (test_name)
       "workload": watchdog_ns = 30000.0;
       "idle": watchdog_ns = 20000.0;
+      "resets": watchdog_ns = 1000000.0;
       default: watchdog_ns = 400000.0;
     endcase
     case (test_name)
@@ -2545,6 +3631,7 @@
       "resets": test_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    way_disable_cases();
     drain();
     finish_run();
   end
