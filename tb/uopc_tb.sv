module uopc_tb;

  import uopc_pkg::*;
  import uopc_model_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WAY_DISABLE = 12'h00C;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h010;
  localparam logic [11:0] REG_MBIST_FAIL_LO = 12'h014;
  localparam logic [11:0] REG_MBIST_FAIL_HI = 12'h018;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h01C;
  localparam logic [11:0] REG_LOOKUPS = 12'h020;
  localparam logic [11:0] REG_HITS = 12'h024;
  localparam logic [11:0] REG_FILLS = 12'h028;
  localparam logic [11:0] REG_INVALIDATES = 12'h02C;
  localparam logic [11:0] REG_REVALIDATIONS = 12'h030;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h034;
  localparam logic [31:0] CMD_FLUSH = 32'h1;
  localparam logic [31:0] CMD_MBIST = 32'h2;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h4;

  // March C- with two backgrounds, ten operations per word, and four idle cycles on each side
  localparam int MBIST_MIN_CYCLES = 2 * 10 * SETS + 8;
  localparam int MBIST_IDLE_CYCLES = 1 + 2 + 4 + 2 * 10 * SETS + 4 + 4;
  localparam int MBIST_LIMIT_CYCLES = 20000;
  localparam int REVALIDATION_LIMIT = 70;
  localparam int HIT_LATENCY_LIMIT = 4;

  // clocks and resets
  real period_ns = 0.901;
  real clk_low_ns = 0.451;
  real clk_high_ns = 0.450;
  real pclk_phase_ns = 3.217;
  real core_reset_ns = 40.545;
  real clk_phase_ns = 0.451;
  real apb_reset_ns = 40.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // lookup, fill and invalidate
  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [ADDR_BITS-1:0] lkp_addr = '0;
  logic [MODE_BITS-1:0] lkp_mode = '0;
  logic lkp_mode_change = 1'b0;
  logic lkp_thread = 1'b0;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [ADDR_BITS-1:0] fill_addr = '0;
  logic [MODE_BITS-1:0] fill_mode = '0;
  logic [UOPS_BITS-1:0] fill_uops = '0;
  logic [IMM_BITS-1:0] fill_imm = '0;
  logic [LENS_BITS-1:0] fill_len = '0;
  logic [PREFIX_BITS-1:0] fill_prefix = '0;
  logic inv_valid = 1'b0;
  wire inv_ready;
  logic [ADDR_BITS-1:0] inv_addr = '0;

  // delivery
  wire dlv_valid;
  logic dlv_ready = 1'b0;
  wire [UOPS_BITS-1:0] dlv_uops;
  wire [IMM_BITS-1:0] dlv_imm;
  wire [LENS_BITS-1:0] dlv_len;
  wire [PREFIX_BITS-1:0] dlv_prefix;
  wire [ADDR_BITS-1:0] dlv_next_addr;
  wire dlv_hit;
  wire dlv_thread;
  wire [2:0] dlv_count;
  wire dlv_error;

  // register file and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  uopc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_addr(lkp_addr),
    .lkp_mode(lkp_mode),
    .lkp_mode_change(lkp_mode_change),
    .lkp_thread(lkp_thread),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_mode(fill_mode),
    .fill_uops(fill_uops),
    .fill_imm(fill_imm),
    .fill_len(fill_len),
    .fill_prefix(fill_prefix),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_addr(inv_addr),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready),
    .dlv_uops(dlv_uops),
    .dlv_imm(dlv_imm),
    .dlv_len(dlv_len),
    .dlv_prefix(dlv_prefix),
    .dlv_next_addr(dlv_next_addr),
    .dlv_hit(dlv_hit),
    .dlv_thread(dlv_thread),
    .dlv_count(dlv_count),
    .dlv_error(dlv_error),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "random";
  int seed = 1;
  int failures = 0;
  int failure_limit = 20;
  real watchdog_ns = 60000.0;
  uopc_model model = new();

  // queued requests
  typedef struct {
    lookup_request_t request;
    longint not_before;
    int id;
  } lookup_item_t;

  typedef struct {
    fill_request_t request;
    longint not_before;
    int id;
  } fill_item_t;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    longint not_before;
    int id;
  } invalidate_item_t;

  lookup_item_t lookup_queue[$];
  fill_item_t fill_queue[$];
  invalidate_item_t invalidate_queue[$];
  int next_id = 1;

  bit lookup_pending = 0;
  bit fill_pending = 0;
  bit invalidate_pending = 0;
  lookup_item_t lookup_current;
  fill_item_t fill_current;
  invalidate_item_t invalidate_current;

  longint lookup_accepted_at [int];
  longint fill_accepted_at [int];
  longint invalidate_accepted_at [int];
  longint lookup_delivered_at [int];
  bit lookup_hit [int];
  bit alone_at_acceptance [int];

  // traffic knobs
  bit traffic_on = 0;
  bit garbage_on = 0;
  int lookup_percent = 60;
  int fill_percent = 15;
  int invalidate_percent = 5;
  int strobe_per_mille = 3;
  int ready_percent = 100;
  int stall_per_mille = 0;
  longint stall_until = 0;

  // stimulus pools
  logic [TAG_BITS-1:0] pool_tag [4];
  int pool_set [6];
  logic [MODE_BITS-1:0] pool_mode [4];
  logic [MODE_BITS-1:0] thread_mode [2];
  fill_request_t recent_fills[$];

  // engine state
  longint edge_now = 0;
  longint clk_rises = 0;
  longint pclk_rises = 0;
  longint core_mark = 0;
  longint apb_mark = 0;
  bit core_reset_acted = 0;
  bit apb_reset_acted = 0;
  bit head_presented = 0;
  longint last_ready_low = 0;
  bit previous_stalled = 0;
  delivery_t previous_delivery;
  int max_hit_latency = 0;
  int hit_latency_count = 0;
  bit sweep_active = 0;
  longint sweep_start = 0;
  bit sweep_figure_skip = 0;
  bit sweep_queue_blocked = 0;
  int max_revalidation = -1;
  int revalidation_count = 0;
  bit mbist_watch = 0;
  longint mbist_watch_from = 0;
  longint mbist_release_edge = 0;
  int max_mbist_cycles = -1;
  bit measure_on = 0;
  longint measure_first = -1;
  longint measure_uops = 0;
  longint measure_lookups = 0;
  realtime measure_from_ns = 0;
  realtime measure_to_ns = 0;
  int errors_seen = 0;
  int dlv_errors_seen = 0;
  longint last_delivery_edge = 0;
  int outstanding_before = 0;
  longint fill_offer_edge = -1;
  longint invalidate_offer_edge = -1;
  bit fill_offer_clean = 0;
  bit invalidate_offer_clean = 0;
  bit command_hold = 0;
  bit command_release = 0;

  // way disable: the open write, the first edge after its completion, and both resets low
  bit way_window = 0;
  bit way_window_done = 0;
  longint way_complete_after = -1;
  realtime both_low_from = 0.0;

  // APB
  event apb_setup_event;
  realtime apb_setup_time = 0;

  // failure and finish
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (test %s, edge %0d, time %0t)", reason, test_name, edge_now, $realtime);
    $error("%s", reason);
  endfunction

  task automatic finish_run();
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (revalidation_count > 0) begin
      $display("FIGURE revalidation_cycles %0d", max_revalidation);
    end
    if (max_mbist_cycles >= 0) begin
      $display("FIGURE mbist_cycles %0d", max_mbist_cycles);
    end
    $display("hits timed %0d, sweeps timed %0d, deliveries with error %0d", hit_latency_count, revalidation_count, dlv_errors_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  // wide random values
  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // A line: count slots, ends[i] marks the last micro-op of an instruction. Every instruction starts
  // inside the 32-byte window and only the last may run past it.
  function automatic fill_request_t make_line(logic [ADDR_BITS-1:0] addr, logic [MODE_BITS-1:0] mode,
                                              int count, logic [SLOTS-1:0] ends);
    fill_request_t line;
    int instructions;
    int index;
    int start;
    logic [511:0] bits;
    line.addr = addr;
    line.mode = mode;
    bits = random_wide();
    line.uops = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (i < count || bits[511]) begin
        line.uops[UOP_BITS*i +: UOP_BITS] = bits[UOP_BITS*i +: UOP_BITS];
      end
    end
    line.imm = random_wide();
    line.prefix = 4'($urandom);
    for (int i = count; i < SLOTS; i++) begin
      ends[i] = 0;
    end
    ends[count-1] = 1;
    instructions = 0;
    for (int i = 0; i < SLOTS; i++) begin
      instructions += int'(ends[i]);
    end
    while (int'(addr[OFFSET_BITS-1:0]) + instructions - 1 > 31) begin
      addr[OFFSET_BITS-1:0] = addr[OFFSET_BITS-1:0] - 1;
    end
    line.addr = addr;
    line.len = '0;
    index = 0;
    start = int'(addr[OFFSET_BITS-1:0]);
    for (int i = 0; i < SLOTS; i++) begin
      if (ends[i]) begin
        int longest;
        int length;
        if (index == instructions - 1) begin
          longest = 15;
        end else begin
          longest = 31 - start - (instructions - 2 - index);
          if (longest > 15) begin
            longest = 15;
          end
        end
        length = $urandom_range(longest, 1);
        line.len[LEN_BITS*i +: LEN_BITS] = LEN_BITS'(length);
        start += length;
        index++;
      end
    end
    return line;
  endfunction

  function automatic fill_request_t line_with_lengths(logic [ADDR_BITS-1:0] addr, logic [MODE_BITS-1:0] mode,
                                                      int count, logic [LENS_BITS-1:0] len);
    fill_request_t line = make_line(addr, mode, count, '1);
    line.addr = addr;
    line.len = len;
    return line;
  endfunction

  function automatic logic [ADDR_BITS-1:0] window_addr(logic [TAG_BITS-1:0] tag, int set_index, int offset);
    return {tag, SET_BITS'(set_index), OFFSET_BITS'(offset)};
  endfunction

  function automatic lookup_request_t lookup_of(logic [ADDR_BITS-1:0] addr, logic [MODE_BITS-1:0] mode,
                                                bit thread = 0, bit mode_change = 0);
    lookup_request_t request;
    request.addr = addr;
    request.mode = mode;
    request.thread = thread;
    request.mode_change = mode_change;
    return request;
  endfunction

  function automatic logic [MODE_BITS-1:0] random_mode();
    return MODE_BITS'($urandom);
  endfunction

  // random traffic
  function automatic logic [ADDR_BITS-1:0] pool_addr();
    int offsets [5] = '{0, 6, 20, 27, 0};
    int offset = offsets[$urandom_range(4)];
    if (offset == 0 && $urandom_range(1)) begin
      offset = $urandom_range(31);
    end
    return window_addr(pool_tag[$urandom_range(3)], pool_set[$urandom_range(5)], offset);
  endfunction

  function automatic fill_request_t random_fill();
    fill_request_t line;
    logic [MODE_BITS-1:0] mode;
    if ($urandom_range(99) < 85) begin
      mode = thread_mode[$urandom_range(1)];
    end else begin
      mode = pool_mode[$urandom_range(3)];
    end
    line = make_line(pool_addr(), mode, $urandom_range(SLOTS, 1), SLOTS'($urandom));
    recent_fills.push_back(line);
    if (recent_fills.size() > 48) begin
      void'(recent_fills.pop_front());
    end
    return line;
  endfunction

  function automatic lookup_request_t random_lookup();
    lookup_request_t request;
    bit thread = 1'($urandom);
    request.thread = thread;
    request.mode_change = 0;
    if (recent_fills.size() > 0 && $urandom_range(99) < 70) begin
      fill_request_t line = recent_fills[$urandom_range(recent_fills.size() - 1)];
      request.addr = line.addr;
      request.mode = ($urandom_range(99) < 85) ? line.mode : thread_mode[thread];
    end else begin
      request.addr = pool_addr();
      request.mode = thread_mode[thread];
    end
    if ($urandom_range(999) < strobe_per_mille) begin
      request.mode_change = 1;
      request.mode = pool_mode[$urandom_range(3)];
      thread_mode[thread] = request.mode;
    end
    return request;
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_invalidate();
    int choice = $urandom_range(99);
    logic [ADDR_BITS-1:0] addr;
    if (recent_fills.size() > 0 && choice < 70) begin
      addr = recent_fills[$urandom_range(recent_fills.size() - 1)].addr;
      if (choice >= 45) begin
        addr = addr + 32;
      end
    end else begin
      addr = pool_addr();
    end
    addr[OFFSET_BITS-1:0] = OFFSET_BITS'($urandom);
    return addr;
  endfunction

  function automatic void setup_pools();
    logic [TAG_BITS-1:0] base = TAG_BITS'({$urandom, $urandom});
    pool_tag[0] = base;
    pool_tag[1] = base + 1;
    pool_tag[2] = base + 2;
    pool_tag[3] = ~base;
    pool_set = '{0, 1, 2, 33, 62, 63};
    for (int i = 0; i < 4; i++) begin
      pool_mode[i] = random_mode();
    end
    thread_mode[0] = pool_mode[0];
    thread_mode[1] = pool_mode[1];
  endfunction

  // delivery as seen at the ports
  function automatic delivery_t port_delivery();
    delivery_t value;
    value.uops = dlv_uops;
    value.imm = dlv_imm;
    value.len = dlv_len;
    value.prefix = dlv_prefix;
    value.next_addr = dlv_next_addr;
    value.hit = dlv_hit;
    value.thread = dlv_thread;
    value.count = dlv_count;
    value.error = dlv_error;
    return value;
  endfunction

  function automatic string delivery_difference(delivery_t actual, delivery_t wanted);
    string text = "";
    if (actual.hit !== wanted.hit) text = {text, $sformatf(" hit %b/%b", actual.hit, wanted.hit)};
    if (actual.error !== wanted.error) text = {text, $sformatf(" error %b/%b", actual.error, wanted.error)};
    if (actual.thread !== wanted.thread) text = {text, $sformatf(" thread %b/%b", actual.thread, wanted.thread)};
    if (actual.count !== wanted.count) text = {text, $sformatf(" count %0d/%0d", actual.count, wanted.count)};
    if (actual.next_addr !== wanted.next_addr) text = {text, $sformatf(" next_addr %h/%h", actual.next_addr, wanted.next_addr)};
    if (actual.len !== wanted.len) text = {text, $sformatf(" len %h/%h", actual.len, wanted.len)};
    if (actual.prefix !== wanted.prefix) text = {text, $sformatf(" prefix %h/%h", actual.prefix, wanted.prefix)};
    for (int i = 0; i < SLOTS; i++) begin
      if (actual.uops[UOP_BITS*i +: UOP_BITS] !== wanted.uops[UOP_BITS*i +: UOP_BITS]) begin
        text = {text, $sformatf(" uop%0d %h/%h", i, actual.uops[UOP_BITS*i +: UOP_BITS], wanted.uops[UOP_BITS*i +: UOP_BITS])};
      end
    end
    if (actual.imm !== wanted.imm) text = {text, " imm differs"};
    return {text, " (seen/expected)"};
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.1) begin
        period_ns = 0.901;
      end
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk_phase_ns = clk_low_ns;
    core_reset_ns = 45.0 * period_ns;
    if (core_reset_ns < 40.0) begin
      core_reset_ns = 40.0;
    end
    apb_reset_ns = 5.0 * period_ns;
    if (apb_reset_ns < 40.0) begin
      apb_reset_ns = 40.0;
    end
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // reset views: edges seen since each reset input last changed
  always @(posedge clk) clk_rises <= clk_rises + 1;
  always @(posedge pclk) pclk_rises <= pclk_rises + 1;
  always @(rst_n) core_mark = clk_rises;
  always @(presetn) apb_mark = pclk_rises;

  function automatic int core_low_edges();
    return rst_n ? 0 : int'(clk_rises - core_mark);
  endfunction

  function automatic int core_high_edges();
    return rst_n ? int'(clk_rises - core_mark) : 0;
  endfunction

  function automatic int apb_high_edges();
    return presetn ? int'(pclk_rises - apb_mark) : 0;
  endfunction

  function automatic int apb_low_edges();
    return presetn ? 0 : int'(pclk_rises - apb_mark);
  endfunction

  function automatic bit core_in_reset();
    return (!rst_n && core_low_edges() >= 2) || (rst_n && core_high_edges() < 3);
  endfunction

  function automatic bit apb_in_reset();
    return (!presetn && apb_low_edges() >= 2) || (presetn && apb_high_edges() < 3);
  endfunction

  // edges A+2 to R+1, at which the synchronized core reset is asserted
  function automatic bit core_reset_edge();
    return (!rst_n && core_low_edges() >= 2) || (rst_n && core_high_edges() < 2);
  endfunction

  // The register-file reset as clk sees it, through its own two flops on clk. The edges are counted
  // where clk samples presetn, because presetn can change in any phase of a clk cycle.
  bit mask_level = 1'b0;
  int mask_edges = 0;

  always @(posedge clk) begin
    if (presetn !== mask_level) begin
      mask_level <= presetn;
      mask_edges <= 1;
    end else begin
      mask_edges <= mask_edges + 1;
    end
  end

  // edges B+2 to S+1 of presetn, at which u_mask_reset is asserted
  function automatic bit mask_reset_edge();
    return mask_level ? mask_edges < 2 : mask_edges >= 2;
  endfunction

  // free to take a fill or invalidate at once: no operation in progress, no sweep, command or reset
  function automatic bit cache_free(longint at);
    return rst_n && core_high_edges() >= 3 && !sweep_active && !command_hold && !mbist_watch
           && at - model.exclusive_accepted >= 5;
  endfunction

  function automatic bit lookup_strobe_now(bit lookup_go);
    return lookup_go && lookup_current.request.mode_change;
  endfunction

  // Everything the bench does on clk happens at the falling edge: it samples the outputs, which
  // settled after the last rising edge, and drives the inputs for the next one, so every transfer
  // is known half a cycle before the edge that makes it.
  always @(negedge clk) begin : engine
    longint upcoming;
    bit lookup_go;
    bit fill_go;
    bit invalidate_go;
    bit delivery_go;
    bit reset_after;
    bit any_ready;
    delivery_t actual;
    delivery_t miss;
    expected_t head;
    int outstanding;
    int figure;
    int latency;

    edge_now++;
    upcoming = edge_now + 1;
    reset_after = !rst_n && core_low_edges() == 1;

    // reset gating and unknowns
    if (core_in_reset()) begin
      core_reset_acted = 1;
      if (lkp_ready !== 1'b0 || fill_ready !== 1'b0 || inv_ready !== 1'b0 || dlv_valid !== 1'b0) begin
        fail($sformatf("ready or dlv_valid not low while the core is in reset (lkp %b fill %b inv %b dlv %b)",
                       lkp_ready, fill_ready, inv_ready, dlv_valid));
      end
    end
    if (core_reset_acted) begin
      if ($isunknown({lkp_ready, fill_ready, inv_ready, dlv_valid})) begin
        fail("a ready or dlv_valid is unknown after reset");
      end
      if (dlv_valid === 1'b1 && $isunknown({dlv_hit, dlv_thread, dlv_count, dlv_error, dlv_len, dlv_next_addr})) begin
        fail("a delivery control field is unknown");
      end
    end

    // delivery held while refused
    actual = port_delivery();
    if (previous_stalled && !core_in_reset()) begin
      if (dlv_valid !== 1'b1 || actual !== previous_delivery) begin
        fail("delivery payload or dlv_valid changed while dlv_ready was low");
      end
    end

    // revalidation: no request port is ready until the sweep ends
    any_ready = core_reset_acted && (lkp_ready === 1'b1 || fill_ready === 1'b1 || inv_ready === 1'b1);
    if (core_reset_acted && int'(lkp_ready === 1'b1) + int'(fill_ready === 1'b1) + int'(inv_ready === 1'b1) > 1) begin
      fail($sformatf("more than one request ready at once (lkp %b fill %b inv %b)", lkp_ready, fill_ready, inv_ready));
    end
    if (command_release && any_ready) begin
      command_release = 0;
      command_hold = 0;
    end
    if (sweep_active && outstanding_before >= QUEUE_DEPTH) begin
      sweep_queue_blocked = 1;
    end
    if (sweep_active && any_ready) begin
      figure = int'(upcoming - sweep_start - 1);
      sweep_active = 0;
      if (sweep_queue_blocked && figure > REVALIDATION_LIMIT) begin
        $display("sweep from edge %0d not timed: the full queue held lkp_ready low", sweep_start);
      end else if (!sweep_figure_skip) begin
        revalidation_count++;
        if (figure > max_revalidation) begin
          max_revalidation = figure;
        end
        if (figure > REVALIDATION_LIMIT) begin
          fail($sformatf("revalidation took %0d cycles, above %0d", figure, REVALIDATION_LIMIT));
        end
        if (figure < SETS) begin
          fail($sformatf("request ports ready again %0d cycles after a mode-change strobe, before a sweep of %0d sets could end", figure, SETS));
        end
      end
    end
    if (mbist_watch && any_ready) begin
      mbist_watch = 0;
      mbist_release_edge = upcoming;
    end

    // presentation and hit latency, judged only once the reset has acted
    if (core_reset_acted && dlv_valid === 1'b1 && !core_in_reset()) begin
      if (model.expected.size() == 0) begin
        fail("dlv_valid with no lookup outstanding");
      end else if (!head_presented) begin
        head = model.expected[0];
        head_presented = 1;
        if (alone_at_acceptance.exists(head.id) && edge_now - head.accepted != 3) begin
          fail($sformatf("lookup %0d, with no result ahead of it, reached the port %0d cycles after acceptance",
                         head.id, edge_now - head.accepted));
        end
        if (dlv_hit === 1'b1 && head.value.hit && last_ready_low <= head.accepted) begin
          latency = int'(edge_now - head.accepted);
          hit_latency_count++;
          if (latency > max_hit_latency) begin
            max_hit_latency = latency;
          end
          if (latency > HIT_LATENCY_LIMIT) begin
            fail($sformatf("hit of lookup %0d reached the port %0d cycles after acceptance with dlv_ready high", head.id, latency));
          end
        end
      end
    end

    // dlv_ready for the next edge
    if (upcoming <= stall_until) begin
      dlv_ready = 1'b0;
    end else if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille) begin
      stall_until = upcoming + $urandom_range(12, 1);
      dlv_ready = 1'b0;
    end else begin
      dlv_ready = $urandom_range(99) < ready_percent;
    end
    if (!dlv_ready) begin
      last_ready_low = upcoming;
    end
    delivery_go = core_reset_acted && dlv_valid === 1'b1 && dlv_ready;
    previous_stalled = core_reset_acted && dlv_valid === 1'b1 && !dlv_ready;
    previous_delivery = actual;

    // deliveries are compared in lookup order
    if (delivery_go && model.expected.size() > 0) begin
      head = model.expected.pop_front();
      head_presented = 0;
      last_delivery_edge = upcoming;
      if (actual.error === 1'b1) begin
        dlv_errors_seen++;
      end
      if (actual !== head.value) begin
        miss = '0;
        miss.thread = head.value.thread;
        miss.error = head.value.error;
        if (head.miss_allowed && actual === miss) begin
          model.resolve(head.set_index, head.way, 0);
        end else begin
          fail($sformatf("lookup %0d accepted at edge %0d delivered wrong:%s", head.id, head.accepted,
                         delivery_difference(actual, head.value)));
        end
      end else if (head.miss_allowed) begin
        model.resolve(head.set_index, head.way, 1);
      end
      lookup_hit[head.id] = actual.hit === 1'b1;
      if (actual.hit === 1'b1) begin
        model.hits++;
      end
      lookup_delivered_at[head.id] = upcoming;
      if (measure_on && actual.hit === 1'b1) begin
        if (measure_first < 0) begin
          measure_first = upcoming;
          measure_from_ns = $realtime + clk_low_ns;
        end
        if (upcoming < measure_first + 1000) begin
          measure_uops += longint'(actual.count);
          measure_lookups++;
          measure_to_ns = $realtime + clk_low_ns;
        end
      end
    end

    // request offers for the next edge
    if (!lookup_pending) begin
      if (lookup_queue.size() > 0 && lookup_queue[0].not_before <= upcoming) begin
        lookup_current = lookup_queue.pop_front();
        lookup_pending = 1;
      end else if (traffic_on && $urandom_range(99) < lookup_percent) begin
        lookup_current.request = random_lookup();
        lookup_current.id = next_id++;
        lookup_pending = 1;
      end
    end
    if (!fill_pending) begin
      if (fill_queue.size() > 0 && fill_queue[0].not_before <= upcoming) begin
        fill_current = fill_queue.pop_front();
        fill_pending = 1;
      end else if (traffic_on && $urandom_range(99) < fill_percent) begin
        fill_current.request = random_fill();
        fill_current.id = next_id++;
        fill_pending = 1;
      end
    end
    if (!invalidate_pending) begin
      if (invalidate_queue.size() > 0 && invalidate_queue[0].not_before <= upcoming) begin
        invalidate_current = invalidate_queue.pop_front();
        invalidate_pending = 1;
      end else if (traffic_on && $urandom_range(99) < invalidate_percent) begin
        invalidate_current.addr = random_invalidate();
        invalidate_current.id = next_id++;
        invalidate_pending = 1;
      end
    end

    lkp_valid = lookup_pending;
    if (lookup_pending) begin
      {lkp_addr, lkp_mode, lkp_mode_change, lkp_thread} = lookup_current.request;
    end else if (garbage_on) begin
      {lkp_addr, lkp_mode, lkp_mode_change, lkp_thread} = LKP_BITS'(random_wide());
    end
    fill_valid = fill_pending;
    if (fill_pending) begin
      {fill_addr, fill_mode, fill_uops, fill_imm, fill_len, fill_prefix} = fill_current.request;
    end else if (garbage_on) begin
      {fill_addr, fill_mode, fill_uops, fill_imm, fill_len, fill_prefix} = FILL_BITS'({random_wide(), random_wide()});
    end
    inv_valid = invalidate_pending;
    if (invalidate_pending) begin
      inv_addr = invalidate_current.addr;
    end else if (garbage_on) begin
      inv_addr = ADDR_BITS'(random_wide());
    end

    lookup_go = core_reset_acted && lookup_pending && lkp_ready === 1'b1;
    fill_go = core_reset_acted && fill_pending && fill_ready === 1'b1;
    invalidate_go = core_reset_acted && invalidate_pending && inv_ready === 1'b1;

    // an idle cache takes a fill or invalidate at the edge after it first sees it
    if (invalidate_offer_edge == upcoming - 1 && invalidate_offer_clean && !invalidate_go && cache_free(upcoming)) begin
      fail($sformatf("invalidate first seen at edge %0d by an idle cache not accepted at the next edge", upcoming - 1));
    end
    if (fill_offer_edge == upcoming - 1 && fill_offer_clean && !fill_go && !invalidate_pending && cache_free(upcoming)) begin
      fail($sformatf("fill first seen at edge %0d by an idle cache not accepted at the next edge", upcoming - 1));
    end
    if (invalidate_pending && invalidate_offer_edge < 0 && !core_in_reset()) begin
      invalidate_offer_edge = upcoming;
      invalidate_offer_clean = cache_free(upcoming) && !lookup_strobe_now(lookup_go);
    end
    if (fill_pending && fill_offer_edge < 0 && !core_in_reset()) begin
      fill_offer_edge = upcoming;
      fill_offer_clean = cache_free(upcoming) && !invalidate_pending && !lookup_strobe_now(lookup_go);
    end

    // no lookup passes a fill or invalidate the cache has seen
    if (lookup_go && ((fill_pending && !fill_go && fill_offer_edge >= 0 && fill_offer_edge < upcoming)
                      || (invalidate_pending && !invalidate_go && invalidate_offer_edge >= 0 && invalidate_offer_edge < upcoming))) begin
      fail("lookup accepted while an earlier fill or invalidate offer was waiting");
    end
    if (lookup_go && outstanding_before > QUEUE_DEPTH - 1) begin
      fail($sformatf("lookup accepted with %0d lookups undelivered at the edge before", outstanding_before));
    end

    if (lookup_go) begin
      lookup_accepted_at[lookup_current.id] = upcoming;
      lookup_pending = 0;
      if (lookup_current.request.mode_change) begin
        sweep_active = 1;
        sweep_queue_blocked = 0;
        sweep_start = upcoming;
      end
    end
    if (fill_go) begin
      fill_accepted_at[fill_current.id] = upcoming;
      fill_pending = 0;
      fill_offer_edge = -1;
    end
    if (invalidate_go) begin
      invalidate_accepted_at[invalidate_current.id] = upcoming;
      invalidate_pending = 0;
      invalidate_offer_edge = -1;
    end

    if (way_window_done) begin
      way_window_done = 0;
      way_window = 0;
      model.close_flush_window();
    end
    model.step(upcoming, lookup_go, lookup_current.request, lookup_current.id,
               fill_go, fill_current.request, fill_pending || fill_go,
               invalidate_go, invalidate_current.addr);
    while (model.problems.size() > 0) begin
      fail(model.problems.pop_front());
    end
    if (core_reset_edge()) begin
      model.reset_edge(fill_pending, mask_reset_edge());
    end

    outstanding = model.expected.size();
    foreach (model.operations[i]) begin
      if (model.operations[i].kind == LOOKUP) begin
        outstanding++;
      end
    end
    if (outstanding > QUEUE_DEPTH) begin
      fail($sformatf("%0d lookups accepted and not delivered, more than the %0d queue entries", outstanding, QUEUE_DEPTH));
    end
    outstanding_before = outstanding;
    if (lookup_go && outstanding == 1) begin
      alone_at_acceptance[lookup_current.id] = 1;
    end

    if (reset_after) begin
      model.core_reset();
      outstanding_before = 0;
      fill_offer_edge = -1;
      invalidate_offer_edge = -1;
      head_presented = 0;
      previous_stalled = 0;
      sweep_active = 0;
      mbist_watch = 0;
    end

    if (model.expected.size() > 0 && upcoming - last_delivery_edge > 3000 && upcoming - last_ready_low > 100) begin
      fail("deliveries stopped with lookups outstanding");
      last_delivery_edge = upcoming;
    end
    if (failures > failure_limit) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  end

  // register file side checks
  always @(negedge pclk) begin
    if (!presetn && apb_low_edges() >= 3) begin
      apb_reset_acted = 1;
    end
    if (apb_in_reset()) begin
      if (apb_pready !== 1'b0) begin
        fail("apb_pready not low while the register file is in reset");
      end
    end
    if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr unknown after reset");
    end
  end

  // The mask is cleared where clk samples both resets low, which 4 ns of overlap makes sure of. The
  // bench keeps every overlap at that length or more.
  always @(rst_n or presetn) begin
    if (!rst_n && !presetn) begin
      if (both_low_from < 0) begin
        both_low_from = $realtime;
      end
    end else if (both_low_from >= 0) begin
      if ($realtime - both_low_from >= 4.0) begin
        model.reset_both();
      end else if ($realtime > both_low_from) begin
        fail($sformatf("bench: resets overlapped for %0.2f ns, too short to know the way mask", $realtime - both_low_from));
      end
      both_low_from = -1.0;
    end
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  // sequencing helpers, run at rising edges so that they never race the engine
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int send_lookup(lookup_request_t request, longint not_before = 0);
    lookup_item_t item;
    item.request = request;
    item.not_before = not_before;
    item.id = next_id++;
    lookup_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int send_fill(fill_request_t request, longint not_before = 0);
    fill_item_t item;
    item.request = request;
    item.not_before = not_before;
    item.id = next_id++;
    fill_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int send_invalidate(logic [ADDR_BITS-1:0] addr, longint not_before = 0);
    invalidate_item_t item;
    item.addr = addr;
    item.not_before = not_before;
    item.id = next_id++;
    invalidate_queue.push_back(item);
    return item.id;
  endfunction

  task automatic wait_lookup_accepted(int id);
    int waited = 0;
    while (!lookup_accepted_at.exists(id)) begin
      @(posedge clk);
      if (++waited > 30000) begin
        fail($sformatf("lookup %0d never accepted", id));
        finish_run();
      end
    end
  endtask

  task automatic wait_fill_accepted(int id);
    int waited = 0;
    while (!fill_accepted_at.exists(id)) begin
      @(posedge clk);
      if (++waited > 30000) begin
        fail($sformatf("fill %0d never accepted", id));
        finish_run();
      end
    end
  endtask

  task automatic wait_invalidate_accepted(int id);
    int waited = 0;
    while (!invalidate_accepted_at.exists(id)) begin
      @(posedge clk);
      if (++waited > 30000) begin
        fail($sformatf("invalidate %0d never accepted", id));
        finish_run();
      end
    end
  endtask

  task automatic wait_delivered(int id);
    int waited = 0;
    while (!lookup_delivered_at.exists(id)) begin
      @(posedge clk);
      if (++waited > 30000) begin
        fail($sformatf("lookup %0d never delivered", id));
        finish_run();
      end
    end
  endtask

  // one lookup, delivered, and its outcome
  task automatic probe(lookup_request_t request, output bit hit);
    int id = send_lookup(request);
    wait_delivered(id);
    hit = lookup_hit[id];
  endtask

  task automatic expect_probe(lookup_request_t request, bit wanted, string what);
    bit hit;
    probe(request, hit);
    if (hit != wanted) begin
      fail($sformatf("%s: lookup of %h %s", what, request.addr, wanted ? "missed" : "hit"));
    end
  endtask

  function automatic bit requests_idle();
    return lookup_queue.size() == 0 && fill_queue.size() == 0 && invalidate_queue.size() == 0
           && !lookup_pending && !fill_pending && !invalidate_pending;
  endfunction

  task automatic drain(int limit = 30000);
    int waited = 0;
    while (!requests_idle() || !model.idle() || sweep_active) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("bench could not drain: queues %0d/%0d/%0d, pending %b%b%b, model operations %0d, deliveries owed %0d",
                       lookup_queue.size(), fill_queue.size(), invalidate_queue.size(),
                       lookup_pending, fill_pending, invalidate_pending, model.operations.size(), model.expected.size()));
        finish_run();
      end
    end
    cycles(4);
  endtask

  task automatic fill_and_settle(fill_request_t line);
    int id = send_fill(line);
    wait_fill_accepted(id);
    cycles(6);
  endtask

  // APB master on pclk, driven at the falling edge. One process makes every transfer and callers
  // wait for it, which keeps the bench small once the simulator inlines the tasks.
  bit apb_request_write = 0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strb = '0;
  int apb_requested = 0;
  int apb_served = 0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_slverr = 0;
  bit apb_result_aborted = 0;
  int apb_result_waits = 0;

  initial begin : apb_master
    forever begin
      wait (apb_requested != apb_served);
      apb_result_aborted = 0;
      apb_result_slverr = 0;
      apb_result_data = '0;
      apb_result_waits = 0;
      @(negedge pclk);
      if (!presetn) begin
        apb_result_aborted = 1;
      end else begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_addr;
        apb_pwdata = apb_request_data;
        apb_pstrb = apb_request_strb;
        apb_setup_time = $realtime;
        ->apb_setup_event;
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          #1.0;
          if (!presetn) begin
            apb_result_aborted = 1;
            break;
          end
          if (apb_pready === 1'b1) begin
            break;
          end
          apb_result_waits++;
          if (apb_result_waits > 4000) begin
            fail($sformatf("APB transfer at %h never completed", apb_request_addr));
            apb_result_aborted = 1;
            break;
          end
          @(negedge pclk);
        end
        if (!apb_result_aborted) begin
          apb_result_data = apb_prdata;
          apb_result_slverr = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!apb_request_write && $isunknown(apb_prdata))) begin
            fail($sformatf("APB transfer at %h completed with unknown pslverr or prdata", apb_request_addr));
          end
          @(posedge pclk);
          if (way_window && apb_request_write && apb_request_addr == REG_WAY_DISABLE && !apb_result_slverr) begin
            way_complete_after = edge_now + (clk ? 2 : 1);
            way_window_done = 1;
          end
          #1.0;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (garbage_on) begin
          apb_paddr = 12'($urandom);
          apb_pwdata = $urandom;
        end
      end
      apb_served = apb_requested;
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                              output logic [31:0] rdata, output bit slverr, output bit aborted,
                              output int waits);
    bit holds = write && ((addr == REG_CMD && (wdata & (CMD_FLUSH | CMD_MBIST)) != 0) || addr == REG_WAY_DISABLE);
    if (holds) begin
      command_release = 0;
      command_hold = 1;
    end
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = wdata;
    apb_request_strb = strb;
    apb_requested++;
    wait (apb_served == apb_requested);
    rdata = apb_result_data;
    slverr = apb_result_slverr;
    aborted = apb_result_aborted;
    waits = apb_result_waits;
    if (holds) begin
      @(posedge clk);
      command_release = 1;
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit slverr, output bit aborted,
                           input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    int waits;
    bit settled = presetn && apb_high_edges() > 4;
    apb_transfer(1, addr, data, strb, unused, slverr, aborted, waits);
    if (settled && addr == REG_CTRL && !aborted && waits != 0) begin
      fail($sformatf("APB write of CTRL took %0d wait states", waits));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit slverr, output bit aborted);
    int waits;
    bit settled = presetn && apb_high_edges() > 4;
    apb_transfer(0, addr, '0, 4'h0, data, slverr, aborted, waits);
    if (settled && !aborted && waits != 0) begin
      fail($sformatf("APB read of %h took %0d wait states", addr, waits));
    end
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_write(addr, data, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("APB write of %h to %h: pslverr %b aborted %b", data, addr, slverr, aborted));
    end
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_read(addr, data, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("APB read of %h: pslverr %b aborted %b", addr, slverr, aborted));
    end
  endtask

  task automatic command(logic [31:0] value);
    write_register(REG_CMD, value);
  endtask

  task automatic check_register(logic [11:0] addr, logic [31:0] wanted, string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== wanted) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, wanted));
    end
  endtask

  task automatic check_snapshot_zero(string what);
    for (logic [11:0] addr = REG_MBIST_STATUS; addr <= REG_PARITY_ERRORS; addr += 4) begin
      check_register(addr, 32'h0, what);
    end
  endtask

  task automatic check_counters(string where);
    drain();
    command(CMD_SNAPSHOT);
    check_register(REG_LOOKUPS, model.lookups, {where, " LOOKUPS"});
    check_register(REG_HITS, model.hits, {where, " HITS"});
    check_register(REG_FILLS, model.fills, {where, " FILLS"});
    check_register(REG_INVALIDATES, model.invalidates, {where, " INVALIDATES"});
    check_register(REG_REVALIDATIONS, model.revalidations, {where, " REVALIDATIONS"});
    check_register(REG_PARITY_ERRORS, model.parity_errors, {where, " PARITY_ERRORS"});
  endtask

  task automatic wait_enable_seen(bit value);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls > 40) begin
        fail($sformatf("STATUS.enable_seen never became %b", value));
        break;
      end
    end while (status[1] !== value);
  endtask

  // commands are refused until the register file has seen the core leave reset
  task automatic wait_core_reset_cleared();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls > 40) begin
        fail("STATUS.core_reset stayed 1 after the core left reset");
        break;
      end
    end while (status[0] !== 1'b0);
  endtask

  task automatic set_enable(bit value);
    drain();
    write_register(REG_CTRL, {31'b0, value});
    wait_enable_seen(value);
    @(posedge clk);
    model.enable = value;
  endtask

  task automatic flush_clean();
    drain();
    @(posedge clk);
    model.open_flush_window();
    command(CMD_FLUSH);
    @(posedge clk);
    drain();
    model.close_flush_window();
  endtask

  // MBIST: the start completes once MBIST has started, and the request ports stay held until done
  task automatic start_mbist();
    sweep_figure_skip = 1;
    command(CMD_MBIST);
    @(posedge clk);
    model.clear_lines();
    mbist_watch_from = edge_now;
    mbist_watch = 1;
  endtask

  task automatic finish_mbist(output logic [31:0] status, output logic [31:0] cycles_count,
                              output logic [47:0] flags);
    int waited = 0;
    logic [31:0] low;
    logic [31:0] high;
    while (mbist_watch) begin
      @(posedge clk);
      if (++waited > MBIST_LIMIT_CYCLES + 2000) begin
        fail("request ports still held long after the MBIST limit");
        finish_run();
      end
    end
    if (mbist_release_edge - mbist_watch_from < MBIST_MIN_CYCLES - 100) begin
      fail($sformatf("request ports returned %0d cycles after the MBIST start completed, too soon for a march of every word",
                     mbist_release_edge - mbist_watch_from));
    end
    command(CMD_SNAPSHOT);
    read_register(REG_MBIST_STATUS, status);
    read_register(REG_MBIST_CYCLES, cycles_count);
    read_register(REG_MBIST_FAIL_LO, low);
    read_register(REG_MBIST_FAIL_HI, high);
    flags = {high[15:0], low};
    if (status[0] !== 1'b0 || status[1] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %h after the ports returned: busy or not done", status));
    end
    if (cycles_count < MBIST_IDLE_CYCLES || cycles_count >= MBIST_LIMIT_CYCLES) begin
      fail($sformatf("MBIST_CYCLES %0d outside %0d to %0d", cycles_count, MBIST_IDLE_CYCLES, MBIST_LIMIT_CYCLES));
    end
    if (int'(cycles_count) > max_mbist_cycles) begin
      max_mbist_cycles = int'(cycles_count);
    end
    @(posedge clk);
    sweep_figure_skip = 0;
  endtask

  task automatic expect_mbist_pass(logic [31:0] status, logic [47:0] flags, string what);
    if (status[2] !== 1'b0 || flags !== '0) begin
      fail($sformatf("%s: MBIST failed, status %h flags %h", what, status, flags));
    end
  endtask

  // resets at the specification's minimum lengths, starting away from clock edges
  function automatic real away_from_edges(real delay, real period, real phase, real high);
    real at = $realtime + delay - phase;
    real position = at - period * $floor(at / period);
    if (position < 0.03 || position > period - 0.03 || (position > high - 0.03 && position < high + 0.03)) begin
      delay += 0.07;
    end
    return delay;
  endfunction

  task automatic core_reset_pulse(real length_ns);
    real delay = away_from_edges(0.0, period_ns, clk_phase_ns, clk_high_ns);
    #(delay);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The mark is also set here, because a caller can start an access at once, before the reset views
  // have seen the release.
  task automatic apb_reset_pulse(real length_ns);
    real delay = away_from_edges(0.0, 10.0, pclk_phase_ns, 5.0);
    #(delay);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    apb_mark = pclk_rises;
  endtask

  // a reset that falls at a chosen fraction of the clock period after a rising edge
  task automatic core_reset_at(real fraction, real length_ns);
    @(posedge clk);
    #(fraction * period_ns);
    core_reset_pulse(length_ns);
  endtask

  task automatic apb_reset_at(real fraction, real length_ns);
    @(posedge pclk);
    #(fraction * 10.0);
    apb_reset_pulse(length_ns);
  endtask

  task automatic random_phase();
    #($urandom_range(900, 10) / 1000.0);
  endtask

  // fill_ready and inv_ready rise only for an offer, so lkp_ready shows that the ports are free
  function automatic bit ports_free();
    return lkp_ready === 1'b1 || fill_ready === 1'b1 || inv_ready === 1'b1;
  endfunction

  task automatic wait_core_ready(int limit = 200);
    int waited = 0;
    while (core_in_reset() || !ports_free()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("request ports did not return after reset");
        finish_run();
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns > apb_reset_ns ? core_reset_ns : apb_reset_ns);
    random_phase();
    presetn = 1'b1;
    random_phase();
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    wait_core_ready();
    cycles(4);
  endtask

  // workload: back-to-back hits on six-micro-op lines
  task automatic test_workload();
    fill_request_t lines[$];
    logic [MODE_BITS-1:0] mode = random_mode();
    logic [TAG_BITS-1:0] base = TAG_BITS'({$urandom, $urandom});
    ready_percent = 100;
    garbage_on = 0;
    start_up();
    for (int i = 0; i < 32; i++) begin
      fill_request_t line = make_line(window_addr(base + TAG_BITS'(i % 3), i * 2, 0), mode, SLOTS, SLOTS'($urandom));
      lines.push_back(line);
      void'(send_fill(line));
    end
    drain();
    measure_first = -1;
    measure_uops = 0;
    measure_lookups = 0;
    measure_on = 1;
    for (int i = 0; i < 1100; i++) begin
      void'(send_lookup(lookup_of(lines[i % lines.size()].addr, mode, 1'(i % 2))));
    end
    drain();
    measure_on = 0;
    if (measure_lookups != 1000) begin
      fail($sformatf("%0d hits delivered in the 1,000 cycles of the workload, not one a cycle", measure_lookups));
    end
    $display("FIGURE uops_per_100_cycles %0d", measure_uops / 10);
    $display("FIGURE workload_from_ns %0d", longint'(measure_from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(measure_to_ns));
  endtask

  // idle: clocks running, a few hits first, then no requests
  task automatic test_idle();
    logic [MODE_BITS-1:0] mode = random_mode();
    fill_request_t line;
    ready_percent = 100;
    garbage_on = 0;
    start_up();
    line = make_line(window_addr(TAG_BITS'($urandom), 5, 0), mode, SLOTS, SLOTS'($urandom));
    fill_and_settle(line);
    for (int i = 0; i < 4; i++) begin
      expect_probe(lookup_of(line.addr, mode), 1, "idle warm-up");
    end
    drain();
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    cycles(4000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
  endtask

  // random mix
  task automatic random_phase_traffic(int count);
    traffic_on = 1;
    cycles(count);
    traffic_on = 0;
  endtask

  task automatic test_random();
    logic [31:0] status;
    logic [31:0] cycles_count;
    logic [47:0] flags;
    garbage_on = 1;
    ready_percent = 85;
    stall_per_mille = 25;
    start_up();
    setup_pools();
    for (int phase = 0; phase < 9; phase++) begin
      random_phase_traffic(3500);
      case (phase)
        0: check_counters("random");
        1: begin
          set_enable(0);
          random_phase_traffic(300);
          set_enable(1);
        end
        2: flush_clean();
        3: begin
          traffic_on = 1;
          start_mbist();
          finish_mbist(status, cycles_count, flags);
          expect_mbist_pass(status, flags, "MBIST amid random traffic");
          traffic_on = 0;
        end
        4: begin
          traffic_on = 1;
          cycles($urandom_range(40));
          core_reset_pulse(core_reset_ns);
          cycles(300);
          traffic_on = 0;
          check_counters("after a core reset in random traffic");
        end
        5: begin
          traffic_on = 1;
          apb_reset_pulse(apb_reset_ns);
          cycles(200);
          traffic_on = 0;
          check_register(REG_CTRL, 32'h1, "CTRL after a register-file reset");
        end
        6: begin
          ready_percent = 40;
          stall_per_mille = 60;
        end
        7: begin
          ready_percent = 85;
          stall_per_mille = 25;
          strobe_per_mille = 10;
        end
        default: ;
      endcase
    end
    check_counters("random end");
  endtask

  // R2: instructions of several micro-ops in every slot position, every layout of one to six slots
  task automatic line_layouts(logic [MODE_BITS-1:0] mode);
    fill_request_t lines[$];
    logic [TAG_BITS-1:0] base = TAG_BITS'({$urandom, $urandom});
    int index = 0;
    for (int count = 1; count <= SLOTS; count++) begin
      for (int pattern = 0; pattern < (1 << (count - 1)); pattern++) begin
        logic [SLOTS-1:0] ends = SLOTS'(pattern);
        int offset = (index % 3 == 0) ? 0 : $urandom_range(26);
        lines.push_back(make_line(window_addr(base + TAG_BITS'(index / 32), index % 32 + 16, offset), mode, count, ends));
        index++;
      end
    end
    foreach (lines[i]) begin
      void'(send_fill(lines[i]));
    end
    drain();
    foreach (lines[i]) begin
      void'(send_lookup(lookup_of(lines[i].addr, mode)));
    end
    drain();
    foreach (lines[i]) begin
      expect_probe(lookup_of(lines[i].addr, mode), 1, "multi-micro-op layout");
    end
  endtask

  // R1: a line running into the next window goes with an invalidate of that window
  task automatic crossing_case(logic [ADDR_BITS-1:0] start, logic [LENS_BITS-1:0] len,
                               logic [ADDR_BITS-1:0] store, logic [MODE_BITS-1:0] mode, string what);
    fill_request_t crossing = line_with_lengths(start, mode, 3, len);
    fill_request_t short_line = line_with_lengths({start[ADDR_BITS-1:OFFSET_BITS], 5'd4}, mode, 1, 24'h2);
    fill_request_t other_tag = line_with_lengths({start[ADDR_BITS-1:OFFSET_BITS+SET_BITS] + 37'd5, start[OFFSET_BITS+SET_BITS-1:0]}, mode, 3, len);
    int invalidate_id;
    int after_id;
    fill_and_settle(crossing);
    fill_and_settle(short_line);
    fill_and_settle(other_tag);
    expect_probe(lookup_of(crossing.addr, mode), 1, {what, " before the store"});
    invalidate_id = send_invalidate(store);
    wait_invalidate_accepted(invalidate_id);
    after_id = send_lookup(lookup_of(crossing.addr, mode));
    wait_delivered(after_id);
    if (lookup_hit[after_id]) begin
      fail({what, ": the first lookup after the invalidate hit the crossing line"});
    end
    expect_probe(lookup_of(crossing.addr, mode), 0, {what, " after the store"});
    expect_probe(lookup_of(short_line.addr, mode), 1, {what, " line of the same window that ends inside it"});
    expect_probe(lookup_of(other_tag.addr, mode), 1, {what, " crossing line of another tag"});
  endtask

  // A full set keeps its lines while the sets around it see fills, hits, invalidates and a sweep, and
  // takes its own hits and clears. It must be empty on entry, so that its ways and NRU bits follow
  // from the fills below.
  task automatic kept_set(int kept, logic [MODE_BITS-1:0] mode_a, logic [MODE_BITS-1:0] mode_b);
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    int others [4] = '{kept - 1, kept + 1, kept ^ 32, kept ^ 4};
    fill_request_t own [WAYS];
    fill_request_t other [4][WAYS];
    fill_request_t newcomer;
    int strobe_id;
    drain();
    if (model.valid[kept] != '0) begin
      fail($sformatf("set %0d holds lines before the kept-set case", kept));
    end

    // own set in way order, then hits on ways 0 to 5
    for (int w = 0; w < WAYS; w++) begin
      own[w] = make_line(window_addr(tag + TAG_BITS'(w), kept, 0), mode_a, 3, 3'b101);
      void'(send_fill(own[w]));
    end
    drain();
    for (int w = 0; w < 6; w++) begin
      expect_probe(lookup_of(own[w].addr, mode_a), 1, "kept set before other traffic");
    end

    // other sets: fills in both modes, hits on ways 6 to 10
    foreach (others[n]) begin
      for (int w = 0; w < WAYS; w++) begin
        other[n][w] = make_line(window_addr(tag + TAG_BITS'(64 + w), others[n], 0), w % 2 ? mode_a : mode_b, 2, 2'b01);
        void'(send_fill(other[n][w]));
      end
    end
    drain();
    foreach (others[n]) begin
      for (int w = 6; w <= 10; w++) begin
        void'(send_lookup(lookup_of(other[n][w].addr, other[n][w].mode, w % 2 == 0)));
      end
    end
    drain();

    // the lowest way left clear by the own hits is 6
    newcomer = make_line(window_addr(tag + TAG_BITS'(32), kept, 9), mode_b, 2, 2'b11);
    fill_and_settle(newcomer);
    expect_probe(lookup_of(newcomer.addr, mode_b, 1), 1, "new line in the kept set");
    for (int w = 0; w < WAYS; w++) begin
      expect_probe(lookup_of(own[w].addr, mode_a), w != 6, "kept set after a replacement by its own NRU bits");
    end

    // other sets: invalidates of ways 0 to 3, then a sweep to mode_a
    foreach (others[n]) begin
      for (int w = 0; w < 4; w++) begin
        void'(send_invalidate(other[n][w].addr));
      end
    end
    drain();
    strobe_id = send_lookup(lookup_of(own[7].addr, mode_a, 0, 1));
    wait_delivered(strobe_id);
    drain();
    foreach (others[n]) begin
      for (int w = 0; w < WAYS; w++) begin
        expect_probe(lookup_of(other[n][w].addr, other[n][w].mode, w % 2 == 0), w >= 4 && w % 2 == 1,
                     "other set after invalidates and a sweep");
      end
    end

    // own lines kept, own line of the old mode cleared by the sweep
    for (int w = 0; w < WAYS; w++) begin
      expect_probe(lookup_of(own[w].addr, mode_a), w != 6, "kept set after the other sets' clears");
    end
    expect_probe(lookup_of(newcomer.addr, mode_b, 1), 0, "kept-set line of the old mode after the sweep");

    // own invalidate at another offset of a kept window, then refills of the freed ways
    void'(send_invalidate(window_addr(tag + TAG_BITS'(3), kept, 17)));
    drain();
    expect_probe(lookup_of(own[3].addr, mode_a), 0, "kept-set line after its own invalidate");
    expect_probe(lookup_of(own[4].addr, mode_a), 1, "kept-set line beside its own invalidate");
    fill_and_settle(own[3]);
    fill_and_settle(own[6]);
    for (int w = 0; w < WAYS; w++) begin
      expect_probe(lookup_of(own[w].addr, mode_a), 1, "kept set refilled");
    end
  endtask

  // invalidates, fills offered with them, and two address spaces
  task automatic test_invalidate();
    logic [MODE_BITS-1:0] mode_a = {7'd5, 5'b00001};
    logic [MODE_BITS-1:0] mode_b = {7'd9, 5'b00001};
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    fill_request_t line;
    fill_request_t line_a;
    fill_request_t line_b;
    int fill_id;
    int invalidate_id;
    garbage_on = 1;
    ready_percent = 100;
    start_up();

    // R1, its own case and the same across set 63 to set 0
    crossing_case(48'h101A, 24'h7_3_2, 48'h1022, mode_a, "R1 set 0 to set 1");
    crossing_case(window_addr(tag, 63, 26), 24'hF_2_3, window_addr(tag + 1, 0, 5), mode_a, "R1 set 63 to set 0");
    crossing_case(window_addr('1, 63, 22), 24'hF_6_3, window_addr('0, 0, 30), mode_b, "R1 last window");

    // R11: a fill on offer when an invalidate is accepted is not written
    for (int variant = 0; variant < 3; variant++) begin
      fill_request_t kept = make_line(window_addr(tag + 7, 20 + variant, 0), mode_a, 4, 4'b1010);
      line = make_line(window_addr(tag + 7, 24 + variant, 0), mode_a, 6, 6'b100100);
      fill_and_settle(kept);
      drain();
      if (variant == 2) begin
        void'(send_fill(make_line(window_addr(tag + 8, 24, 0), mode_a, 1, 1'b1)));
        cycles(2);
      end
      if (variant == 1) begin
        invalidate_id = send_invalidate(window_addr(tag + 9, 30, 0));
        wait_invalidate_accepted(invalidate_id);
        fill_id = send_fill(line);
      end else begin
        invalidate_id = send_invalidate(window_addr(tag + 9, 30, 0));
        fill_id = send_fill(line);
      end
      wait_fill_accepted(fill_id);
      drain();
      if (invalidate_accepted_at[invalidate_id] >= fill_accepted_at[fill_id]) begin
        fail("a fill was accepted ahead of an invalidate offered with it");
      end
      expect_probe(lookup_of(line.addr, mode_a), variant == 1, "fill offered with or after an invalidate");
      fill_and_settle(line);
      expect_probe(lookup_of(line.addr, mode_a), 1, "fill offered again later");
      expect_probe(lookup_of(kept.addr, mode_a), 1, "line of another window");
    end

    // R12: threads with different code-segment tags
    line_a = make_line(window_addr(tag + 11, 40, 8), mode_a, 5, 5'b10011);
    line_b = make_line(window_addr(tag + 11, 40, 8), mode_b, 3, 3'b110);
    line = make_line(window_addr(tag + 11, 41, 0), mode_a, 2, 2'b10);
    fill_and_settle(line_a);
    fill_and_settle(line_b);
    fill_and_settle(line);
    expect_probe(lookup_of(line_a.addr, mode_a, 0), 1, "thread 0 on its own line");
    expect_probe(lookup_of(line_b.addr, mode_b, 1), 1, "thread 1 on its own line");
    expect_probe(lookup_of(line.addr, mode_b, 1), 0, "thread 1 on a line of thread 0");
    expect_probe(lookup_of(line.addr, mode_a, 0), 1, "thread 0 on its line");

    setup_pools();
    random_phase_traffic(1500);
    check_counters("invalidate");

    kept_set(51, mode_a, mode_b);
    check_counters("kept set");
  endtask

  // delivery stalls, every slot layout and replacement
  task automatic test_stalls();
    logic [MODE_BITS-1:0] mode_a = {7'd5, 5'b00001};
    logic [MODE_BITS-1:0] mode_b = {7'd9, 5'b00001};
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    fill_request_t line;
    fill_request_t line_a;
    fill_request_t line_b;
    garbage_on = 1;
    ready_percent = 100;
    start_up();

    // R2
    line_layouts(mode_a);

    // R3: stalls leave the queue partly full
    line_a = make_line(window_addr(tag + 11, 40, 8), mode_a, 5, 5'b10011);
    line_b = make_line(window_addr(tag + 11, 40, 8), mode_b, 3, 3'b110);
    line = make_line(window_addr(tag + 11, 41, 0), mode_a, 2, 2'b10);
    fill_and_settle(line_a);
    fill_and_settle(line_b);
    fill_and_settle(line);
    for (int stall = 1; stall < 12; stall++) begin
      for (int i = 0; i < 9; i++) begin
        void'(send_lookup(lookup_of(line_a.addr, mode_a, 1'(i))));
        if (i == 4) begin
          void'(send_lookup(lookup_of(line.addr, mode_b, 1)));
        end
      end
      stall_until = edge_now + 3 + stall;
      cycles(stall + 1);
      stall_until = edge_now + stall % 3;
      drain();
    end
    ready_percent = 50;
    for (int i = 0; i < 200; i++) begin
      void'(send_lookup(lookup_of(i % 2 ? line_a.addr : line_b.addr, i % 2 ? mode_a : mode_b, 1'(i))));
    end
    drain();
    ready_percent = 100;

    // replacement under the NRU rule
    for (int round = 0; round < 4; round++) begin
      fill_request_t set_lines[$];
      for (int i = 0; i < WAYS + 6; i++) begin
        set_lines.push_back(make_line(window_addr(tag + 100 + TAG_BITS'(i), 55 + round, 0), mode_a, 2, 2'b10));
      end
      for (int i = 0; i < WAYS; i++) begin
        fill_and_settle(set_lines[i]);
      end
      for (int i = 0; i < 3 * WAYS; i++) begin
        void'(send_lookup(lookup_of(set_lines[(i * (round + 5)) % WAYS].addr, mode_a)));
        if (i % (round + 3) == 0) begin
          drain();
        end
      end
      drain();
      for (int i = WAYS; i < WAYS + 6; i++) begin
        fill_and_settle(set_lines[i]);
        if (i % 2) begin
          void'(send_lookup(lookup_of(set_lines[i - WAYS].addr, mode_a)));
        end
      end
      drain();
      foreach (set_lines[i]) begin
        void'(send_lookup(lookup_of(set_lines[i].addr, mode_a)));
      end
      drain();
    end

    ready_percent = 70;
    stall_per_mille = 40;
    setup_pools();
    random_phase_traffic(1500);
    check_counters("stalls");
  endtask

  // registers, enable and flush
  task automatic test_control();
    logic [MODE_BITS-1:0] mode_a = {7'd5, 5'b00001};
    fill_request_t line;
    fill_request_t line_a;
    logic [31:0] data;
    bit slverr;
    bit aborted;
    logic [11:0] unmapped [5] = '{12'h03C, 12'h038, 12'h00E, 12'h100, 12'hFFC};
    logic [31:0] bad_commands [6] = '{32'h0, 32'h3, 32'h6, 32'h7, 32'h8, 32'h104};
    logic [11:0] read_only [3] = '{REG_STATUS, REG_MBIST_STATUS, REG_LOOKUPS};
    logic [MODE_BITS-1:0] mode = random_mode();
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    int in_progress_cases = 0;
    int held_fill_cases = 0;
    garbage_on = 1;
    ready_percent = 100;
    start_up();

    // registers after reset
    check_register(REG_CTRL, 32'h1, "CTRL reset value");
    read_register(REG_STATUS, data);
    if (data !== 32'h2) begin
      fail($sformatf("STATUS %h after reset", data));
    end
    check_snapshot_zero("snapshot register after reset, before a snapshot");
    command(CMD_SNAPSHOT);
    check_snapshot_zero("snapshot register after reset");
    check_register(REG_CMD, 32'h0, "CMD reads zero");
    foreach (unmapped[i]) begin
      logic [11:0] bad = unmapped[i];
      apb_read(bad, data, slverr, aborted);
      if (!slverr || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h: pslverr %b data %h", bad, slverr, data));
      end
      apb_write(bad, 32'hFFFF_FFFF, slverr, aborted);
      if (!slverr) begin
        fail($sformatf("write of unmapped %h without pslverr", bad));
      end
    end
    foreach (bad_commands[i]) begin
      logic [31:0] value = bad_commands[i];
      apb_write(REG_CMD, value, slverr, aborted);
      if (!slverr) begin
        fail($sformatf("CMD %h accepted without pslverr", value));
      end
    end
    apb_write(REG_CMD, CMD_SNAPSHOT, slverr, aborted, 4'b1110);
    if (!slverr) begin
      fail("CMD without pstrb[0] accepted without pslverr");
    end
    apb_write(REG_CTRL, 32'h0, slverr, aborted, 4'b1110);
    if (slverr) begin
      fail("CTRL write without pstrb[0] answered with pslverr");
    end
    check_register(REG_CTRL, 32'h1, "CTRL write without pstrb[0]");
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    check_register(REG_CTRL, 32'h1, "CTRL bits not listed");
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, slverr, aborted);
      if (!slverr) begin
        fail($sformatf("write to read-only %h without pslverr", read_only[i]));
      end
    end
    check_register(REG_LOOKUPS, 32'h0, "LOOKUPS after a refused write");

    // hit logic off: every lookup misses, fills still land
    line_a = make_line(window_addr(tag + 11, 40, 8), mode_a, 5, 5'b10011);
    fill_and_settle(line_a);
    expect_probe(lookup_of(line_a.addr, mode_a), 1, "line before disabling");
    set_enable(0);
    expect_probe(lookup_of(line_a.addr, mode_a), 0, "lookup while disabled");
    line = make_line(window_addr(tag + 13, 50, 0), mode_a, 6, 6'b111111);
    fill_and_settle(line);
    expect_probe(lookup_of(line.addr, mode_a), 0, "new line while disabled");
    set_enable(1);
    expect_probe(lookup_of(line.addr, mode_a), 1, "line filled while disabled");
    expect_probe(lookup_of(line_a.addr, mode_a), 1, "older line after enabling");

    // R13: a flush while fills are in progress
    for (int iteration = 0; iteration < 16; iteration++) begin
      fill_request_t probe_line = make_line(window_addr(tag, 40, 0), mode, 2, 2'b10);
      fill_request_t racing = make_line(window_addr(tag + TAG_BITS'(iteration + 1), iteration, 0), mode, 3, 3'b111);
      int racing_id;
      int probe_ids[$];
      longint last_hit = -1;
      longint first_miss = -1;
      longint racing_at;
      bit missed = 0;
      bit hit;
      fill_and_settle(probe_line);
      drain();
      for (int i = 0; i < 300; i++) begin
        probe_ids.push_back(send_lookup(lookup_of(probe_line.addr, mode)));
      end
      cycles(2);
      model.open_flush_window();
      fork
        command(CMD_FLUSH);
        begin
          cycles(4 + iteration * 2);
          racing_id = send_fill(racing);
        end
      join
      @(posedge clk);
      lookup_queue.delete();
      drain();
      model.close_flush_window();

      // the probe line hits until the clear and misses after it
      foreach (probe_ids[i]) begin
        int id = probe_ids[i];
        if (!lookup_delivered_at.exists(id)) begin
          continue;
        end
        if (lookup_hit[id]) begin
          if (missed) begin
            fail("a lookup hit the probe line after an earlier one missed it");
          end
          last_hit = lookup_accepted_at[id];
        end else if (!missed) begin
          missed = 1;
          first_miss = lookup_accepted_at[id];
        end
      end
      if (!missed) begin
        fail("no lookup after the flush missed the probe line");
      end

      // a fill accepted before the last hit is gone, one accepted after the first miss stays
      racing_at = fill_accepted_at[racing_id];
      probe(lookup_of(racing.addr, mode), hit);
      if (racing_at <= last_hit && hit) begin
        fail($sformatf("fill accepted at edge %0d survived a flush that lookups saw after edge %0d", racing_at, last_hit));
      end
      if (first_miss >= 0 && racing_at >= first_miss && !hit) begin
        fail($sformatf("fill accepted at edge %0d, after the flush had cleared, is missing", racing_at));
      end
      if (last_hit >= 0 && racing_at <= last_hit && racing_at + 3 >= last_hit) begin
        in_progress_cases++;
      end
      flush_clean();
      expect_probe(lookup_of(probe_line.addr, mode), 0, "probe line after a clean flush");
    end
    // Fills alone, back to back: a flush taken during the stream holds the ports, which shows as a
    // late acceptance. Every fill accepted before that gap must be gone and every later one kept.
    for (int iteration = 0; iteration < 12; iteration++) begin
      fill_request_t lines[$];
      int ids[$];
      int gap_at = -1;
      longint shortest = 1000;
      longint completed;
      longint opened;
      longint first_accepted = -1;
      longint last_accepted = 0;
      bit hit;
      for (int j = 0; j < 16; j++) begin
        lines.push_back(make_line(window_addr(tag + TAG_BITS'(iteration + 40), j + 20, 0), mode, 1, 1'b1));
        ids.push_back(send_fill(lines[j]));
      end
      cycles(1 + iteration);
      model.open_flush_window();
      opened = edge_now;
      command(CMD_FLUSH);
      completed = edge_now;
      @(posedge clk);
      fill_queue.delete();
      drain();
      model.close_flush_window();
      for (int j = 1; j < ids.size(); j++) begin
        if (fill_accepted_at.exists(ids[j]) && fill_accepted_at[ids[j]] - fill_accepted_at[ids[j - 1]] < shortest) begin
          shortest = fill_accepted_at[ids[j]] - fill_accepted_at[ids[j - 1]];
        end
      end
      for (int j = 1; j < ids.size(); j++) begin
        if (fill_accepted_at.exists(ids[j]) && fill_accepted_at[ids[j]] - fill_accepted_at[ids[j - 1]] > shortest && gap_at < 0) begin
          gap_at = j;
        end
      end
      foreach (ids[j]) begin
        if (fill_accepted_at.exists(ids[j])) begin
          last_accepted = fill_accepted_at[ids[j]];
          if (first_accepted < 0) begin
            first_accepted = fill_accepted_at[ids[j]];
          end
        end
      end

      // The command reaches the core at least a pclk edge and two synchronizer edges after the
      // write begins, and the four-phase handshake needs at least four pclk edges after the clear,
      // so the hold lies between these bounds.
      if (gap_at < 0 && first_accepted <= opened + 10 && last_accepted >= completed - 25) begin
        fail("fills ran on at full rate across a flush, with no hold of the ports");
      end
      foreach (ids[j]) begin
        if (!fill_accepted_at.exists(ids[j])) begin
          continue;
        end
        probe(lookup_of(lines[j].addr, mode), hit);
        if (gap_at >= 0 && j < gap_at && hit) begin
          fail($sformatf("fill accepted at edge %0d, before the flush held the ports, survived it", fill_accepted_at[ids[j]]));
        end
        if (gap_at >= 0 && j >= gap_at && !hit) begin
          fail($sformatf("fill accepted at edge %0d, after the flush's hold, is missing", fill_accepted_at[ids[j]]));
        end
      end
      if (gap_at > 0) begin
        held_fill_cases++;
      end
      flush_clean();
    end
    $display("flushes with a fill in progress: %0d seen by lookups, %0d by the fill stream", in_progress_cases, held_fill_cases);
    if (held_fill_cases == 0) begin
      fail("no flush held a stream of fills");
    end
    if (in_progress_cases == 0) begin
      fail("no flush met a fill in progress");
    end

    // flush during a sweep and during an invalidate
    setup_pools();
    for (int i = 0; i < 4; i++) begin
      random_phase_traffic(400);
      drain();
      @(posedge clk);
      model.open_flush_window();
      if (i % 2) begin
        void'(send_lookup(lookup_of(pool_addr(), pool_mode[i], 0, 1)));
      end else begin
        void'(send_invalidate(pool_addr()));
      end
      command(CMD_FLUSH);
      @(posedge clk);
      drain();
      model.close_flush_window();
      if (model.line_uncertain()) begin
        fail("model left a line open after a flush without fills");
      end
    end
    check_counters("control");
  endtask

  // R9: a mode-change strobe in each cycle of a fill in flight
  task automatic test_revalidate();
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    logic [MODE_BITS-1:0] modes [10];
    garbage_on = 1;
    ready_percent = 100;
    start_up();
    for (int i = 0; i < 10; i++) begin
      modes[i] = {7'(i + 3), 5'($urandom)};
    end
    for (int k = 0; k < 9; k++) begin
      logic [MODE_BITS-1:0] old_mode = modes[k];
      logic [MODE_BITS-1:0] new_mode = modes[k + 1];
      fill_request_t keep = make_line(window_addr(tag, 10, 0), new_mode, 3, 3'b101);
      fill_request_t old_line = make_line(window_addr(tag, 11, 0), old_mode, 6, 6'b100001);
      fill_request_t other_thread = make_line(window_addr(tag, 12, 4), modes[(k + 5) % 10], 2, 2'b11);
      fill_request_t racing = make_line(window_addr(tag + 1, 13 + k, 0), k % 2 ? new_mode : old_mode, 4, 4'b1001);
      int fill_id;
      int strobe_id;
      fill_and_settle(keep);
      fill_and_settle(old_line);
      fill_and_settle(other_thread);
      drain();
      expect_probe(lookup_of(old_line.addr, old_mode), 1, "old-mode line before the strobe");
      if (k == 0) begin
        fill_id = send_fill(racing);
        strobe_id = send_lookup(lookup_of(keep.addr, new_mode, 0, 1));
      end else begin
        fill_id = send_fill(racing);
        wait_fill_accepted(fill_id);
        strobe_id = send_lookup(lookup_of(keep.addr, new_mode, 0, 1), fill_accepted_at[fill_id] + k);
        void'(send_lookup(lookup_of(old_line.addr, old_mode, 1)));
      end
      wait_delivered(strobe_id);
      if (!lookup_hit[strobe_id]) begin
        fail("the strobe lookup was not served with its own mode");
      end
      drain();
      expect_probe(lookup_of(old_line.addr, old_mode), 0, "old-mode line after the sweep");
      expect_probe(lookup_of(other_thread.addr, modes[(k + 5) % 10], 1), 0, "other thread's line after the sweep");
      expect_probe(lookup_of(keep.addr, new_mode, 1), 1, "new-mode line after the sweep");
      expect_probe(lookup_of(racing.addr, racing.mode),
                   racing.mode == new_mode || fill_accepted_at[fill_id] > lookup_accepted_at[strobe_id],
                   "fill in flight at the strobe");
    end

    // modes one bit apart: the lookup and the sweep compare every mode bit
    begin
      logic [MODE_BITS-1:0] new_mode = random_mode();
      fill_request_t kept = make_line(window_addr(tag + 3, 5, 0), new_mode, 5, 5'b10110);
      fill_request_t near [MODE_BITS];
      fill_and_settle(kept);
      for (int b = 0; b < MODE_BITS; b++) begin
        near[b] = make_line(window_addr(tag + 4 + TAG_BITS'(b), 6 + b, 2), new_mode ^ (MODE_BITS'(1) << b), 2, 2'b01);
        fill_and_settle(near[b]);
        expect_probe(lookup_of(kept.addr, new_mode ^ (MODE_BITS'(1) << b)), 0, "lookup one mode bit away");
        expect_probe(lookup_of(near[b].addr, near[b].mode), 1, "line one mode bit away, before the sweep");
      end
      expect_probe(lookup_of(kept.addr, new_mode, 1, 1), 1, "strobe on the line of the new mode");
      drain();
      for (int b = 0; b < MODE_BITS; b++) begin
        expect_probe(lookup_of(near[b].addr, near[b].mode), 0, "line one mode bit away, after the sweep");
      end
      expect_probe(lookup_of(kept.addr, new_mode), 1, "line of the new mode after the sweep");
    end

    // sweeps under traffic, backpressure and an invalidate in flight
    setup_pools();
    strobe_per_mille = 15;
    stall_per_mille = 20;
    ready_percent = 80;
    random_phase_traffic(3000);
    drain();
    for (int i = 0; i < 4; i++) begin
      void'(send_invalidate(pool_addr()));
      void'(send_lookup(lookup_of(pool_addr(), pool_mode[i], 0, 1)));
      void'(send_lookup(lookup_of(pool_addr(), pool_mode[i], 1, 1)));
      drain();
    end
    check_counters("revalidation");
  endtask

  // second review case 3: a flush while fills are in progress, with lookups showing the clear

  // MBIST passing, around traffic, during a sweep and during fills
  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] cycles_count;
    logic [31:0] idle_cycles;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [47:0] flags;
    logic [MODE_BITS-1:0] mode = random_mode();
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    fill_request_t line = make_line(window_addr(tag, 3, 0), mode, 6, 6'b110101);
    int strobe_id;
    garbage_on = 1;
    ready_percent = 100;
    start_up();
    fill_and_settle(line);
    expect_probe(lookup_of(line.addr, mode), 1, "line before MBIST");

    // from idle
    start_mbist();
    command(CMD_SNAPSHOT);
    read_register(REG_MBIST_STATUS, status);
    read_register(REG_MBIST_CYCLES, cycles_count);
    if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS %h while MBIST runs", status));
    end
    finish_mbist(status, idle_cycles, flags);
    expect_mbist_pass(status, flags, "MBIST from idle");
    if (idle_cycles != MBIST_IDLE_CYCLES) begin
      fail($sformatf("MBIST from an idle core took %0d cycles, not %0d", idle_cycles, MBIST_IDLE_CYCLES));
    end
    if (cycles_count == 0 || cycles_count >= idle_cycles) begin
      fail($sformatf("MBIST_CYCLES read %0d while running, against %0d at the end", cycles_count, idle_cycles));
    end
    expect_probe(lookup_of(line.addr, mode), 0, "line after MBIST");
    fill_and_settle(line);
    expect_probe(lookup_of(line.addr, mode), 1, "line filled after MBIST");

    // traffic offered up to the start and again from the first cycle after done
    setup_pools();
    for (int i = 0; i < 2; i++) begin
      traffic_on = 1;
      cycles(200 + i * 37);
      start_mbist();
      finish_mbist(status, cycles_count, flags);
      expect_mbist_pass(status, flags, "MBIST around traffic");
      cycles(300);
      traffic_on = 0;
      drain();
    end

    // R10: a start arriving during a sweep waits for it
    fill_and_settle(line);
    strobe_id = send_lookup(lookup_of(line.addr, mode, 0, 1));
    wait_lookup_accepted(strobe_id);
    start_mbist();
    finish_mbist(status, cycles_count, flags);
    expect_mbist_pass(status, flags, "MBIST during a sweep");
    if (cycles_count < idle_cycles + 10) begin
      fail($sformatf("MBIST during a sweep took %0d cycles against %0d from idle, so it did not wait for the sweep",
                     cycles_count, idle_cycles));
    end
    expect_probe(lookup_of(line.addr, mode), 0, "line after MBIST behind a sweep");

    // R10: a start arriving while fills are in progress
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 16; j++) begin
        void'(send_fill(make_line(window_addr(tag + 2, j * 4, 0), mode, 6, 6'b111000)));
      end
      cycles(5 + i * 7);
      start_mbist();
      finish_mbist(status, cycles_count, flags);
      expect_mbist_pass(status, flags, "MBIST during fills");
      drain();
      expect_probe(lookup_of(window_addr(tag + 2, 60, 0), mode), 1, "last fill, accepted after MBIST");
    end

    // a second start while MBIST runs completes at once
    start_mbist();
    command(CMD_MBIST);
    finish_mbist(status, cycles_count, flags);
    expect_mbist_pass(status, flags, "second start during MBIST");

    // back to back: each start right after the last done, from an idle core
    for (int run = 0; run < 2; run++) begin
      start_mbist();
      command(CMD_SNAPSHOT);
      read_register(REG_MBIST_STATUS, status);
      read_register(REG_MBIST_FAIL_LO, fail_low);
      read_register(REG_MBIST_FAIL_HI, fail_high);
      if (status[1:0] !== 2'b01 || status[19:2] !== '0 || fail_low !== '0 || fail_high !== '0) begin
        fail($sformatf("run %0d of two back to back: MBIST_STATUS %h, fail flags %h %h just after the start",
                       run, status, fail_high, fail_low));
      end
      finish_mbist(status, cycles_count, flags);
      expect_mbist_pass(status, flags, "MBIST back to back");
      if (status[19:2] !== '0 || cycles_count != MBIST_IDLE_CYCLES) begin
        fail($sformatf("run %0d of two back to back: MBIST_STATUS %h after %0d cycles, expected a pass after %0d",
                       run, status, cycles_count, MBIST_IDLE_CYCLES));
      end
    end
    check_counters("MBIST");
  endtask

  // a held bit: MBIST names the macros, and a tag parity error is reported and never hits
  task automatic test_fault();
    logic [31:0] status;
    logic [31:0] cycles_count;
    logic [47:0] flags;
    logic [47:0] expected_flags;
    string text;
    int stuck_bit = 0;
    int stuck_value = 0;
    logic [MODE_BITS-1:0] mode = random_mode();
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    int tag_ways = 0;
    int lowest = -1;
    bit hit;
    logic [ADDR_BITS-1:0] alias_addr;
    logic [MODE_BITS-1:0] alias_mode;
    garbage_on = 1;
    ready_percent = 100;
    if (!$value$plusargs("stuck_macro=%s", text) || !$value$plusargs("stuck_expect=%h", expected_flags)) begin
      fail("the fault run needs +stuck_macro, +stuck_bit, +stuck_value and +stuck_expect");
      finish_run();
    end
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    model.configure_fault(expected_flags, stuck_bit, stuck_value[0]);
    start_up();

    start_mbist();
    finish_mbist(status, cycles_count, flags);
    if (status[2] !== 1'b1 || flags !== expected_flags) begin
      fail($sformatf("MBIST with a held bit: status %h flags %h, expected fail with flags %h", status, flags, expected_flags));
    end
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (expected_flags[m]) begin
        lowest = m;
      end
    end
    if (int'(status[8:3]) != lowest) begin
      fail($sformatf("first failing macro %0d, expected %0d, the lowest with the held bit", status[8:3], lowest));
    end
    if (status[14:9] !== 6'd0 || status[18:15] !== (stuck_value[0] ? 4'd1 : 4'd2) || status[19] !== 1'b0) begin
      fail($sformatf("first fail at address %0d element %0d background %b, expected address 0 element %0d solid",
                     status[14:9], status[18:15], status[19], stuck_value[0] ? 1 : 2));
    end

    for (int w = 0; w < WAYS; w++) begin
      tag_ways += int'(expected_flags[w * 4 + KIND_TAG]);
    end
    if (tag_ways > 0 && stuck_bit < TAGW_OFFSET_LSB) begin
      for (int round = 0; round < 4; round++) begin
        for (int s = 0; s < 4; s++) begin
          logic [ADDR_BITS-1:0] good_addr = window_addr(tag + TAG_BITS'(round), s * 9, 0);
          logic [ADDR_BITS-1:0] bad_addr = window_addr(tag + TAG_BITS'(round), s * 9, 8);
          fill_request_t good_line;
          fill_request_t bad_line;
          logic [MODE_BITS-1:0] good_mode = mode;
          logic [MODE_BITS-1:0] bad_mode = mode;
          if (stuck_bit < TAG_BITS) begin
            good_addr[ADDR_BITS - TAG_BITS + stuck_bit] = stuck_value[0];
            bad_addr[ADDR_BITS - TAG_BITS + stuck_bit] = !stuck_value[0];
          end else if (stuck_bit < TAGW_OFFSET_LSB) begin
            good_mode[stuck_bit - TAGW_MODE_LSB] = stuck_value[0];
            bad_mode[stuck_bit - TAGW_MODE_LSB] = !stuck_value[0];
          end
          good_line = make_line(good_addr, good_mode, 2, 2'b11);
          bad_line = make_line(bad_addr, bad_mode, 2, 2'b11);
          fill_and_settle(good_line);
          fill_and_settle(bad_line);
          if (round % 2) begin
            fill_and_settle(bad_line);
          end

          // the held bit makes the stored word match the other value, and its parity is bad
          alias_addr = bad_addr;
          alias_mode = bad_mode;
          if (stuck_bit < TAG_BITS) begin
            alias_addr[ADDR_BITS - TAG_BITS + stuck_bit] = stuck_value[0];
          end else begin
            alias_mode[stuck_bit - TAGW_MODE_LSB] = stuck_value[0];
          end
          if (round < 2) begin
            probe(lookup_of(alias_addr, alias_mode), hit);
            if (hit) begin
              fail("a way with bad parity hit");
            end
          end
          probe(lookup_of(bad_line.addr, bad_mode), hit);
          probe(lookup_of(good_line.addr, good_mode), hit);
          probe(lookup_of(alias_addr, alias_mode), hit);
          if (hit) begin
            fail("a way with bad parity hit after it should have been cleared");
          end
        end
      end
      if (dlv_errors_seen == 0) begin
        fail("no delivery reported a parity error");
      end
      check_counters("parity");
    end
  endtask

  // core reset alone: mid-traffic, first access after it, during each cycle of a command handshake
  task automatic resets_core();
    logic [31:0] data;
    logic [31:0] status;
    logic [MODE_BITS-1:0] mode = random_mode();
    logic [TAG_BITS-1:0] tag = TAG_BITS'({$urandom, $urandom});
    bit slverr;
    bit aborted;
    garbage_on = 1;
    ready_percent = 85;
    stall_per_mille = 20;
    setup_pools();

    // mid-traffic, falling in eight phases of the clock cycle
    for (int i = 0; i < 8; i++) begin
      traffic_on = 1;
      cycles(300 + $urandom_range(50));
      core_reset_at((i + 0.5) / 8.0, core_reset_ns);
      cycles(200);
      traffic_on = 0;
      if (i > 0) begin
        check_snapshot_zero("snapshot register after a core reset, before a snapshot");
      end
      check_counters("after a core reset");
    end

    // an access in the first cycle after reset, one port at a time
    for (int port = 0; port < 6; port++) begin
      fill_request_t line = make_line(window_addr(tag, 20 + port, 0), mode, 4, 4'b1111);
      int id;
      longint released;
      longint accepted;
      fill_and_settle(line);
      drain();
      fork
        core_reset_pulse(core_reset_ns);
        begin
          cycles(3);
          case (port % 3)
            0: id = send_fill(line);
            1: id = send_lookup(lookup_of(line.addr, mode));
            default: id = send_invalidate(line.addr);
          endcase
        end
      join
      released = clk_rises;
      drain();
      case (port % 3)
        0: accepted = fill_accepted_at[id];
        1: accepted = lookup_accepted_at[id];
        default: accepted = invalidate_accepted_at[id];
      endcase
      if (accepted != released + 4) begin
        fail($sformatf("request waiting through a core reset accepted at edge %0d, not R+3 = %0d", accepted, released + 4));
      end
      case (port % 3)
        0: expect_probe(lookup_of(line.addr, mode), 1, "fill accepted in the first cycle after reset");
        1: if (lookup_hit[id]) fail("lookup in the first cycle after reset hit a line from before it");
        default: expect_probe(lookup_of(line.addr, mode), 0, "line after reset and invalidate");
      endcase
    end

    // STATUS and commands while the core is held in reset
    fork
      core_reset_pulse(600.0);
      begin
        #200.0;
        read_register(REG_STATUS, data);
        if (data[0] !== 1'b1) begin
          fail($sformatf("STATUS %h during a core reset", data));
        end
        apb_write(REG_CMD, CMD_SNAPSHOT, slverr, aborted);
        if (!slverr) begin
          fail("command during a core reset completed without pslverr");
        end
      end
    join
    wait_core_ready();
    cycles(100);
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("STATUS %h after the core reset ended", data));
    end

    // R8: a core reset of minimum length in each pclk cycle of an MBIST start
    for (int k = 0; k < 10; k++) begin
      fill_request_t line = make_line(window_addr(tag + 1, 30 + k, 0), mode, 2, 2'b01);
      int waited = 0;
      drain();
      fork
        apb_write(REG_CMD, CMD_MBIST, slverr, aborted);
        begin
          @(apb_setup_event);
          #(k * 10.0 + 1.5 + 0.37 * k);
          core_reset_pulse(core_reset_ns);
        end
      join
      wait_core_ready(30000);
      wait_core_reset_cleared();
      if (slverr) begin
        cycles(60);
        if (!ports_free()) begin
          fail($sformatf("a command answered with pslverr still started MBIST (reset at pclk cycle %0d)", k));
        end
      end
      while (!ports_free()) begin
        @(posedge clk);
        if (++waited > MBIST_LIMIT_CYCLES) begin
          fail("request ports never returned after a reset during an MBIST start");
          finish_run();
        end
      end
      command(CMD_SNAPSHOT);
      read_register(REG_MBIST_STATUS, status);
      if (slverr && status[1:0] !== 2'b00) begin
        fail($sformatf("MBIST_STATUS %h after a command that was answered with pslverr", status));
      end
      @(posedge clk);
      model.clear_lines();
      fill_and_settle(line);
      expect_probe(lookup_of(line.addr, mode), 1, "line after a reset during a command");
      check_counters("after a reset during a command");
    end
  endtask

  // register-file reset alone
  task automatic resets_apb();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    garbage_on = 1;
    ready_percent = 85;
    stall_per_mille = 20;
    setup_pools();

    // mid-traffic, with the core busy
    for (int i = 0; i < 4; i++) begin
      traffic_on = 1;
      cycles(200);
      fork
        begin
          #($urandom_range(30000) / 1000.0);
          apb_reset_at((i + 0.5) / 4.0, apb_reset_ns);
        end
        begin
          apb_read(REG_STATUS, data, slverr, aborted);
          apb_read(REG_CTRL, data, slverr, aborted);
        end
      join
      cycles(100);
      traffic_on = 0;
      check_register(REG_CTRL, 32'h1, "CTRL after a register-file reset");
      check_counters("after a register-file reset");
    end

    // enable returns to its reset value
    set_enable(0);
    apb_reset_pulse(apb_reset_ns);
    wait_enable_seen(1);
    @(posedge clk);
    model.enable = 1;
    random_phase_traffic(300);
    check_counters("enable after a register-file reset");

    // R8's other side: a register-file reset in each pclk cycle of a command handshake
    for (int k = 0; k < 10; k++) begin
      logic [31:0] value = (k % 3 == 1) ? CMD_MBIST : ((k % 3 == 2) ? CMD_FLUSH : CMD_SNAPSHOT);
      int waited = 0;
      traffic_on = 1;
      cycles(50);
      traffic_on = 0;
      drain();
      fork
        apb_write(REG_CMD, value, slverr, aborted);
        begin
          @(apb_setup_event);
          #(k * 10.0 + 1.5 + 0.41 * k);
          apb_reset_pulse(apb_reset_ns);
        end
      join

      // the first access after the reset
      if (!presetn) begin
        @(posedge presetn);
      end
      check_register(REG_CTRL, 32'h1, "CTRL read in the first cycle after a register-file reset");

      // the core may have taken the command: wait for it, then make the lines known again
      cycles(40);
      while (!ports_free()) begin
        @(posedge clk);
        if (++waited > MBIST_LIMIT_CYCLES) begin
          fail("request ports never returned after a register-file reset during a command");
          finish_run();
        end
      end
      if (value != CMD_SNAPSHOT) begin
        flush_clean();
      end
      random_phase_traffic(200);
      check_counters("after a register-file reset during a command");
    end

    // A flush waiting for a sweep is abandoned by a register-file reset, and a second flush then waits
    // for a sweep in the same way. The core must not acknowledge the first, because a stale acknowledge
    // would end the second handshake before that flush is done.
    sweep_figure_skip = 1;
    for (int round = 0; round < 2; round++) begin
      logic [MODE_BITS-1:0] mode = pool_mode[round];
      fill_request_t line = make_line(window_addr(TAG_BITS'({$urandom, $urandom}), 7, 0), mode, 3, 3'b101);
      int strobe_id;
      int waited = 0;
      fill_and_settle(line);
      drain();
      @(posedge clk);
      model.open_flush_window();
      strobe_id = send_lookup(lookup_of(line.addr, mode, 0, 1));
      wait_lookup_accepted(strobe_id);
      if (round == 0) begin
        fork
          apb_write(REG_CMD, CMD_FLUSH, slverr, aborted);
          begin
            @(apb_setup_event);
            #1.5;
            if (!sweep_active || edge_now - sweep_start > 25) begin
              fail("register-file reset too late in the sweep to find the flush waiting");
            end
            apb_reset_pulse(apb_reset_ns);
          end
        join
        if (!aborted) begin
          fail("flush write completed across a register-file reset");
        end
        if (!presetn) begin
          @(posedge presetn);
        end
        check_register(REG_CTRL, 32'h1, "CTRL after a register-file reset during a flush");
      end else begin
        command(CMD_FLUSH);
      end
      @(posedge clk);
      drain();
      while (!ports_free()) begin
        @(posedge clk);
        if (++waited > 1000) begin
          fail("request ports never returned after a flush during a sweep");
          finish_run();
        end
      end
      model.close_flush_window();
      expect_probe(lookup_of(line.addr, mode), 0, "line of the new mode after a flush during its sweep");
    end
    sweep_figure_skip = 0;
  endtask

  // both resets together at minimum length, mid-traffic and during commands
  task automatic resets_both();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    garbage_on = 1;
    ready_percent = 85;
    stall_per_mille = 20;
    setup_pools();
    for (int i = 0; i < 8; i++) begin
      traffic_on = 1;
      cycles(250 + $urandom_range(60));
      fork
        core_reset_pulse(core_reset_ns);
        begin
          #($urandom_range(20000) / 1000.0);
          apb_reset_pulse(apb_reset_ns);
        end
        if (i % 2) begin
          apb_write(REG_CMD, CMD_SNAPSHOT, slverr, aborted);
        end
      join
      if (!presetn) begin
        @(posedge presetn);
      end
      check_register(REG_CTRL, 32'h1, "CTRL after both resets");
      wait_core_ready(200);
      cycles(200);
      traffic_on = 0;
      check_counters("after both resets");
    end
  endtask

  // resets: each alone, both together, at minimum length
  task automatic test_resets();
    garbage_on = 1;
    start_up();
    resets_core();
    resets_apb();
    resets_both();
  endtask

  // way disable: lines of the cases, each index a tag of its own
  logic [TAG_BITS-1:0] way_tag = '0;
  logic [MODE_BITS-1:0] way_mode = '0;
  int way_after_lookups = 0;
  int way_after_fills = 0;
  int way_error_cases = 0;
  int way_aborted_cases = 0;
  int abandoned_cases = 0;
  int abandoned_marches = 0;
  int abandoned_masks = 0;
  int abandoned_mbist = 0;
  int abandoned_snapshots = 0;
  int abandoned_way_writes = 0;
  int abandoned_completed = 0;

  function automatic logic [ADDR_BITS-1:0] way_addr(int set_index, int index);
    return window_addr(way_tag + TAG_BITS'(index), set_index, 0);
  endfunction

  function automatic fill_request_t way_line(int set_index, int index);
    return make_line(way_addr(set_index, index), way_mode, 1 + index % SLOTS, SLOTS'(index * 5 + 3));
  endfunction

  function automatic int ways_in_service();
    return WAYS - popcount(model.way_mask);
  endfunction

  // The cases run as a plan of steps, so that each timed task has one caller and the simulator
  // copies it once.
  typedef enum int {
    STEP_FILL, STEP_EXPECT, STEP_MASK, STEP_REGISTER, STEP_SNAPSHOT, STEP_COUNTERS, STEP_FLUSH, STEP_TURNS,
    STEP_RACE, STEP_MBIST, STEP_CORE_FIRST, STEP_CORE_REFUSED, STEP_APB_ALONE, STEP_BOTH, STEP_CORE_WRITE,
    STEP_APB_WRITE, STEP_RANDOM, STEP_REPAIR, STEP_TRAFFIC, STEP_DROP, STEP_CLOCK, STEP_ABANDON, STEP_WAITING
  } step_kind_t;

  // count -1 stands for one line more than the ways in service, total -2 for the ways in service
  typedef struct {
    step_kind_t kind;
    int set_index;
    int first;
    int count;
    int wanted;
    int total;
    logic [31:0] value;
    logic [3:0] strb;
    string text;
  } step_t;

  step_t plan[$];

  function automatic step_t step_of(step_kind_t kind, int set_index = 0, int first = 0, int count = 0,
                                    int wanted = -1, int total = -1, logic [31:0] value = '0,
                                    string text = "", logic [3:0] strb = 4'hF);
    step_t item;
    item.kind = kind;
    item.set_index = set_index;
    item.first = first;
    item.count = count;
    item.wanted = wanted;
    item.total = total;
    item.value = value;
    item.strb = strb;
    item.text = text;
    return item;
  endfunction

  function automatic void add(step_kind_t kind, int set_index = 0, int first = 0, int count = 0,
                              int wanted = -1, int total = -1, logic [31:0] value = '0,
                              string text = "", logic [3:0] strb = 4'hF);
    plan.push_back(step_of(kind, set_index, first, count, wanted, total, value, text, strb));
  endfunction

  function automatic void add_fill(int set_index, int first, int count);
    add(STEP_FILL, set_index, first, count);
  endfunction

  function automatic void add_expect(int set_index, int first, int count, int wanted, string text, int total = -1);
    add(STEP_EXPECT, set_index, first, count, wanted, total, '0, text);
  endfunction

  function automatic void add_mask(logic [31:0] value, string text, logic [3:0] strb = 4'hF);
    add(STEP_MASK, 0, 0, 0, -1, -1, value, text, strb);
  endfunction

  function automatic void add_register(logic [31:0] value, string text);
    add(STEP_REGISTER, 0, 0, 0, -1, -1, value, text);
  endfunction

  // an empty set takes one line more than it has ways in service and holds exactly that many
  function automatic void add_ways(int set_index, string text);
    add_fill(set_index, 0, -1);
    add_expect(set_index, 0, -1, -1, text, -2);
  endfunction

  function automatic int step_count(int count);
    return count == -1 ? ways_in_service() + 1 : (count == -2 ? ways_in_service() : count);
  endfunction

  task automatic fill_lines(int set_index, int first, int count);
    for (int i = first; i < first + count; i++) begin
      void'(send_fill(way_line(set_index, i)));
    end
    drain();
  endtask

  // lookups of lines, each held to the outcome given, and the hits held to the total given
  task automatic expect_lines(int set_index, int first, int count, int wanted, int total, string what);
    int ids[$];
    int hits = 0;

    // an idle gap before the lookups is not a stall of the deliveries
    if (model.expected.size() == 0) begin
      last_delivery_edge = edge_now;
    end
    for (int i = first; i < first + count; i++) begin
      ids.push_back(send_lookup(lookup_of(way_addr(set_index, i), way_mode)));
    end
    drain();
    foreach (ids[i]) begin
      hits += int'(lookup_hit[ids[i]]);
      if (wanted >= 0 && lookup_hit[ids[i]] != wanted[0]) begin
        fail($sformatf("%s: line %0d of set %0d %s", what, first + i, set_index, wanted[0] ? "missed" : "hit"));
      end
    end
    if (total >= 0 && hits != total) begin
      fail($sformatf("%s: set %0d holds %0d of lines %0d to %0d, with %0d ways in service (mask %h)",
                     what, set_index, hits, first, first + count - 1, ways_in_service(), model.way_mask));
    end
  endtask

  // A WAY_DISABLE write runs in the model as a flush that also loads the mask, and its window closes
  // at the edge after the completion. A write that ends with an error or is abandoned leaves the
  // window to settle_way_window.
  task automatic write_way_disable(logic [31:0] value, logic [3:0] strb, output bit slverr, output bit aborted);
    logic [31:0] unused;
    logic [WAYS-1:0] taken = {{4{strb[1]}}, {8{strb[0]}}};
    int waits;
    @(posedge clk);
    model.open_mask_window((model.way_mask & ~taken) | (value[WAYS-1:0] & taken));
    way_window = 1;
    apb_transfer(1, REG_WAY_DISABLE, value, strb, unused, slverr, aborted, waits);
    if (!slverr && !aborted && waits < 4) begin
      fail($sformatf("WAY_DISABLE write completed after %0d wait states, too few for the handshake", waits));
    end
  endtask

  // the window of a write that did not complete, closed with the mask that the register reads
  function automatic void settle_way_window(logic [WAYS-1:0] old, logic [WAYS-1:0] value, logic [31:0] data, string what);
    if (data !== {20'b0, old} && data !== {20'b0, value}) begin
      fail($sformatf("%s: WAY_DISABLE reads %h, neither the old %h nor the new %h", what, data, old, value));
    end
    way_window = 0;
    if (model.mask_window && data === {20'b0, old}) begin
      model.flush_window = 0;
      model.mask_window = 0;
    end else if (model.mask_window) begin
      model.next_mask = data[WAYS-1:0];
      model.close_flush_window();
    end
    model.way_mask = data[WAYS-1:0];
  endfunction

  // every way in service of two sets valid, then fills that take the ways in turn
  function automatic void add_turns(int set_index, string text);
    add_fill(set_index, 0, -2);
    add_fill(set_index + 1, 0, -2);
    for (int i = 0; i < 14; i++) begin
      add_fill(set_index + i % 2, 40 + i, 1);
    end
    add_expect(set_index, 0, 60, -1, text, -2);
    add_expect(set_index + 1, 0, 60, -1, text, -2);
    add(STEP_TURNS, 0, 0, 14);
  endfunction

  // registers, strobes, the same value, stale lines, the turn, and every way out
  function automatic void plan_control();
    add_register(32'h0, "WAY_DISABLE after both resets");

    // bits above 11 are ignored, the write flushes and refreshes the snapshot
    add_fill(3, 0, WAYS);
    add_mask(32'hFFFF_F0A5, "WAY_DISABLE bits above 11");
    add(STEP_SNAPSHOT);
    add_expect(3, 0, WAYS, 0, "line after a WAY_DISABLE write");

    // ways 1, 3, 4, 6 and 8 to 11 in service: ten fills, the last two in turn from way 0
    add_fill(3, 20, 10);
    add_expect(3, 20, 2, 0, "line replaced in turn");
    add_expect(3, 22, 8, 1, "line in a way in service");

    // strobes
    add_mask(32'hFFFF_FF00, "WAY_DISABLE with pstrb[1] alone", 4'b0010);
    add_register(32'hFA5, "WAY_DISABLE after pstrb[1] alone");
    add_mask(32'hFFFF_F000, "WAY_DISABLE with pstrb[0] alone", 4'b0001);
    add_register(32'hF00, "WAY_DISABLE after pstrb[0] alone");
    add_fill(4, 0, 3);
    add_mask(32'hFFFF_FFFF, "WAY_DISABLE with no strobe", 4'b0000);
    add_expect(4, 0, 3, 0, "line after a write with no strobe");
    add_mask(32'hFFFF_FFFF, "WAY_DISABLE with pstrb[3:2]", 4'b1100);
    add_register(32'hF00, "WAY_DISABLE after writes without its strobes");

    // the value already held flushes and keeps the mask
    add_fill(5, 0, 8);
    add_mask(32'hF00, "WAY_DISABLE of the value already held");
    add_expect(5, 0, 8, 0, "line after a write of the value already held");
    add_ways(6, "ways 8 to 11 out");

    // a stale line in a way that leaves and returns never hits
    add_mask(32'h0, "every way back");
    add_fill(14, 0, 6);
    add_mask(32'h010, "way 4 out");
    add_expect(14, 0, 6, 0, "line after way 4 left");
    add_fill(14, 10, 6);
    add_mask(32'h0, "way 4 back");
    add_expect(14, 4, 1, 0, "stale line of the way back in service");
    add_expect(14, 10, 6, 0, "line after way 4 returned");
    add_fill(14, 4, 1);
    add_expect(14, 4, 1, 1, "stale line filled again");
    add_ways(15, "every way back after way 4 returned");

    // every way in service valid: fills take the ways in turn, across way 11 and ways out
    add_mask(32'h808, "ways 3 and 11 out");
    add_turns(20, "fills in turn with ways 3 and 11 out");
    add_mask(32'h7FE, "ways 0 and 11 alone in service");
    add_turns(22, "fills in turn with ways 0 and 11 in service");

    // every way out: fills are counted and write nothing, then way 7 alone returns
    add_fill(12, 0, 8);
    add_mask(32'hFFF, "every way out");
    add_expect(12, 0, 8, 0, "line with every way out");
    for (int s = 12; s < 15; s++) begin
      add_fill(s, 30, 2);
      add_expect(s, 30, 2, 0, "line filled with every way out");
    end
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "every way out");
    add_mask(32'hF7F, "way 7 alone in service");
    add_expect(12, 0, 8, 0, "stale line with way 7 alone in service");
    add_fill(12, 50, 1);
    add_expect(12, 50, 1, 1, "line in the only way in service");
    add_fill(12, 51, 1);
    add_expect(12, 50, 1, 0, "line replaced in the only way in service");
    add_expect(12, 51, 1, 1, "line in the only way in service");
    add_ways(16, "way 7 alone in service");
    add_mask(32'h0, "every way back after all were out");
    add_expect(12, 51, 1, 0, "line of way 7 after every way returned");
    add_ways(17, "every way back after all were out");
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable control");
  endfunction

  // Lookups of a line in the way that leaves, and fills whose old choice is that way, stream across
  // the write. Variant 1 adds an invalidate and variant 2 a sweep.
  function automatic void plan_races(int variant, int count);
    int ways [4] = '{0, 3, 6, 9};
    for (int i = 0; i < count; i++) begin
      int way = ways[i % 4];
      add(STEP_FLUSH);
      add_fill(10, 0, way + 1);
      for (int t = 0; t < 24; t++) begin
        add_fill(24 + t, 0, way);
      end
      add(STEP_RACE, 10, (i * 7) % 40, variant, way);
      add(STEP_FLUSH);
      add_ways(61, "mask after a race");
      add_mask(32'h0, "way back after a race");
    end
    add(STEP_RACE, 0, 0, -1);
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable races");
  endfunction

  // A fill on offer holds back every later lookup, so the fills go one at a time with lookups
  // between them.
  task automatic race_way(int way, int shift, int variant);
    logic [ADDR_BITS-1:0] sentinel = way_addr(10, way);
    int lookup_ids[$];
    int fill_ids[$];
    bit done = 0;
    bit missed = 0;
    bit slverr;
    bit aborted;
    longint complete_after;
    string what = $sformatf("way %0d out at start %0d, variant %0d", way, shift, variant);
    fork
      begin
        cycles(shift);
        write_way_disable(32'(1) << way, 4'hF, slverr, aborted);
        complete_after = way_complete_after;
        done = 1;
      end
      begin
        int after = 0;
        while (after < 40) begin
          if (lookup_queue.size() < 2) begin
            lookup_ids.push_back(send_lookup(lookup_of(sentinel, way_mode)));
          end
          @(posedge clk);
          after += int'(done);
        end
      end
      begin
        int after = 0;
        for (int t = 0; t < 24 && after <= 30; t++) begin
          int id = send_fill(way_line(24 + t, 100));
          fill_ids.push_back(id);
          wait_fill_accepted(id);
          cycles(2);
          after += int'(done) * 6;
        end
      end
      begin
        cycles(8 + shift % 24);
        if (variant == 1) begin
          void'(send_invalidate(way_addr(10, 0)));
        end
        if (variant == 2) begin
          sweep_figure_skip = 1;
          void'(send_lookup(lookup_of(way_addr(10, 1), way_mode, 0, 1)));
        end
      end
    join
    drain();
    sweep_figure_skip = 0;
    if (slverr || aborted) begin
      fail($sformatf("%s: WAY_DISABLE write ended with pslverr %b aborted %b", what, slverr, aborted));
    end

    // no lookup accepted after the completion hits the way out, and hits stop once
    foreach (lookup_ids[i]) begin
      int id = lookup_ids[i];
      if (!lookup_accepted_at.exists(id)) begin
        continue;
      end
      if (lookup_accepted_at[id] >= complete_after) begin
        way_after_lookups++;
        if (lookup_hit[id]) begin
          fail($sformatf("%s: lookup accepted at edge %0d, after the write completed, hit the way out of service", what, lookup_accepted_at[id]));
        end
      end
      if (lookup_hit[id] && missed) begin
        fail($sformatf("%s: lookup accepted at edge %0d hit the line of the way out after an earlier lookup missed it", what, lookup_accepted_at[id]));
      end
      missed |= !lookup_hit[id];
    end
    if (!missed) begin
      fail($sformatf("%s: no lookup missed the line of the way out", what));
    end

    // Every fill accepted after the completion is kept, and the set of the first of them takes
    // no more lines than it has ways in service.
    for (int i = fill_ids.size() - 1; i >= 0; i--) begin
      if (fill_accepted_at[fill_ids[i]] >= complete_after) begin
        way_after_fills++;
        if (i == 0 || fill_accepted_at[fill_ids[i - 1]] < complete_after) begin
          plan.push_front(step_of(STEP_EXPECT, 24 + i, 0, 101, -1, -2, '0, {what, ", set of the first fill after the completion"}));
          plan.push_front(step_of(STEP_FILL, 24 + i, 0, -2));
        end
        plan.push_front(step_of(STEP_EXPECT, 24 + i, 100, 1, 1, -1, '0, {what, ", fill after the completion"}));
      end
    end
  endtask

  // MBIST with ways out of service passes in the cycles of an idle core, also with a write while it runs
  task automatic mbist_ways(logic [31:0] value);
    logic [31:0] status;
    logic [31:0] cycles_count;
    logic [47:0] flags;
    bit slverr;
    bit aborted;
    start_mbist();
    if (value != 32'hFFFF_FFFF) begin
      write_way_disable(value, 4'hF, slverr, aborted);
      if (slverr || aborted) begin
        fail($sformatf("WAY_DISABLE write while MBIST runs: pslverr %b aborted %b", slverr, aborted));
      end
    end
    finish_mbist(status, cycles_count, flags);
    expect_mbist_pass(status, flags, "MBIST with ways out of service");
    if (cycles_count != MBIST_IDLE_CYCLES) begin
      fail($sformatf("MBIST with ways out of service took %0d cycles, not %0d", cycles_count, MBIST_IDLE_CYCLES));
    end
    drain();
  endtask

  function automatic void plan_mbist();
    add_fill(33, 0, WAYS);
    add_mask(32'h801, "ways 0 and 11 out before MBIST");
    add_fill(33, 20, 4);
    add(STEP_MBIST, 0, 0, 0, -1, -1, 32'hFFFF_FFFF);
    add_register(32'h801, "WAY_DISABLE after MBIST");
    add_expect(33, 20, 4, 0, "line after MBIST");
    add_ways(34, "ways 0 and 11 out after MBIST");

    // the flush of the write meets MBIST as a flush does
    add_fill(35, 0, 6);
    add(STEP_MBIST, 0, 0, 0, -1, -1, 32'h0F0);
    add_register(32'h0F0, "WAY_DISABLE written while MBIST ran");
    add_expect(35, 0, 6, 0, "line after MBIST and a WAY_DISABLE write");
    add_ways(36, "mask written while MBIST ran");
    add_mask(32'h0, "every way back after MBIST");
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable MBIST");
  endfunction

  // a fill and a lookup waiting through a core reset are accepted at R+3
  task automatic core_first(int set_index);
    int id;
    longint released;
    fork
      core_reset_pulse(core_reset_ns);
      begin
        cycles(3);
        id = send_fill(way_line(set_index, 0));
        void'(send_lookup(lookup_of(way_addr(set_index - 1, 1), way_mode)));
      end
    join
    released = clk_rises;
    drain();
    if (fill_accepted_at[id] != released + 4) begin
      fail($sformatf("fill waiting through a core reset accepted at edge %0d, not R+3 = %0d", fill_accepted_at[id], released + 4));
    end
  endtask

  // a write while the core is in reset is refused
  task automatic core_refused();
    logic [31:0] data;
    logic [WAYS-1:0] held = model.way_mask;
    bit slverr;
    bit aborted;
    fork
      core_reset_pulse(600.0);
      begin
        #200.0;
        read_register(REG_STATUS, data);
        if (data[0] !== 1'b1) begin
          fail($sformatf("STATUS %h during a core reset", data));
        end
        read_register(REG_WAY_DISABLE, data);
        if (data !== {20'b0, held}) begin
          fail($sformatf("WAY_DISABLE reads %h during a core reset, not %h", data, held));
        end
        apb_write(REG_WAY_DISABLE, 32'h0F0, slverr, aborted);
        if (!slverr) begin
          fail("WAY_DISABLE write during a core reset completed without pslverr");
        end
      end
    join
    wait_core_ready();
    wait_core_reset_cleared();
  endtask

  // Lookups of a full set stream through a register-file reset, and a fill from the first clk cycle
  // after presetn rises takes a way in service in turn.
  task automatic apb_alone(int set_index);
    int stream_ids[$];
    int count = ways_in_service();
    int turns = model.turns_taken;
    fork
      apb_reset_pulse(apb_reset_ns);
      begin
        for (int i = 0; i < 30; i++) begin
          stream_ids.push_back(send_lookup(lookup_of(way_addr(set_index, i % count), way_mode)));
        end
      end
      begin
        @(posedge presetn);
        @(negedge clk);
        void'(send_fill(way_line(set_index, 20)));
      end
      begin
        @(posedge presetn);
        check_register(REG_WAY_DISABLE, {20'b0, model.way_mask}, "WAY_DISABLE read first after a register-file reset");
      end
    join
    drain();
    foreach (stream_ids[i]) begin
      if (!lookup_hit[stream_ids[i]]) begin
        fail("a lookup during a register-file reset missed a line of a way in service");
        break;
      end
    end
    if (model.turns_taken != turns + 1) begin
      fail("the fill after a register-file reset did not take a way in turn");
    end
  endtask

  // both resets together clear the mask, and a fill waiting through them is accepted but not written
  task automatic both_resets(int set_index);
    fork
      core_reset_pulse(core_reset_ns);
      begin
        #(5.0 + $urandom_range(10000) / 1000.0);
        apb_reset_pulse(apb_reset_ns);
      end
      begin
        cycles(3);
        void'(send_fill(way_line(set_index, 0)));
      end
    join
    if (!presetn) begin
      @(posedge presetn);
    end
    check_register(REG_WAY_DISABLE, 32'h0, "WAY_DISABLE read first after both resets");
    wait_core_ready();
    wait_core_reset_cleared();
  endtask

  // a core reset of minimum length in pclk cycle k of a write
  task automatic core_reset_write(int k);
    logic [WAYS-1:0] old = model.way_mask;
    logic [WAYS-1:0] value = old ^ (12'h101 << (k % 4));
    logic [31:0] data;
    bit slverr;
    bit aborted;
    drain();
    fork
      write_way_disable({20'b0, value}, 4'hF, slverr, aborted);
      begin
        @(apb_setup_event);
        #(k * 10.0 + 1.5 + 0.37 * k);
        core_reset_pulse(core_reset_ns);
      end
    join
    wait_core_ready(30000);
    wait_core_reset_cleared();
    drain();
    read_register(REG_WAY_DISABLE, data);
    if (aborted) begin
      fail($sformatf("WAY_DISABLE write with a core reset in pclk cycle %0d was abandoned", k));
    end
    if (!slverr && data !== {20'b0, value}) begin
      fail($sformatf("WAY_DISABLE write completed before a core reset in pclk cycle %0d, but reads %h", k, data));
    end
    way_error_cases += int'(slverr);
    settle_way_window(old, value, data, $sformatf("core reset in pclk cycle %0d of a WAY_DISABLE write", k));
  endtask

  // A register-file reset of minimum length in pclk cycle k of a write. The lines stay exactly when
  // the mask keeps its old value, since the core then never took the command.
  task automatic apb_reset_write(int k, int set_index);
    logic [WAYS-1:0] old = model.way_mask;
    logic [WAYS-1:0] value = old ^ (12'h0C0 >> (k % 3));
    logic [31:0] data;
    bit slverr;
    bit aborted;
    fork
      write_way_disable({20'b0, value}, 4'hF, slverr, aborted);
      begin
        @(apb_setup_event);
        #(k * 10.0 + 1.5 + 0.41 * k);
        apb_reset_pulse(apb_reset_ns);
      end
    join
    if (!presetn) begin
      @(posedge presetn);
    end
    read_register(REG_WAY_DISABLE, data);
    check_register(REG_CTRL, 32'h1, "CTRL after a register-file reset during a WAY_DISABLE write");
    if (!aborted && (slverr || data !== {20'b0, value})) begin
      fail($sformatf("WAY_DISABLE write completed before a register-file reset in pclk cycle %0d: pslverr %b, reads %h", k, slverr, data));
    end
    way_aborted_cases += int'(aborted);
    cycles(60);
    drain();
    settle_way_window(old, value, data, $sformatf("register-file reset in pclk cycle %0d of a WAY_DISABLE write", k));
    plan.push_front(step_of(STEP_EXPECT, set_index, 0, popcount(~old), model.way_mask == old, -1, '0,
                            "line after a register-file reset during a WAY_DISABLE write"));
  endtask

  // A refill is offered with the invalidate of its window, and a core reset is first sampled at the
  // invalidate's acceptance edge plus lag. The refill waits through the reset and is accepted at R+3
  // but not written, also when a register-file reset falls with the core reset or up to 2 ns after
  // it. Withdrawn in the reset and offered again, it is written.
  task automatic drop_reset(int set_index, int lag, bit withdraw, bit both, int apb_delay_ps);
    logic [ADDR_BITS-1:0] addr = window_addr(way_tag + TAG_BITS'(80 + lag), set_index, 4);
    fill_request_t line = make_line(addr, way_mode, 4, 4'b1101);
    fill_request_t refill = make_line(addr, way_mode, 5, 5'b10110);
    longint offered;
    longint released;
    int fill_id;
    int invalidate_id;
    string what = $sformatf("refill on offer at an invalidate, core reset first sampled at Ei+%0d", lag);
    if (withdraw) begin
      what = {what, ", refill withdrawn in the reset"};
    end
    if (both) begin
      what = {what, $sformatf(", register-file reset %0.3f ns later", apb_delay_ps / 1000.0)};
    end
    fill_and_settle(line);
    expect_probe(lookup_of(addr, way_mode), 1, {what, ", line before"});
    drain();
    offered = edge_now + 3;
    fill_id = send_fill(refill, offered);
    invalidate_id = send_invalidate({addr[ADDR_BITS-1:OFFSET_BITS], OFFSET_BITS'(26)}, offered);
    while (clk_rises < offered + lag) begin
      @(negedge clk);
    end
    fork
      begin
        core_reset_pulse(core_reset_ns);
        released = clk_rises;
      end
      // the decoders take the refill back in the reset
      if (withdraw) begin
        cycles(10);
        fill_pending = 0;
      end
      if (both) begin
        #(apb_delay_ps / 1000.0);
        apb_reset_pulse(apb_reset_ns);
      end
    join
    if (withdraw) begin
      fill_id = send_fill(refill);
    end
    wait_fill_accepted(fill_id);
    if (!invalidate_accepted_at.exists(invalidate_id) || invalidate_accepted_at[invalidate_id] != offered + 1) begin
      fail($sformatf("%s: invalidate offered from edge %0d not accepted at the edge after", what, offered));
    end
    if (fill_accepted_at[fill_id] != released + 4) begin
      fail($sformatf("%s: refill accepted at edge %0d, not R+3 = %0d", what, fill_accepted_at[fill_id], released + 4));
    end
    cycles(6);
    expect_probe(lookup_of(addr, way_mode), withdraw, {what, ", lookup after the reset"});
    if (both) begin
      wait_core_reset_cleared();
      check_register(REG_WAY_DISABLE, 32'h0, {what, ", WAY_DISABLE after it"});
    end
  endtask

  // new clk period from the next rising edge
  task automatic set_clock(real period);
    drain();
    @(posedge clk);
    #(0.01);
    period_ns = period;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    core_reset_ns = 45.0 * period_ns;
    if (core_reset_ns < 40.0) begin
      core_reset_ns = 40.0;
    end
    apb_reset_ns = 5.0 * period_ns;
    if (apb_reset_ns < 40.0) begin
      apb_reset_ns = 40.0;
    end
    @(posedge clk);
    clk_phase_ns = $realtime;
    cycles(4);
  endtask

  // A register-file reset in pclk cycle k of a CMD or WAY_DISABLE write. The core may still take the
  // request for a few clk cycles after the reset has lowered it, and must then carry out the written
  // command: a WAY_DISABLE write leaves the old mask and the lines, or the new mask after a flush. MBIST
  // is seen from the request ports, still held 60 cycles after the reset, and a core reset ends it.
  // A reset of the minimum length lets the core finish loading the mask and the snapshot before the
  // register file leaves it, so the first reads after it already return the final values.
  task automatic abandoned_write(logic [11:0] addr, logic [31:0] value, int k, int set_index);
    logic [WAYS-1:0] old = model.way_mask;
    logic [31:0] first;
    logic [31:0] later;
    logic [31:0] data;
    logic [31:0] snapshot_before;
    logic [31:0] snapshot_first;
    logic [31:0] snapshot_later;
    int held = 0;
    bit done = 0;
    bit marched;
    int wanted;
    int hits = 0;
    bit slverr;
    bit aborted;
    string name = $sformatf("WAY_DISABLE write of %h", value);
    string what;
    if (addr == REG_CMD && value == CMD_MBIST) begin
      name = "CMD write of MBIST start";
    end else if (addr == REG_CMD && value == CMD_SNAPSHOT) begin
      name = "CMD write of snapshot";
    end else if (addr == REG_CMD) begin
      name = $sformatf("CMD write of %h", value);
    end
    what = $sformatf("register-file reset in pclk cycle %0d of a %s, clk at %0.3f ns, presetn %0.1f ns", k, name,
                     period_ns, apb_reset_ns);
    read_register(REG_FILLS, snapshot_before);
    fork
      begin
        fork
          if (addr == REG_CMD) begin
            apb_write(REG_CMD, value, slverr, aborted);
          end else begin
            write_way_disable(value, 4'hF, slverr, aborted);
          end
          begin
            @(apb_setup_event);
            #(k * 10.0 + 1.5 + 0.41 * (k % 19));
            apb_reset_pulse(apb_reset_ns);
          end
        join
        if (!presetn) begin
          @(posedge presetn);
        end
        read_register(REG_WAY_DISABLE, first);
        read_register(REG_FILLS, snapshot_first);
        cycles(60);
        read_register(REG_WAY_DISABLE, later);
        read_register(REG_FILLS, snapshot_later);
        done = 1;
      end
      begin
        @(apb_setup_event);
        while (!done) begin
          @(negedge clk);
          held += int'(!ports_free());
        end
      end
    join
    marched = held >= 50;
    if (marched) begin
      core_reset_pulse(core_reset_ns);
      wait_core_ready();
      wait_core_reset_cleared();
    end
    drain();
    read_register(REG_WAY_DISABLE, data);
    if (first !== later || first !== data) begin
      fail($sformatf("%s: WAY_DISABLE read %h first after the reset, then %h and %h", what, first, later, data));
    end
    if (snapshot_first !== snapshot_later) begin
      fail($sformatf("%s: snapshot FILLS read %0d first after the reset and %0d later", what, snapshot_first, snapshot_later));
    end
    if (snapshot_first !== snapshot_before && (value == CMD_MBIST || snapshot_first !== model.fills)) begin
      fail($sformatf("%s: snapshot FILLS reads %0d, neither the old %0d nor the %0d counted", what, snapshot_first,
                     snapshot_before, model.fills));
    end
    if (addr == REG_WAY_DISABLE && (data !== {20'b0, old}) != (snapshot_first !== snapshot_before)) begin
      fail($sformatf("%s: WAY_DISABLE reads %h and snapshot FILLS %0d, one carried out without the other", what, data,
                     snapshot_first));
    end
    if (!aborted && slverr) begin
      fail({what, ": write completed with pslverr"});
    end
    if (marched && value != CMD_MBIST) begin
      fail({what, ": MBIST ran"});
    end
    if (!aborted && value == CMD_MBIST && !marched) begin
      fail({what, ": write completed, but MBIST did not run"});
    end
    abandoned_cases++;
    abandoned_mbist += int'(addr == REG_CMD && value == CMD_MBIST);
    abandoned_snapshots += int'(addr == REG_CMD && value == CMD_SNAPSHOT);
    abandoned_way_writes += int'(addr == REG_WAY_DISABLE);
    abandoned_completed += int'(!aborted);
    if (marched) begin
      abandoned_marches++;
    end
    if (data !== {20'b0, old}) begin
      abandoned_masks++;
    end
    if (addr == REG_CMD) begin
      if (data !== {20'b0, old}) begin
        fail($sformatf("%s: WAY_DISABLE reads %h, not %h", what, data, old));
      end
      wanted = marched ? 0 : 2;
    end else begin
      if (!aborted && data !== value) begin
        fail($sformatf("%s: write completed, but WAY_DISABLE reads %h", what, data));
      end
      settle_way_window(old, value[WAYS-1:0], data, what);
      wanted = model.way_mask == old ? 2 : 0;
    end

    // lines left by the command, which the model then follows
    model.uncertain[set_index] = model.valid[set_index];
    for (int i = 0; i < 2; i++) begin
      bit hit;
      probe(lookup_of(way_addr(set_index, i), way_mode), hit);
      hits += int'(hit);
    end
    if (hits != wanted) begin
      fail($sformatf("%s: %0d of 2 lines hit after it, not %0d, with WAY_DISABLE at %h and the ports held %0d cycles", what,
                     hits, wanted, data, held));
    end
  endtask

  // A flush that the core has taken waits behind a sweep when a register-file reset of minimum length
  // abandons its write, and a WAY_DISABLE write follows at once. The core must see the request low in
  // the reset, so the flush's acknowledge never completes the new write: that write completes with
  // its effect or with pslverr. The abandoned flush still runs, so the line is gone.
  task automatic waiting_flush(int set_index, int shift);
    fill_request_t line = way_line(set_index, 0);
    logic [WAYS-1:0] old = model.way_mask;
    logic [31:0] data;
    int strobe_id;
    int waited = 0;
    bit slverr;
    bit aborted;
    string what = $sformatf("WAY_DISABLE write after a %0.1f ns register-file reset during a flush behind a sweep, clk at %0.3f ns, shift %0d",
                            apb_reset_ns, period_ns, shift);
    sweep_figure_skip = 1;
    fill_and_settle(line);
    drain();
    @(posedge clk);
    model.open_flush_window();
    strobe_id = send_lookup(lookup_of(line.addr, way_mode, 0, 1));
    wait_lookup_accepted(strobe_id);
    fork
      apb_write(REG_CMD, CMD_FLUSH, slverr, aborted);
      begin
        @(apb_setup_event);
        #(8.0 * period_ns + shift * period_ns / 5.0);
        if (!sweep_active || edge_now - sweep_start > 30) begin
          fail({what, ": register-file reset too late in the sweep to find the flush waiting"});
        end
        apb_reset_pulse(apb_reset_ns);
      end
    join
    if (!aborted) begin
      fail({what, ": flush write completed across the reset"});
    end
    if (!presetn) begin
      @(posedge presetn);
    end

    // the write waits in its access phase until the register file leaves reset
    model.open_mask_window(12'h001);
    way_window = 1;
    apb_write(REG_WAY_DISABLE, 32'h001, slverr, aborted);
    drain();
    while (!ports_free()) begin
      @(posedge clk);
      if (++waited > 1000) begin
        fail({what, ": request ports never returned"});
        finish_run();
      end
    end
    read_register(REG_WAY_DISABLE, data);
    if (aborted) begin
      fail({what, ": write abandoned"});
    end else if (!slverr && data !== 32'h001) begin
      fail($sformatf("%s: write completed without pslverr, but WAY_DISABLE reads %h", what, data));
    end else if (slverr && data !== {20'b0, old}) begin
      fail($sformatf("%s: write completed with pslverr, but WAY_DISABLE reads %h", what, data));
    end
    if (way_window) begin
      settle_way_window(old, 12'h001, data, what);
    end
    model.way_mask = data[WAYS-1:0];
    model.clear_lines();
    model.flush_window = 0;
    sweep_figure_skip = 0;
    expect_probe(lookup_of(line.addr, way_mode), 0, {what, ", line after both commands"});
  endtask

  // register-file resets in each pclk cycle of CMD and WAY_DISABLE writes, or of CMD writes alone
  function automatic void plan_abandoned(int period_ps, int count, bit commands_only = 0);
    logic [31:0] values [3] = '{CMD_MBIST, CMD_SNAPSHOT, 32'h0};
    add(STEP_CLOCK, 0, period_ps);
    if (!commands_only) begin
      add_mask(32'h00F, "ways 0 to 3 out before abandoned writes");
    end
    for (int k = 0; k < count; k++) begin
      for (int kind = 0; kind < (commands_only ? 2 : 3); kind++) begin
        add_fill(50, 0, 2);
        add(STEP_ABANDON, 50, k, kind, -1, -1, values[kind]);
      end
      add(STEP_FLUSH);
      add_ways(51, "mask after a register-file reset during its write");
    end
    add(STEP_ABANDON, 0, -1);
    add(STEP_CLOCK, 0, 901);
  endfunction

  // fills dropped through a core reset, alone and with a register-file reset up to 2 ns later
  function automatic void plan_drops();
    add(STEP_DROP, 36, 0, 0);
    add(STEP_DROP, 37, 1, 0);
    add(STEP_DROP, 38, 0, 1);
    add(STEP_DROP, 39, 0, 0, 1, 0);
    add(STEP_DROP, 40, 1, 0, 1, 0);
    add(STEP_DROP, 41, 0, 0, 1, 900);
    add(STEP_DROP, 42, 1, 0, 1, 1300);
    add(STEP_DROP, 43, 0, 0, 1, 2000);
    add(STEP_DROP, 44, 1, 0, 1, 2000);
    add(STEP_DROP, 45, 0, 1, 1, 0);
    add(STEP_FLUSH);
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "fills dropped through a core reset");
  endfunction

  // both resets together, with a fill held on offer through them
  function automatic void plan_both();
    add(STEP_BOTH, 27);
    add_expect(27, 0, 1, 0, "line of a fill held on offer through both resets");
    add_ways(28, "every way back after both resets");
  endfunction

  function automatic void plan_resets();
    // core reset alone keeps the mask, and the first fill after it avoids the ways out
    add_mask(32'h003, "ways 0 and 1 out before a core reset");
    add_fill(20, 0, 4);
    add(STEP_CORE_FIRST, 21);
    add_register(32'h003, "WAY_DISABLE after a core reset");
    add_expect(20, 0, 4, 0, "line after a core reset");
    add_fill(21, 1, -2);
    add_expect(21, 0, -1, -1, "set whose first line came just after a core reset", -2);
    add(STEP_CORE_REFUSED);
    add_register(32'h003, "WAY_DISABLE after a write refused during a core reset");

    // register-file reset alone keeps lines and mask
    add_fill(26, 0, -2);
    add(STEP_APB_ALONE, 26);
    add_expect(26, 20, 1, 1, "line filled in the first cycle after a register-file reset");
    add_expect(26, 0, 21, -1, "set after a register-file reset", -2);

    plan_both();

    // each reset alone in each pclk cycle of a write
    for (int k = 0; k < 12; k++) begin
      add(STEP_CORE_WRITE, 0, k);
      add_ways(30 + k % 4, "mask after a core reset during its write");
    end
    for (int k = 0; k < 12; k++) begin
      add(STEP_FLUSH);
      add_fill(44, 0, -2);
      add(STEP_APB_WRITE, 44, k);
      add(STEP_FLUSH);
      add_ways(45 + k % 4, "mask after a register-file reset during its write");
    end
    add(STEP_CORE_WRITE, 0, -1);

    // abandoned requests that a slow core clock takes late
    plan_abandoned(901, 12);
    plan_abandoned(23000, 29);
    plan_abandoned(7000, 14);
    add_mask(32'h0, "every way back after the resets");

    // a flush waiting for a sweep, abandoned at a clk slower than the old presetn length
    add(STEP_CLOCK, 0, 50000);
    for (int shift = 0; shift < 5; shift++) begin
      add(STEP_WAITING, 52, shift);
      add_mask(32'h0, "every way back after a waiting flush was abandoned");
    end
    add(STEP_CLOCK, 0, 901);
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable resets");
  endfunction

  // one round of random traffic around a write of a random mask, fills held back while it runs
  task automatic random_round();
    logic [WAYS-1:0] value;
    logic [3:0] strb = $urandom_range(3) == 0 ? 4'($urandom) : 4'hF;
    bit slverr;
    bit aborted;
    case ($urandom_range(7))
      0, 1, 2: value = WAYS'(1) << $urandom_range(WAYS - 1);
      3: value = '1;
      4: value = ~(WAYS'(1) << $urandom_range(WAYS - 1));
      5: value = model.way_mask;
      default: value = WAYS'($urandom);
    endcase
    traffic_on = 1;
    cycles(1000);
    fill_percent = 0;
    while (fill_pending || fill_queue.size() > 0) begin
      @(posedge clk);
    end
    cycles(6);
    write_way_disable({20'($urandom), value}, strb, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("random WAY_DISABLE write: pslverr %b aborted %b", slverr, aborted));
    end
    cycles(2);
    fill_percent = 15;
    cycles($urandom_range(200));
    traffic_on = 0;
    drain();
  endtask

  function automatic void plan_random();
    for (int round = 0; round < 10; round++) begin
      add(STEP_RANDOM);
      add(STEP_REGISTER, 0, 0, 0, -1, -1, 32'hFFFF_FFFF, "WAY_DISABLE in random traffic");
      if (round % 3 == 2) begin
        add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable random");
      end
    end
    add_mask(32'h0, "every way back after random traffic");
    add(STEP_TRAFFIC, 0, 0, 500);
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "way disable random end");
  endfunction

  // MBIST finds the faulty macros, software takes their ways out of service as the integration
  // notes give it, and MBIST still tests them
  task automatic repair();
    logic [31:0] status;
    logic [31:0] cycles_count;
    logic [31:0] held;
    logic [47:0] flags;
    logic [47:0] later;
    logic [WAYS-1:0] failing = '0;
    bit skip = $test$plusargs("skip_disable");
    bit slverr;
    bit aborted;

    // the model keeps no fault, so a line written into a faulty macro shows as a wrong delivery
    model.configure_fault('0, -1, 0);
    set_enable(0);
    for (int run = 0; run < 2; run++) begin
      start_mbist();
      finish_mbist(status, cycles_count, later);
      if (run == 0) begin
        flags = later;
        if (status[2] !== 1'b1) begin
          fail($sformatf("MBIST of a faulty macro passed: MBIST_STATUS %h", status));
        end
        for (int m = 0; m < MACROS; m++) begin
          if (flags[m]) begin
            failing[m / 4] = 1;
          end
        end
        if (!failing[status[8:3] / 4]) begin
          fail($sformatf("first failing macro %0d is not among the fail flags %h", status[8:3], flags));
        end
        $display("MBIST fail flags %h, first failing macro %0d, ways to take out of service %h", flags, status[8:3], failing);
        read_register(REG_WAY_DISABLE, held);
        if (skip) begin
          $display("WAY_DISABLE write left out");
        end else begin
          write_way_disable(held | {20'b0, failing}, 4'hF, slverr, aborted);
          if (slverr || aborted) begin
            fail($sformatf("WAY_DISABLE write of the failing ways: pslverr %b aborted %b", slverr, aborted));
          end
        end
      end else if (later !== flags) begin
        fail($sformatf("MBIST with the failing ways out of service reported fail flags %h, not %h", later, flags));
      end
    end
    set_enable(1);
  endtask

  function automatic void plan_repair();
    add(STEP_REPAIR);
    add(STEP_REGISTER, 0, 0, 0, -1, -1, 32'hFFFF_FFFF, "WAY_DISABLE after the repair");

    // every way in service of sixteen sets in use, and the ways taken in turn
    for (int s = 0; s < 32; s++) begin
      add_fill(s * 2, 0, WAYS + 2);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 32; s++) begin
        add_expect(s * 2, 0, WAYS + 2, -1, "workload after the repair");
      end
    end
    add(STEP_COUNTERS, 0, 0, 0, -1, -1, '0, "after the repair");
  endfunction

  task automatic run_plan();
    while (plan.size() > 0) begin
      step_t item = plan.pop_front();
      case (item.kind)
        STEP_FILL: fill_lines(item.set_index, item.first, step_count(item.count));
        STEP_EXPECT: expect_lines(item.set_index, item.first, step_count(item.count), item.wanted,
                                  item.total == -2 ? ways_in_service() : item.total, item.text);
        STEP_MASK: begin
          bit slverr;
          bit aborted;
          drain();
          write_way_disable(item.value, item.strb, slverr, aborted);
          if (slverr || aborted) begin
            fail($sformatf("%s: WAY_DISABLE write of %h with pstrb %b: pslverr %b aborted %b",
                           item.text, item.value, item.strb, slverr, aborted));
          end
          drain();
          resync_turn();
          plan.push_front(step_of(STEP_REGISTER, 0, 0, 0, -1, -1, 32'hFFFF_FFFF, item.text));
        end
        STEP_REGISTER: check_register(REG_WAY_DISABLE, item.value == 32'hFFFF_FFFF ? {20'b0, model.way_mask} : item.value, item.text);
        STEP_SNAPSHOT: begin
          logic [31:0] counts [4];
          for (int i = 0; i < 4; i++) begin
            read_register(REG_LOOKUPS + 12'(4 * i), counts[i]);
          end
          if (counts[0] != model.lookups || counts[1] != model.hits || counts[2] != model.fills || counts[3] != model.invalidates) begin
            fail($sformatf("snapshot of a WAY_DISABLE write: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", counts[0], counts[1],
                           counts[2], counts[3], model.lookups, model.hits, model.fills, model.invalidates));
          end
        end
        STEP_COUNTERS: check_counters(item.text);
        STEP_FLUSH: flush_clean();
        STEP_TURNS: begin
          if (model.turns_taken < item.count) begin
            fail($sformatf("only %0d fills took a way in turn", model.turns_taken));
          end
        end
        STEP_RACE: begin
          if (item.count >= 0) begin
            race_way(item.wanted, item.first, item.count);
          end else begin
            $display("way disable races: %0d lookups and %0d fills accepted after a write completed", way_after_lookups, way_after_fills);
            if (way_after_lookups == 0 || way_after_fills == 0) begin
              fail("no lookup or fill was accepted just after a WAY_DISABLE write completed");
            end
          end
        end
        STEP_MBIST: mbist_ways(item.value);
        STEP_CORE_FIRST: core_first(item.set_index);
        STEP_CORE_REFUSED: core_refused();
        STEP_APB_ALONE: apb_alone(item.set_index);
        STEP_BOTH: both_resets(item.set_index);
        STEP_CORE_WRITE: begin
          if (item.first >= 0) begin
            core_reset_write(item.first);
          end else begin
            $display("way disable resets: %0d writes ended with pslverr at a core reset, %0d abandoned at a register-file reset",
                     way_error_cases, way_aborted_cases);
            if (way_error_cases == 0 || way_aborted_cases == 0) begin
              fail("no WAY_DISABLE write met a reset of its handshake");
            end
          end
        end
        STEP_APB_WRITE: apb_reset_write(item.first, item.set_index);
        STEP_RANDOM: random_round();
        STEP_TRAFFIC: random_phase_traffic(item.count);
        STEP_REPAIR: repair();
        STEP_DROP: drop_reset(item.set_index, item.first, item.count, item.wanted == 1, item.total < 0 ? 0 : item.total);
        STEP_CLOCK: set_clock(item.first / 1000.0);
        STEP_WAITING: waiting_flush(item.set_index, item.first);
        STEP_ABANDON: begin
          logic [31:0] value = item.value;
          if (item.count == 2) begin
            value = model.way_mask == 12'h00F ? 32'h0F0 : 32'h00F;
          end
          if (item.first >= 0) begin
            abandoned_write(item.count == 2 ? REG_WAY_DISABLE : REG_CMD, value, item.first, item.set_index);
          end else begin
            $display("abandoned writes with clk at %0.3f ns: %0d cases (MBIST start %0d, snapshot %0d, WAY_DISABLE %0d), %0d completed before the reset",
                     period_ns, abandoned_cases, abandoned_mbist, abandoned_snapshots, abandoned_way_writes, abandoned_completed);
            $display("abandoned writes with clk at %0.3f ns: MBIST ran in %0d, WAY_DISABLE took the written value in %0d",
                     period_ns, abandoned_marches, abandoned_masks);
            if (abandoned_mbist == 0 || abandoned_snapshots == 0) begin
              fail($sformatf("no register-file reset met a CMD write of MBIST start and of snapshot with clk at %0.3f ns", period_ns));
            end
            abandoned_cases = 0;
            abandoned_marches = 0;
            abandoned_masks = 0;
            abandoned_mbist = 0;
            abandoned_snapshots = 0;
            abandoned_way_writes = 0;
            abandoned_completed = 0;
          end
        end
        default: fail("bench: unknown step");
      endcase
    end
  endtask

  // a core reset of minimum length puts the turn pointer back to way 0, which the model follows
  task automatic resync_turn();
    if (model.turn_uncertain) begin
      core_reset_pulse(core_reset_ns);
      wait_core_ready();
      wait_core_reset_cleared();
      cycles(4);
    end
  endtask

  // +part=NAME runs one part of a plan after the start-up alone
  string part_name = "";

  task automatic way_disable_cases();
    way_tag = TAG_BITS'({$urandom, $urandom});
    way_mode = {7'($urandom_range(127)), 5'b00001};
    garbage_on = 1;
    ready_percent = 100;
    stall_per_mille = 0;
    traffic_on = 0;
    plan.delete();
    case (part_name)
      "drops": plan_drops();
      "both": plan_both();
      "abandoned": begin
        plan_abandoned(901, 12);
        plan_abandoned(23000, 29);
        add_mask(32'h0, "every way back after the abandoned writes");
      end
      "commands": begin
        plan_abandoned(901, 12, 1);
        plan_abandoned(23000, 29, 1);
      end
      "": ;
      default: fail($sformatf("unknown part %s", part_name));
    endcase
    case (part_name == "" ? test_name : "")
      "control": plan_control();
      "stalls": plan_races(0, 8);
      "invalidate": begin
        plan_races(1, 4);
        plan_drops();
      end
      "revalidation": plan_races(2, 4);
      "mbist": plan_mbist();
      "resets": plan_resets();
      "random": begin
        ready_percent = 85;
        stall_per_mille = 20;
        strobe_per_mille = 3;
        setup_pools();
        plan_random();
      end
      "fault": plan_repair();
      default: ;
    endcase
    if (plan.size() > 0) begin
      drain();
      run_plan();
    end
  endtask

  initial begin

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "idle": watchdog_ns = 20000.0;
      "resets": watchdog_ns = 1000000.0;
      default: watchdog_ns = 400000.0;
    endcase
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    case (part_name == "" ? test_name : "part")
      "part": start_up();
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "invalidate": test_invalidate();
      "stalls": test_stalls();
      "control": test_control();
      "revalidation": test_revalidate();
      "mbist": test_mbist();
      "fault": test_fault();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    way_disable_cases();
    drain();
    finish_run();
  end

endmodule
