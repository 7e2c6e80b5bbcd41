module uopc_request
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic load_request,
  input  logic load_issue,
  input  logic load_compare,
  input  logic [ADDR_BITS-1:0] lkp_addr,
  input  logic [MODE_BITS-1:0] lkp_mode,
  input  logic lkp_thread,
  output logic [SET_BITS-1:0] request_set,
  output logic [TAG_BITS-1:0] compare_tag,
  output logic [OFFSET_BITS-1:0] compare_offset,
  output logic [MODE_BITS-1:0] compare_mode,
  output logic [LOW_BITS-1:0] compare_low,
  output logic [HIGH_BITS-1:0] compare_high,
  output logic [HIGH_BITS-1:0] compare_high_next,
  output logic compare_thread
);

  logic request_clk;
  logic issue_clk;
  logic compare_clk;

  logic [ADDR_BITS-1:0] request_addr;
  logic [MODE_BITS-1:0] request_mode;
  logic request_thread;

  logic [ADDR_BITS-1:0] issue_addr;
  logic [MODE_BITS-1:0] issue_mode;
  logic [HIGH_BITS-1:0] issue_high_next;
  logic issue_thread;

  // request register (L0)
  uopc_clock_gate u_request_gate (
    .clk(clk),
    .enable(load_request),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= lkp_addr;
    request_mode <= lkp_mode;
    request_thread <= lkp_thread;
  end

  assign request_set = request_addr[OFFSET_BITS +: SET_BITS];

  // copy taken at E1, with the high address part incremented
  uopc_clock_gate u_issue_gate (
    .clk(clk),
    .enable(load_issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_addr <= request_addr;
    issue_mode <= request_mode;
    issue_high_next <= request_addr[ADDR_BITS-1:LOW_BITS] + HIGH_BITS'(1);
    issue_thread <= request_thread;
  end

  // copy taken at E2 beside the way registers
  uopc_clock_gate u_compare_gate (
    .clk(clk),
    .enable(load_compare),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_tag <= issue_addr[ADDR_BITS-1 -: TAG_BITS];
    compare_offset <= issue_addr[OFFSET_BITS-1:0];
    compare_mode <= issue_mode;
    compare_low <= issue_addr[LOW_BITS-1:0];
    compare_high <= issue_addr[ADDR_BITS-1:LOW_BITS];
    compare_high_next <= issue_high_next;
    compare_thread <= issue_thread;
  end

endmodule
