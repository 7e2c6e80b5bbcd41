module uopc_invalidate
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic invalidate_start,
  input  logic [WINDOW_BITS-1:0] inv_window,
  input  logic [WAYS*TAG_BITS-1:0] way_tag,
  input  logic [WAYS-1:0] way_crossing,
  output logic [3:0] invalidate_stage,
  output logic [SET_BITS-1:0] invalidate_set,
  output logic [WAYS-1:0] invalidate_clear
);

  logic window_clk;
  logic previous_clk;
  logic [WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS-1:0] previous;
  logic [WAYS-1:0] window_match;
  logic [WAYS-1:0] previous_match;

  // written window, then the one before it
  uopc_clock_gate u_window_gate (
    .clk(clk),
    .enable(invalidate_start),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= inv_window;
  end

  uopc_clock_gate u_previous_gate (
    .clk(clk),
    .enable(invalidate_stage[0]),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= window - WINDOW_BITS'(1);
  end

  // stages: read own set, read previous set, clear own set, clear previous set
  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_stage <= '0;
    end else begin
      invalidate_stage <= {invalidate_stage[2:0], invalidate_start};
    end
  end

  assign invalidate_set = invalidate_stage[1] ? previous[SET_BITS-1:0] : window[SET_BITS-1:0];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign window_match[w] = way_tag[w * TAG_BITS +: TAG_BITS] == window[WINDOW_BITS-1 -: TAG_BITS];
    assign previous_match[w] = way_crossing[w] & (way_tag[w * TAG_BITS +: TAG_BITS] == previous[WINDOW_BITS-1 -: TAG_BITS]);
  end

  // clearing an invalid way changes nothing, so the matches need no valid bit
  assign invalidate_clear = ({WAYS{invalidate_stage[2]}} & window_match) | ({WAYS{invalidate_stage[3]}} & previous_match);

endmodule
