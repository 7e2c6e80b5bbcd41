module uopc_lookup
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [MACROS-1:0] read_issue,
  input  logic [WAYS*DATA_BITS-1:0] data0_rdata,
  input  logic [WAYS*DATA_BITS-1:0] data1_rdata,
  input  logic [WAYS*TAGW_BITS-1:0] tag_rdata,
  input  logic [WAYS*LENW_BITS-1:0] len_rdata,
  input  logic [TAG_BITS-1:0] compare_tag,
  input  logic [OFFSET_BITS-1:0] compare_offset,
  input  logic [MODE_BITS-1:0] compare_mode,
  input  logic [LOW_BITS-1:0] compare_low,
  input  logic [HIGH_BITS-1:0] compare_high,
  input  logic [HIGH_BITS-1:0] compare_high_next,
  input  logic enable,
  input  logic lookup_compare,
  input  logic tag_check,
  input  logic [WAYS-1:0] read_valid,
  output logic [WAYS*WAY_BITS-1:0] way_data,
  output logic [WAYS*TAG_BITS-1:0] way_tag,
  output logic [WAYS*MODE_BITS-1:0] way_mode,
  output logic [WAYS*OFFSET_BITS-1:0] way_offset,
  output logic [WAYS-1:0] way_crossing,
  output logic [WAYS-1:0] parity_good,
  output logic [WAYS-1:0] parity_bad,
  output logic [3:0] parity_errors,
  output logic [WAYS-1:0] hit_ways,
  output logic [UOPS_BITS-1:0] result_uops,
  output logic [IMM_BITS-1:0] result_imm,
  output logic [LENS_BITS-1:0] result_len,
  output logic [PREFIX_BITS-1:0] result_prefix,
  output logic [ADDR_BITS-1:0] result_next_addr,
  output logic [COUNT_BITS-1:0] result_count,
  output logic result_hit,
  output logic result_error
);

  localparam int LINE_BITS = UOPS_BITS + IMM_BITS + LENS_BITS + PREFIX_BITS + ADDR_BITS + COUNT_BITS;

  logic [MACROS-1:0] read_issued;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] seen_bad;
  logic [LINE_BITS-1:0] way_line [WAYS];
  logic [LINE_BITS-1:0] selected;

  function automatic logic [COUNT_BITS-1:0] micro_op_count(logic [LENS_BITS-1:0] len);
    micro_op_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (len[LEN_BITS*i +: LEN_BITS] != '0) begin
        micro_op_count = COUNT_BITS'(i + 1);
      end
    end
  endfunction

  function automatic logic [3:0] ones(logic [WAYS-1:0] ways);
    ones = '0;
    for (int w = 0; w < WAYS; w++) begin
      ones = ones + 4'(ways[w]);
    end
  endfunction

  // each way register group loads one edge after its macro's read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_issue;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic data0_clk;
    logic data1_clk;
    logic tag_clk;
    logic len_clk;
    logic [DATA_BITS-1:0] data0_word;
    logic [DATA_BITS-1:0] data1_word;
    logic [TAGW_BITS-1:0] tag_word;
    logic [LENW_BITS-1:0] len_word;
    logic match;
    logic [LOW_BITS-1:0] length_sum;
    logic [LOW_BITS:0] low_sum;
    logic [ADDR_BITS-1:0] next_addr;

    // way registers
    uopc_clock_gate u_data0_gate (
      .clk(clk),
      .enable(read_issued[w * 4 + KIND_DATA0]),
      .test_enable(scan_en),
      .gated_clk(data0_clk)
    );

    uopc_clock_gate u_data1_gate (
      .clk(clk),
      .enable(read_issued[w * 4 + KIND_DATA1]),
      .test_enable(scan_en),
      .gated_clk(data1_clk)
    );

    uopc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(read_issued[w * 4 + KIND_TAG]),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    uopc_clock_gate u_len_gate (
      .clk(clk),
      .enable(read_issued[w * 4 + KIND_LEN]),
      .test_enable(scan_en),
      .gated_clk(len_clk)
    );

    always_ff @(posedge data0_clk) begin
      data0_word <= data0_rdata[w * DATA_BITS +: DATA_BITS];
    end

    always_ff @(posedge data1_clk) begin
      data1_word <= data1_rdata[w * DATA_BITS +: DATA_BITS];
    end

    always_ff @(posedge tag_clk) begin
      tag_word <= tag_rdata[w * TAGW_BITS +: TAGW_BITS];
    end

    always_ff @(posedge len_clk) begin
      len_word <= len_rdata[w * LENW_BITS +: LENW_BITS];
    end

    assign way_data[w * WAY_BITS +: WAY_BITS] = {len_word, tag_word, data1_word, data0_word};
    assign way_tag[w * TAG_BITS +: TAG_BITS] = tag_word[TAGW_TAG_LSB +: TAG_BITS];
    assign way_mode[w * MODE_BITS +: MODE_BITS] = tag_word[TAGW_MODE_LSB +: MODE_BITS];
    assign way_offset[w * OFFSET_BITS +: OFFSET_BITS] = tag_word[TAGW_OFFSET_LSB +: OFFSET_BITS];
    assign way_crossing[w] = tag_word[TAGW_CROSS_BIT];

    // hit
    assign parity_good[w] = ~^tag_word[TAGW_PARITY_BIT:0];
    assign match = tag_word[TAGW_TAG_LSB +: TAG_BITS] == compare_tag && tag_word[TAGW_OFFSET_LSB +: OFFSET_BITS] == compare_offset && tag_word[TAGW_MODE_LSB +: MODE_BITS] == compare_mode;
    assign hit[w] = read_valid[w] & enable & parity_good[w] & match;
    assign seen_bad[w] = read_valid[w] & ~parity_good[w];

    // next address, whose low sum carries at most once into the high part
    assign length_sum = LOW_BITS'(len_word[3:0]) + LOW_BITS'(len_word[7:4]) + LOW_BITS'(len_word[11:8]) + LOW_BITS'(len_word[15:12]) + LOW_BITS'(len_word[19:16]) + LOW_BITS'(len_word[23:20]);
    assign low_sum = {1'b0, compare_low} + {1'b0, length_sum};
    assign next_addr = {low_sum[LOW_BITS] ? compare_high_next : compare_high, low_sum[LOW_BITS-1:0]};

    assign way_line[w] = {data1_word[DATA_BITS-1 -: IMM_BITS], data1_word[UOPS_BITS-DATA_BITS-1:0], data0_word, len_word[LENS_BITS-1:0], len_word[LENW_BITS-1 -: PREFIX_BITS], next_addr, micro_op_count(len_word[LENS_BITS-1:0])};
  end

  // way mux, one-hot by the fill rule
  always_comb begin
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | ({LINE_BITS{hit[w]}} & way_line[w]);
    end
  end

  assign {result_imm, result_uops, result_len, result_prefix, result_next_addr, result_count} = selected;
  assign result_hit = |hit;
  assign result_error = |seen_bad;

  // line state updates
  assign hit_ways = {WAYS{lookup_compare}} & hit;
  assign parity_bad = {WAYS{tag_check}} & seen_bad;
  assign parity_errors = ones(parity_bad);

endmodule
