module uopc_ram_data (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic bist_select,
  input  logic [5:0] addr,
  input  logic ce,
  input  logic we,
  input  logic [255:0] wdata,
  input  logic [5:0] bist_addr,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic bist_background,
  input  logic bist_checker,
  output logic [255:0] rdata,
  output logic read_issue
);

  logic [255:0] bist_wdata;
  logic [5:0] ram_addr;
  logic ram_ce;
  logic ram_we;
  logic [255:0] ram_wdata;
  logic macro_clk;

  // march pattern, odd bits inverted on even words and even bits on odd words
  assign bist_wdata = {128{bist_background ^ (bist_checker & ~bist_addr[0]), bist_background ^ (bist_checker & bist_addr[0])}};

  // mbist input muxes
  assign ram_addr = bist_select ? bist_addr : addr;
  assign ram_ce = (bist_select ? bist_ce : ce) & ~scan_en;
  assign ram_we = bist_select ? bist_we : we;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  assign read_issue = ram_ce & ~ram_we;

  // the macro is clocked only at the edge that takes its access
  uopc_clock_gate u_macro_gate (
    .clk(clk),
    .enable(ram_ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wdata),
    .clk(macro_clk),
    .ce_in(ram_ce)
  );

  // the select reaches the macro pins as a four-cycle path, so neither leg may enable the macro meanwhile;
  // the check waits for reset, because flops start at random before it
  always @(posedge clk) begin
    if (!rst && !scan_en && (ce || bist_ce)) begin
      assert (bist_select == $past(bist_select, 1) && bist_select == $past(bist_select, 2) && bist_select == $past(bist_select, 3) && bist_select == $past(bist_select, 4));
    end
  end

endmodule
