module uopc_line_state
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [SET_BITS-1:0] read_set,
  input  logic [SET_BITS-1:0] result_set,
  input  logic [WAYS-1:0] clear_ways,
  input  logic [WAYS-1:0] hit_ways,
  input  logic fill_write,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic [WAYS-1:0] fill_way,
  input  logic clear_all,
  output logic [WAYS-1:0] read_valid,
  output logic [WAYS-1:0] result_nru
);

  logic [WAYS-1:0] valid [SETS];
  logic [WAYS-1:0] nru [SETS];
  logic [WAYS-1:0] first_sample;

  // first sample after the read's issue, second one live in L3
  always_ff @(posedge clk) begin
    first_sample <= valid[read_set];
  end

  assign read_valid = first_sample & valid[result_set];
  assign result_nru = nru[result_set];

  // L3 results and fill writes
  // a fill's set wins over a clear of the same way at the same edge, because the clear was judged on the old line
  // Each set is clocked only when it can change. The used bits of a set are never all ones once stored, so an
  // untouched set keeps its value either way.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic result_here;
    logic fill_here;
    logic [WAYS-1:0] set_ways;
    logic [WAYS-1:0] used_ways;
    logic set_clk;
    logic [WAYS-1:0] set_valid;
    logic [WAYS-1:0] set_nru;

    assign result_here = result_set == SET_BITS'(s);
    assign fill_here = fill_write && fill_set == SET_BITS'(s);
    assign set_ways = (fill_here ? fill_way : '0) | (result_here ? hit_ways : '0);
    assign used_ways = nru[s] | set_ways;

    uopc_clock_gate u_set_gate (
      .clk(clk),
      .enable(rst || clear_all || result_here || fill_here),
      .test_enable(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (rst || clear_all) begin
        set_valid <= '0;
        set_nru <= '0;
      end else begin
        set_valid <= (set_valid & ~(result_here ? clear_ways : '0)) | (fill_here ? fill_way : '0);
        set_nru <= (&used_ways) ? set_ways : used_ways;
      end
    end

    assign valid[s] = set_valid;
    assign nru[s] = set_nru;
  end

endmodule
