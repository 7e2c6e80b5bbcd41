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
  input  logic [WAYS-1:0] way_mask,
  output logic [3:0] fill_stage,
  output logic [SET_BITS-1:0] fill_set,
  output logic [WAYS-1:0] fill_way,
  output logic [WAYS-1:0] write_way,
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
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] lowest_invalid;
  logic [WAYS-1:0] in_service;
  logic [WAYS-1:0] from_turn;
  logic [WAYS-1:0] in_turn;
  logic [WAYS-1:0] turn_way;
  logic [WAYS-1:0] turn;
  logic [WAYS-1:0] other_way;
  logic turn_taken;
  logic take_other;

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

  // ways out of service
  // Ways out of service are invalid once their flush is done, so the choice above falls on one only as the
  // lowest invalid way. The way that replaces it is registered beside the choice and merged at the write,
  // which leaves the choice's own late path as it was.
  assign free_ways = ~read_valid & ~way_mask;
  assign lowest_invalid = ~read_valid & (read_valid + WAYS'(1));
  assign take_other = ~(|same_line) & (|(lowest_invalid & way_mask));
  assign in_service = ~way_mask;

  for (genvar w = 0; w < WAYS; w++) begin : g_turn
    assign from_turn[w] = |turn[w:0];
  end

  assign in_turn = in_service & from_turn;
  assign turn_way = (|in_turn) ? (in_turn & (~in_turn + WAYS'(1))) : (in_service & (~in_service + WAYS'(1)));

  always_ff @(posedge clk) begin
    if (fill_stage[2]) begin
      if (!take_other) begin
        other_way <= '0;
      end else if (|free_ways) begin
        other_way <= free_ways & (~free_ways + WAYS'(1));
      end else begin
        other_way <= turn_way;
      end
    end
  end

  // The turn pointer moves past each way that it gives, at the write, since the choice's late path leaves no
  // room for it at the read.
  always_ff @(posedge clk) begin
    if (fill_stage[2]) begin
      turn_taken <= take_other && !(|free_ways);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= WAYS'(1);
    end else if (fill_stage[3] && turn_taken && (|other_way)) begin
      turn <= {other_way[WAYS-2:0], other_way[WAYS-1]};
    end
  end

  // a choice that falls on a way out of service writes nothing, as in a fill accepted before the flush
  assign write_way = (fill_way & ~way_mask) | other_way;

  // words written to the chosen way
  assign end_offset = LOW_BITS'(buffer_addr[OFFSET_BITS-1:0]) + LOW_BITS'(buffer_len[3:0]) + LOW_BITS'(buffer_len[7:4]) + LOW_BITS'(buffer_len[11:8]) + LOW_BITS'(buffer_len[15:12]) + LOW_BITS'(buffer_len[19:16]) + LOW_BITS'(buffer_len[23:20]);
  assign crossing = end_offset > LOW_BITS'(32);
  assign checked_bits = {crossing, buffer_addr[OFFSET_BITS-1:0], buffer_mode, buffer_addr[ADDR_BITS-1 -: TAG_BITS]};

  assign data0_wdata = buffer_uops[DATA_BITS-1:0];
  assign data1_wdata = {buffer_imm, buffer_uops[UOPS_BITS-1:DATA_BITS]};
  assign tag_wdata = {(TAGW_BITS - TAGW_SPARE_LSB)'(0), ^checked_bits, checked_bits};
  assign len_wdata = {buffer_prefix, buffer_len};

endmodule
