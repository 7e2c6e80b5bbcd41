module uopc_fill
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic fill_start,
  input  logic [ADDR_BITS-1:0] fill_addr,
  input  logic [MODE_BITS-1:0] fill_mode,
  input  logic [UOPS_BITS-1:0] fill_uops,
  input  logic [IMM_BITS-1:0] fill_imm,
  input  logic [LENS_BITS-1:0] fill_len,
  input  logic [PREFIX_BITS-1:0] fill_prefix,
  input  logic [WAYS*TAG_BITS-1:0] way_tag,
  input  logic [WAYS*MODE_BITS-1:0] way_mode,
  input  logic [WAYS*OFFSET_BITS-1:0] way_offset,
  input  logic [WAYS-1:0] parity_good,
  input  logic [WAYS-1:0] read_valid,
  input  logic [WAYS-1:0] result_nru,
  output logic [3:0] fill_stage,
  output logic [SET_BITS-1:0] fill_set,
  output logic [WAYS-1:0] fill_way,
  output logic [DATA_BITS-1:0] data0_wdata,
  output logic [DATA_BITS-1:0] data1_wdata,
  output logic [TAGW_BITS-1:0] tag_wdata,
  output logic [LENW_BITS-1:0] len_wdata
);

  logic buffer_clk;
  logic [ADDR_BITS-1:0] buffer_addr;
  logic [MODE_BITS-1:0] buffer_mode;
  logic [UOPS_BITS-1:0] buffer_uops;
  logic [IMM_BITS-1:0] buffer_imm;
  logic [LENS_BITS-1:0] buffer_len;
  logic [PREFIX_BITS-1:0] buffer_prefix;

  logic [LOW_BITS-1:0] end_offset;
  logic crossing;
  logic [TAGW_PARITY_BIT-1:0] checked_bits;
  logic [WAYS-1:0] same_line;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] choice;

  // fill buffer
  uopc_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(fill_start),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_addr <= fill_addr;
    buffer_mode <= fill_mode;
    buffer_uops <= fill_uops;
    buffer_imm <= fill_imm;
    buffer_len <= fill_len;
    buffer_prefix <= fill_prefix;
  end

  // stages: tag read, wait, way choice, write
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_stage <= '0;
    end else begin
      fill_stage <= {fill_stage[2:0], fill_start};
    end
  end

  assign fill_set = buffer_addr[OFFSET_BITS +: SET_BITS];

  // same line, else lowest invalid way, else lowest way not recently used
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign same_line[w] = read_valid[w] & parity_good[w] & (way_tag[w * TAG_BITS +: TAG_BITS] == buffer_addr[ADDR_BITS-1 -: TAG_BITS]) & (way_mode[w * MODE_BITS +: MODE_BITS] == buffer_mode) & (way_offset[w * OFFSET_BITS +: OFFSET_BITS] == buffer_addr[OFFSET_BITS-1:0]);
  end

  assign candidates = (|same_line) ? same_line : (~&read_valid) ? ~read_valid : ~result_nru;
  assign choice = candidates & (~candidates + WAYS'(1));

  always_ff @(posedge clk) begin
    if (fill_stage[2]) begin
      fill_way <= choice;
    end
  end

  // words written to the chosen way
  assign end_offset = LOW_BITS'(buffer_addr[OFFSET_BITS-1:0]) + LOW_BITS'(buffer_len[3:0]) + LOW_BITS'(buffer_len[7:4]) + LOW_BITS'(buffer_len[11:8]) + LOW_BITS'(buffer_len[15:12]) + LOW_BITS'(buffer_len[19:16]) + LOW_BITS'(buffer_len[23:20]);
  assign crossing = end_offset > LOW_BITS'(32);
  assign checked_bits = {crossing, buffer_addr[OFFSET_BITS-1:0], buffer_mode, buffer_addr[ADDR_BITS-1 -: TAG_BITS]};

  assign data0_wdata = buffer_uops[DATA_BITS-1:0];
  assign data1_wdata = {buffer_imm, buffer_uops[UOPS_BITS-1:DATA_BITS]};
  assign tag_wdata = {(TAGW_BITS - TAGW_SPARE_LSB)'(0), ^checked_bits, checked_bits};
  assign len_wdata = {buffer_prefix, buffer_len};

endmodule
