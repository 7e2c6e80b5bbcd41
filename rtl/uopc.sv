module uopc
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic lkp_valid,
  output logic lkp_ready,
  input  logic [ADDR_BITS-1:0] lkp_addr,
  input  logic [MODE_BITS-1:0] lkp_mode,
  input  logic lkp_mode_change,
  input  logic lkp_thread,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [ADDR_BITS-1:0] fill_addr,
  input  logic [MODE_BITS-1:0] fill_mode,
  input  logic [UOPS_BITS-1:0] fill_uops,
  input  logic [IMM_BITS-1:0] fill_imm,
  input  logic [LENS_BITS-1:0] fill_len,
  input  logic [PREFIX_BITS-1:0] fill_prefix,
  input  logic inv_valid,
  output logic inv_ready,
  input  logic [ADDR_BITS-1:0] inv_addr,
  output logic dlv_valid,
  input  logic dlv_ready,
  output logic [UOPS_BITS-1:0] dlv_uops,
  output logic [IMM_BITS-1:0] dlv_imm,
  output logic [LENS_BITS-1:0] dlv_len,
  output logic [PREFIX_BITS-1:0] dlv_prefix,
  output logic [ADDR_BITS-1:0] dlv_next_addr,
  output logic dlv_hit,
  output logic dlv_thread,
  output logic [COUNT_BITS-1:0] dlv_count,
  output logic dlv_error,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst;
  logic out_of_reset;
  logic apb_rst;
  logic apb_out_of_reset;

  // register file and commands
  logic command_request;
  logic [1:0] command_code;
  logic command_acknowledge;
  logic enable_pclk;
  logic enable;
  logic flush_start;
  logic flush_clear;
  logic flush_done;
  logic mbist_start;
  logic [319:0] snapshot;
  logic hit_delivered;

  // mbist
  logic mbist_hold;
  logic bist_select;
  logic [SET_BITS-1:0] bist_addr;
  logic bist_read;
  logic bist_write;
  logic bist_enable;
  logic bist_background;
  logic bist_checker;
  logic clear_lines;
  logic mbist_busy;
  logic mbist_done;
  logic mbist_fail;
  logic [MACROS-1:0] mbist_fail_flags;
  logic [5:0] first_fail_macro;
  logic [5:0] first_fail_address;
  logic [3:0] first_fail_element;
  logic first_fail_background;
  logic [31:0] mbist_cycles;
  logic core_idle;

  // scheduler
  logic lookup_accept;
  logic strobe_accept;
  logic fill_accept;
  logic fill_start;
  logic invalidate_accept;
  logic lookup_issue;
  logic lookup_access;
  logic lookup_compare;
  logic deliver;
  logic [SET_BITS-1:0] array_set;
  logic [WAYS-1:0] array_enable;
  logic tag_read;
  logic [WAYS-1:0] way_write;
  logic [SET_BITS-1:0] read_set;
  logic [SET_BITS-1:0] result_set;

  // request copies
  logic [SET_BITS-1:0] request_set;
  logic [TAG_BITS-1:0] compare_tag;
  logic [OFFSET_BITS-1:0] compare_offset;
  logic [MODE_BITS-1:0] compare_mode;
  logic [LOW_BITS-1:0] compare_low;
  logic [HIGH_BITS-1:0] compare_high;
  logic [HIGH_BITS-1:0] compare_high_next;
  logic compare_thread;

  // arrays and way registers
  logic [MACROS-1:0] read_issue;
  logic [WAYS*DATA_BITS-1:0] data0_rdata;
  logic [WAYS*DATA_BITS-1:0] data1_rdata;
  logic [WAYS*TAGW_BITS-1:0] tag_rdata;
  logic [WAYS*LENW_BITS-1:0] len_rdata;
  logic [WAYS*WAY_BITS-1:0] way_data;
  logic [WAYS*TAG_BITS-1:0] way_tag;
  logic [WAYS*MODE_BITS-1:0] way_mode;
  logic [WAYS*OFFSET_BITS-1:0] way_offset;
  logic [WAYS-1:0] way_crossing;

  // lookup results
  logic [WAYS-1:0] parity_good;
  logic [WAYS-1:0] parity_bad;
  logic [3:0] parity_errors;
  logic [WAYS-1:0] hit_ways;
  logic tag_check;
  logic [UOPS_BITS-1:0] result_uops;
  logic [IMM_BITS-1:0] result_imm;
  logic [LENS_BITS-1:0] result_len;
  logic [PREFIX_BITS-1:0] result_prefix;
  logic [ADDR_BITS-1:0] result_next_addr;
  logic [COUNT_BITS-1:0] result_count;
  logic result_hit;
  logic result_error;

  // fill, invalidate, sweep
  logic [3:0] fill_stage;
  logic [SET_BITS-1:0] fill_set;
  logic [WAYS-1:0] fill_way;
  logic [WAYS-1:0] write_way;
  logic [DATA_BITS-1:0] data0_wdata;
  logic [DATA_BITS-1:0] data1_wdata;
  logic [TAGW_BITS-1:0] tag_wdata;
  logic [LENW_BITS-1:0] len_wdata;
  logic [3:0] invalidate_stage;
  logic [SET_BITS-1:0] invalidate_set;
  logic [WAYS-1:0] invalidate_clear;
  logic sweep_busy;
  logic sweep_busy_next;
  logic sweep_read;
  logic [SET_BITS-1:0] sweep_set;
  logic sweep_compare;
  logic [WAYS-1:0] sweep_clear;

  // line state
  logic [WAYS-1:0] clear_ways;
  logic [WAYS-1:0] read_valid;
  logic [WAYS-1:0] result_nru;
  logic clear_all;
  logic mask_rst;
  logic mask_out_of_reset;
  logic [WAYS-1:0] way_disable;
  logic [WAYS-1:0] way_mask;

  // chains are stitched in layout
  assign scan_out = '0;

  uopc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst),
    .out_of_reset(out_of_reset)
  );

  uopc_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst(apb_rst),
    .out_of_reset(apb_out_of_reset)
  );

  // the register-file reset as clk sees it, which clears the way mask together with the core reset
  uopc_reset_sync u_mask_reset (
    .clk(clk),
    .rst_n_in(presetn),
    .rst(mask_rst),
    .out_of_reset(mask_out_of_reset)
  );

  uopc_regfile u_regfile (
    .pclk(pclk),
    .rst(apb_rst),
    .ready_gate(apb_out_of_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_out_of_reset(out_of_reset),
    .request(command_request),
    .command(command_code),
    .acknowledge(command_acknowledge),
    .enable_pclk(enable_pclk),
    .enable(enable),
    .way_disable(way_disable),
    .way_mask(way_mask),
    .snapshot(snapshot)
  );

  assign hit_delivered = deliver & dlv_hit;

  uopc_command u_command (
    .clk(clk),
    .rst(rst),
    .apb_rst(mask_rst),
    .scan_en(scan_en),
    .request(command_request),
    .command(command_code),
    .acknowledge(command_acknowledge),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .mbist_start(mbist_start),
    .enable_pclk(enable_pclk),
    .enable(enable),
    .way_disable(way_disable),
    .way_mask(way_mask),
    .event_lookup(lookup_accept),
    .event_hit(hit_delivered),
    .event_fill(fill_accept),
    .event_invalidate(invalidate_accept),
    .event_revalidation(strobe_accept),
    .event_parity_errors(parity_errors),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_flags(mbist_fail_flags),
    .mbist_first_fail_macro(first_fail_macro),
    .mbist_first_fail_address(first_fail_address),
    .mbist_first_fail_element(first_fail_element),
    .mbist_first_fail_background(first_fail_background),
    .mbist_cycles(mbist_cycles),
    .snapshot(snapshot)
  );

  uopc_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(mbist_start),
    .core_idle(core_idle),
    .hold(mbist_hold),
    .select(bist_select),
    .bist_addr(bist_addr),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_background(bist_background),
    .bist_checker(bist_checker),
    .way_data(way_data),
    .clear_lines(clear_lines),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .fail_flags(mbist_fail_flags),
    .first_fail_macro(first_fail_macro),
    .first_fail_address(first_fail_address),
    .first_fail_element(first_fail_element),
    .first_fail_background(first_fail_background),
    .cycles(mbist_cycles)
  );

  assign bist_enable = bist_read | bist_write;

  uopc_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .apb_rst(mask_rst),
    .out_of_reset(out_of_reset),
    .lkp_valid(lkp_valid),
    .lkp_mode_change(lkp_mode_change),
    .lkp_ready(lkp_ready),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .deliver(deliver),
    .lookup_accept(lookup_accept),
    .strobe_accept(strobe_accept),
    .fill_accept(fill_accept),
    .fill_start(fill_start),
    .invalidate_accept(invalidate_accept),
    .lookup_issue(lookup_issue),
    .lookup_access(lookup_access),
    .lookup_compare(lookup_compare),
    .fill_stage(fill_stage),
    .invalidate_stage(invalidate_stage),
    .sweep_busy(sweep_busy),
    .sweep_busy_next(sweep_busy_next),
    .sweep_read(sweep_read),
    .mbist_start(mbist_start),
    .mbist_hold(mbist_hold),
    .flush_start(flush_start),
    .flush_clear(flush_clear),
    .flush_done(flush_done),
    .core_idle(core_idle),
    .request_set(request_set),
    .fill_set(fill_set),
    .invalidate_set(invalidate_set),
    .sweep_set(sweep_set),
    .fill_way(write_way),
    .array_set(array_set),
    .array_enable(array_enable),
    .tag_read(tag_read),
    .way_write(way_write),
    .read_set(read_set),
    .result_set(result_set)
  );

  uopc_request u_request (
    .clk(clk),
    .scan_en(scan_en),
    .load_request(lookup_accept),
    .load_issue(lookup_issue),
    .load_compare(lookup_access),
    .lkp_addr(lkp_addr),
    .lkp_mode(lkp_mode),
    .lkp_thread(lkp_thread),
    .request_set(request_set),
    .compare_tag(compare_tag),
    .compare_offset(compare_offset),
    .compare_mode(compare_mode),
    .compare_low(compare_low),
    .compare_high(compare_high),
    .compare_high_next(compare_high_next),
    .compare_thread(compare_thread)
  );

  // arrays
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    uopc_ram_data u_data0 (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .bist_select(bist_select),
      .addr(array_set),
      .ce(array_enable[w]),
      .we(way_write[w]),
      .wdata(data0_wdata),
      .bist_addr(bist_addr),
      .bist_ce(bist_enable),
      .bist_we(bist_write),
      .bist_background(bist_background),
      .bist_checker(bist_checker),
      .rdata(data0_rdata[w * DATA_BITS +: DATA_BITS]),
      .read_issue(read_issue[w * 4 + KIND_DATA0])
    );

    uopc_ram_data u_data1 (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .bist_select(bist_select),
      .addr(array_set),
      .ce(array_enable[w]),
      .we(way_write[w]),
      .wdata(data1_wdata),
      .bist_addr(bist_addr),
      .bist_ce(bist_enable),
      .bist_we(bist_write),
      .bist_background(bist_background),
      .bist_checker(bist_checker),
      .rdata(data1_rdata[w * DATA_BITS +: DATA_BITS]),
      .read_issue(read_issue[w * 4 + KIND_DATA1])
    );

    uopc_ram_tag u_tag (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .bist_select(bist_select),
      .raddr(array_set),
      .ren(tag_read),
      .waddr(array_set),
      .wen(way_write[w]),
      .wdata(tag_wdata),
      .bist_addr(bist_addr),
      .bist_ren(bist_read),
      .bist_wen(bist_write),
      .bist_background(bist_background),
      .bist_checker(bist_checker),
      .rdata(tag_rdata[w * TAGW_BITS +: TAGW_BITS]),
      .read_issue(read_issue[w * 4 + KIND_TAG])
    );

    uopc_ram_len u_len (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .bist_select(bist_select),
      .addr(array_set),
      .ce(array_enable[w]),
      .we(way_write[w]),
      .wdata(len_wdata),
      .bist_addr(bist_addr),
      .bist_ce(bist_enable),
      .bist_we(bist_write),
      .bist_background(bist_background),
      .bist_checker(bist_checker),
      .rdata(len_rdata[w * LENW_BITS +: LENW_BITS]),
      .read_issue(read_issue[w * 4 + KIND_LEN])
    );
  end

  // parity is checked by every tag read except the fill's
  assign tag_check = lookup_compare | invalidate_stage[2] | invalidate_stage[3] | sweep_compare;

  uopc_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_issue(read_issue),
    .data0_rdata(data0_rdata),
    .data1_rdata(data1_rdata),
    .tag_rdata(tag_rdata),
    .len_rdata(len_rdata),
    .compare_tag(compare_tag),
    .compare_offset(compare_offset),
    .compare_mode(compare_mode),
    .compare_low(compare_low),
    .compare_high(compare_high),
    .compare_high_next(compare_high_next),
    .enable(enable),
    .lookup_compare(lookup_compare),
    .tag_check(tag_check),
    .read_valid(read_valid),
    .way_data(way_data),
    .way_tag(way_tag),
    .way_mode(way_mode),
    .way_offset(way_offset),
    .way_crossing(way_crossing),
    .parity_good(parity_good),
    .parity_bad(parity_bad),
    .parity_errors(parity_errors),
    .hit_ways(hit_ways),
    .result_uops(result_uops),
    .result_imm(result_imm),
    .result_len(result_len),
    .result_prefix(result_prefix),
    .result_next_addr(result_next_addr),
    .result_count(result_count),
    .result_hit(result_hit),
    .result_error(result_error)
  );

  uopc_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .out_of_reset(out_of_reset),
    .write(lookup_compare),
    .result_uops(result_uops),
    .result_imm(result_imm),
    .result_len(result_len),
    .result_prefix(result_prefix),
    .result_next_addr(result_next_addr),
    .result_count(result_count),
    .result_hit(result_hit),
    .result_thread(compare_thread),
    .result_error(result_error),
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
    .deliver(deliver)
  );

  uopc_fill u_fill (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fill_start(fill_start),
    .fill_addr(fill_addr),
    .fill_mode(fill_mode),
    .fill_uops(fill_uops),
    .fill_imm(fill_imm),
    .fill_len(fill_len),
    .fill_prefix(fill_prefix),
    .way_tag(way_tag),
    .way_mode(way_mode),
    .way_offset(way_offset),
    .parity_good(parity_good),
    .read_valid(read_valid),
    .result_nru(result_nru),
    .way_mask(way_mask),
    .fill_stage(fill_stage),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .write_way(write_way),
    .data0_wdata(data0_wdata),
    .data1_wdata(data1_wdata),
    .tag_wdata(tag_wdata),
    .len_wdata(len_wdata)
  );

  uopc_invalidate u_invalidate (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .invalidate_start(invalidate_accept),
    .inv_window(inv_addr[ADDR_BITS-1:OFFSET_BITS]),
    .way_tag(way_tag),
    .way_crossing(way_crossing),
    .invalidate_stage(invalidate_stage),
    .invalidate_set(invalidate_set),
    .invalidate_clear(invalidate_clear)
  );

  uopc_revalidate u_revalidate (
    .clk(clk),
    .rst(rst),
    .strobe_accept(strobe_accept),
    .lkp_mode(lkp_mode),
    .lookup_issue(lookup_issue),
    .fill_stage(fill_stage),
    .way_mode(way_mode),
    .sweep_busy(sweep_busy),
    .sweep_busy_next(sweep_busy_next),
    .sweep_read(sweep_read),
    .sweep_set(sweep_set),
    .sweep_compare(sweep_compare),
    .sweep_clear(sweep_clear)
  );

  assign clear_ways = parity_bad | invalidate_clear | sweep_clear;
  assign clear_all = flush_clear | clear_lines;

  uopc_line_state u_line_state (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_set(read_set),
    .result_set(result_set),
    .clear_ways(clear_ways),
    .hit_ways(hit_ways),
    .fill_write(fill_stage[3]),
    .fill_set(fill_set),
    .fill_way(write_way),
    .clear_all(clear_all),
    .read_valid(read_valid),
    .result_nru(result_nru)
  );

endmodule
