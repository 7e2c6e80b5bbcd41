module uopc_ram_tag (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic bist_select,
  input  logic [5:0] raddr,
  input  logic ren,
  input  logic [5:0] waddr,
  input  logic wen,
  input  logic [63:0] wdata,
  input  logic [5:0] bist_addr,
  input  logic bist_ren,
  input  logic bist_wen,
  input  logic bist_background,
  input  logic bist_checker,
  output logic [63:0] rdata,
  output logic read_issue
);

  logic [63:0] bist_wdata;
  logic [5:0] ram_raddr;
  logic [5:0] ram_waddr;
  logic ram_ren;
  logic ram_wen;
  logic [63:0] ram_wdata;
  logic read_clk;
  logic write_clk;

  // march pattern, odd bits inverted on even words and even bits on odd words
  assign bist_wdata = {32{bist_background ^ (bist_checker & ~bist_addr[0]), bist_background ^ (bist_checker & bist_addr[0])}};

  // mbist input muxes
  assign ram_raddr = bist_select ? bist_addr : raddr;
  assign ram_waddr = bist_select ? bist_addr : waddr;
  assign ram_ren = (bist_select ? bist_ren : ren) & ~scan_en;
  assign ram_wen = (bist_select ? bist_wen : wen) & ~scan_en;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  assign read_issue = ram_ren;

  // each port is clocked only at the edge that takes its access
  uopc_clock_gate u_macro_read_gate (
    .clk(clk),
    .enable(ram_ren),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  uopc_clock_gate u_macro_write_gate (
    .clk(clk),
    .enable(ram_wen),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_ram (
    .rdata_out(rdata),
    .raddr_in(ram_raddr),
    .waddr_in(ram_waddr),
    .wdata_in(ram_wdata),
    .wmask_in({64{1'b1}}),
    .ren_in(ram_ren),
    .wen_in(ram_wen),
    .rclk(read_clk),
    .wclk(write_clk)
  );

  // the select reaches the macro pins as a four-cycle path, so neither leg may enable the macro meanwhile;
  // the check waits for reset, because flops start at random before it
  always @(posedge clk) begin
    if (!rst && !scan_en && (ren || wen || bist_ren || bist_wen)) begin
      assert (bist_select == $past(bist_select, 1) && bist_select == $past(bist_select, 2) && bist_select == $past(bist_select, 3) && bist_select == $past(bist_select, 4));
    end
  end

endmodule
