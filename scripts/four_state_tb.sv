`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_LOW = 0.451;
  localparam realtime CLK_HIGH = 0.450;
  localparam realtime PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 45;
  localparam int APB_RESET_CYCLES = 4;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam realtime WATCHDOG_NS = 5000.0;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_UNMAPPED = 12'h0FC;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic lkp_valid;
  logic lkp_ready;
  logic [47:0] lkp_addr;
  logic [11:0] lkp_mode;
  logic lkp_mode_change;
  logic lkp_thread;
  logic fill_valid;
  logic fill_ready;
  logic [47:0] fill_addr;
  logic [11:0] fill_mode;
  logic [383:0] fill_uops;
  logic [127:0] fill_imm;
  logic [23:0] fill_len;
  logic [3:0] fill_prefix;
  logic inv_valid;
  logic inv_ready;
  logic [47:0] inv_addr;
  logic dlv_valid;
  logic dlv_ready;
  logic [383:0] dlv_uops;
  logic [127:0] dlv_imm;
  logic [23:0] dlv_len;
  logic [3:0] dlv_prefix;
  logic [47:0] dlv_next_addr;
  logic dlv_hit;
  logic dlv_thread;
  logic [2:0] dlv_count;
  logic dlv_error;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  uopc dut (.*);

  // control outputs, in the order of the report
  localparam int CORE_OUTPUTS = 4;
  localparam int APB_OUTPUTS = 2;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"lkp_ready", "fill_ready", "inv_ready", "dlv_valid"};
  localparam string APB_NAMES [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr"};

  // values present at each rising edge, read just before it
  logic [CORE_OUTPUTS-1:0] core_seen;
  logic [APB_OUTPUTS-1:0] apb_seen;
  logic dlv_hit_seen;
  logic [2:0] dlv_count_seen;
  logic [47:0] dlv_next_addr_seen;
  logic [383:0] dlv_uops_seen;
  logic [31:0] apb_prdata_seen;

  int clk_edges = 0;
  int pclk_edges = 0;
  int core_release_edge = 0;
  int apb_release_edge = 0;
  bit checking = 1'b1;
  int core_checked = 0;
  int apb_checked = 0;
  int failures = 0;
  bit fill_offered = 1'b0;

  // The fill is dropped when it is on offer at a clk edge at which both synchronized resets are asserted.
  // Each synchronizer is two flops on clk, so the edges are found from the raw resets as it finds them.
  logic [1:0] core_sync = 2'bxx;
  logic [1:0] mask_sync = 2'bxx;
  bit fill_waiting = 1'b0;
  bit fill_dropped = 1'b0;

  int core_known_from [CORE_OUTPUTS];
  int core_unknown [CORE_OUTPUTS];
  int core_first_unknown [CORE_OUTPUTS];
  realtime core_first_unknown_ns [CORE_OUTPUTS];
  int apb_known_from [APB_OUTPUTS];
  int apb_unknown [APB_OUTPUTS];
  int apb_first_unknown [APB_OUTPUTS];
  realtime apb_first_unknown_ns [APB_OUTPUTS];

  initial begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      core_known_from[i] = -1;
      core_unknown[i] = 0;
    end
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      apb_known_from[i] = -1;
      apb_unknown[i] = 0;
    end
  end

  // The ports are usable from the second edge after the first one that samples the reset high.
  function automatic bit core_usable(int edge_number);
    return core_release_edge > 0 && edge_number >= core_release_edge + 2;
  endfunction

  function automatic bit apb_usable(int edge_number);
    return apb_release_edge > 0 && edge_number >= apb_release_edge + 2;
  endfunction

  task automatic sample_core();
    if (fill_waiting && fill_valid === 1'b1 && core_sync[1] === 1'b0 && mask_sync[1] === 1'b0) begin
      fill_dropped = 1'b1;
    end
    core_sync = {core_sync[0], rst_n};
    mask_sync = {mask_sync[0], presetn};
    core_seen = {dlv_valid, inv_ready, fill_ready, lkp_ready};
    dlv_hit_seen = dlv_hit;
    dlv_count_seen = dlv_count;
    dlv_next_addr_seen = dlv_next_addr;
    dlv_uops_seen = dlv_uops;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if ($isunknown(core_seen[i])) begin
        core_known_from[i] = -1;
      end else if (core_known_from[i] < 0) begin
        core_known_from[i] = clk_edges;
      end
    end
    if (!checking || !core_usable(clk_edges)) begin
      return;
    end
    core_checked++;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if ($isunknown(core_seen[i])) begin
        if (core_unknown[i] == 0) begin
          core_first_unknown[i] = clk_edges;
          core_first_unknown_ns[i] = $realtime;
        end
        core_unknown[i]++;
      end
    end
  endtask

  task automatic sample_apb();
    apb_seen = {apb_pslverr, apb_pready};
    apb_prdata_seen = apb_prdata;
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      if ($isunknown(apb_seen[i])) begin
        apb_known_from[i] = -1;
      end else if (apb_known_from[i] < 0) begin
        apb_known_from[i] = pclk_edges;
      end
    end
    if (!checking || !apb_usable(pclk_edges)) begin
      return;
    end
    apb_checked++;
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      if ($isunknown(apb_seen[i])) begin
        if (apb_unknown[i] == 0) begin
          apb_first_unknown[i] = pclk_edges;
          apb_first_unknown_ns[i] = $realtime;
        end
        apb_unknown[i]++;
      end
    end
  endtask

  // clocks
  // Each edge is counted and sampled before the clock rises, so the stimulus, which changes only at
  // falling edges, reads what the edge took without racing the cells.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW);
      clk_edges++;
      sample_core();
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #(PCLK_HALF);
      pclk_edges++;
      sample_apb();
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
    end
  end

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // edges are also counted from R, the first edge that samples the domain's reset high
  function automatic string edge_name(string clock, int edge_number, int release_edge);
    int offset = edge_number - release_edge;
    string sign = offset < 0 ? "-" : "+";
    return $sformatf("%s edge %0d (R%s%0d)", clock, edge_number, sign, offset < 0 ? -offset : offset);
  endfunction

  function automatic string core_edge(int edge_number);
    return edge_name("clk", edge_number, core_release_edge);
  endfunction

  function automatic string apb_edge(int edge_number);
    return edge_name("pclk", edge_number, apb_release_edge);
  endfunction

  // core traffic
  localparam logic [47:0] LINE_ADDR = 48'h0000_7654_3220;
  localparam logic [11:0] LINE_MODE = 12'h001;
  localparam logic [23:0] LINE_LEN = 24'h000034;
  localparam logic [47:0] LINE_NEXT = LINE_ADDR + 48'd7;

  function automatic logic [383:0] line_uops();
    logic [383:0] uops;
    for (int slot = 0; slot < 6; slot++) begin
      uops[64*slot +: 64] = {32'h0c0d_e000 + 32'(slot), 32'h5a5a_0000 + 32'(slot)};
    end
    return uops;
  endfunction

  task automatic wait_accepted(int index, string what, output bit accepted);
    accepted = 1'b0;
    for (int cycle = 0; cycle < HANDSHAKE_LIMIT && !accepted; cycle++) begin
      @(posedge clk);
      accepted = core_seen[index] === 1'b1;
    end
    if (!accepted) begin
      fail($sformatf("traffic: %s not accepted within %0d cycles", what, HANDSHAKE_LIMIT));
    end
  endtask

  task automatic lookup(bit hit_wanted, string what, output bit delivered);
    bit accepted;
    delivered = 1'b0;
    lkp_valid = 1'b1;
    lkp_addr = LINE_ADDR;
    lkp_mode = LINE_MODE;
    wait_accepted(0, what, accepted);
    @(negedge clk);
    lkp_valid = 1'b0;
    if (!accepted) begin
      return;
    end
    for (int cycle = 0; cycle < HANDSHAKE_LIMIT; cycle++) begin
      @(posedge clk);
      if (core_seen[3] === 1'b1) begin
        if (dlv_hit_seen !== hit_wanted) begin
          fail($sformatf("traffic: %s delivered hit %b, expected %b", what, dlv_hit_seen, hit_wanted));
        end else if (hit_wanted && (dlv_count_seen !== 3'd2 || dlv_next_addr_seen !== LINE_NEXT
                                    || dlv_uops_seen !== line_uops())) begin
          fail($sformatf("traffic: %s delivered count %0d, next address %h, unlike the line filled", what,
                         dlv_count_seen, dlv_next_addr_seen));
        end
        $display("%s: delivered at %s, hit %b, count %0d, next address %h", what, core_edge(clk_edges),
                 dlv_hit_seen, dlv_count_seen, dlv_next_addr_seen);
        delivered = 1'b1;
        @(negedge clk);
        return;
      end
    end
    fail($sformatf("traffic: %s not delivered within %0d cycles", what, HANDSHAKE_LIMIT));
  endtask

  task automatic offer_fill();
    fill_waiting = 1'b1;
    fill_valid = 1'b1;
    fill_addr = LINE_ADDR;
    fill_mode = LINE_MODE;
    fill_uops = line_uops();
    fill_imm = {4{32'h1e1e_0000}};
    fill_len = LINE_LEN;
    fill_prefix = 4'h5;
  endtask

  // a fill held until it is accepted
  task automatic fill(string what, output bit accepted);
    wait_accepted(1, what, accepted);
    @(negedge clk);
    fill_valid = 1'b0;
    fill_waiting = 1'b0;
    if (accepted) begin
      $display("%s accepted at %s%s", what, core_edge(clk_edges),
               fill_dropped ? ", on offer where both resets were asserted, so not written" : "");
    end
  endtask

  task automatic core_traffic();
    bit done;

    // fill offered from the first cycle after the release, or held on offer through the resets
    offer_fill();
    fill("fill", done);
    if (!done) begin
      return;
    end
    repeat (8) @(negedge clk);

    // a dropped fill leaves the line missing, and the same fill offered again is written
    if (fill_dropped) begin
      lookup(1'b0, "lookup after the dropped fill", done);
      if (!done) begin
        return;
      end
      fill_dropped = 1'b0;
      offer_fill();
      fill("fill offered again", done);
      if (!done) begin
        return;
      end
      repeat (8) @(negedge clk);
    end

    lookup(1'b1, "lookup after the fill", done);
    if (!done) begin
      return;
    end

    inv_valid = 1'b1;
    inv_addr = LINE_ADDR;
    wait_accepted(2, "invalidate", done);
    @(negedge clk);
    inv_valid = 1'b0;
    if (!done) begin
      return;
    end
    $display("invalidate accepted at %s", core_edge(clk_edges));
    repeat (4) @(negedge clk);

    lookup(1'b0, "lookup after the invalidate", done);
  endtask

  // register traffic
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, bit slverr_wanted,
                            output logic [31:0] rdata);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    apb_penable = 1'b1;
    rdata = 'x;
    for (int cycle = 0; cycle < HANDSHAKE_LIMIT; cycle++) begin
      @(posedge pclk);
      if (apb_seen[0] === 1'b1) begin
        rdata = apb_prdata_seen;
        if (apb_seen[1] !== slverr_wanted) begin
          fail($sformatf("traffic: APB %s of 0x%03h ended with pslverr %b, expected %b", write ? "write" : "read",
                         addr, apb_seen[1], slverr_wanted));
        end
        break;
      end
    end
    if ($isunknown(rdata) && !write) begin
      fail($sformatf("traffic: APB read of 0x%03h not completed or unknown", addr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_traffic();
    logic [31:0] data;
    apb_access(1'b1, REG_CTRL, 32'h1, 1'b0, data);
    apb_access(1'b0, REG_CTRL, 32'h0, 1'b0, data);
    if (data !== 32'h1) begin
      fail($sformatf("traffic: CTRL read back as %h, expected 00000001", data));
    end
    $display("CTRL written and read back as %h at %s", data, apb_edge(pclk_edges));
    apb_access(1'b0, REG_UNMAPPED, 32'h0, 1'b1, data);
    $display("read of 0x%03h ended with pslverr at %s", REG_UNMAPPED, apb_edge(pclk_edges));
  endtask

  // resets, then both kinds of traffic
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lkp_valid = 1'b0;
    lkp_addr = '0;
    lkp_mode = '0;
    lkp_mode_change = 1'b0;
    lkp_thread = 1'b0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_mode = '0;
    fill_uops = '0;
    fill_imm = '0;
    fill_len = '0;
    fill_prefix = '0;
    inv_valid = 1'b0;
    inv_addr = '0;
    dlv_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    // The decoders can hold a fill on offer through both resets from power-up, so +fill_offered
    // offers one from time 0. Every control output must still be known after reset, and the fill
    // is accepted but not written.
    fill_offered = $test$plusargs("fill_offered");
    if (fill_offered) begin
      offer_fill();
    end

    // Each reset is held for the specification's minimum and released at a falling edge.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = clk_edges + 1;
        core_traffic();
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_release_edge = pclk_edges + 1;
        apb_traffic();
      end
    join

    repeat (20) @(posedge clk);
    repeat (4) @(posedge pclk);
    checking = 1'b0;
    report();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_unknown[i] > 0) begin
        fail($sformatf("%s unknown at %0d edges from %s, %0.3f ns", CORE_NAMES[i], core_unknown[i],
                       core_edge(core_first_unknown[i]), core_first_unknown_ns[i]));
      end else begin
        $display("%s known from %s", CORE_NAMES[i], core_edge(core_known_from[i]));
      end
    end
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      if (apb_unknown[i] > 0) begin
        fail($sformatf("%s unknown at %0d edges from %s, %0.3f ns", APB_NAMES[i], apb_unknown[i],
                       apb_edge(apb_first_unknown[i]), apb_first_unknown_ns[i]));
      end else begin
        $display("%s known from %s", APB_NAMES[i], apb_edge(apb_known_from[i]));
      end
    end
    if (core_checked == 0 || apb_checked == 0) begin
      fail("no edge was checked after the resets");
    end
    if (failures > 0) begin
      $display("FAIL four-state: %0d failures", failures);
      $error("four-state check failed");
    end else begin
      $display("PASS four-state: every control output known at %0d clk and %0d pclk edges after reset%s",
               core_checked, apb_checked, fill_offered ? ", fill on offer through the resets" : "");
    end
  endtask

endmodule
