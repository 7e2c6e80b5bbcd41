module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input logic [5:0] addr_in,
  input logic we_in,
  input logic [255:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [255:0] mem [0:63];
  logic [255:0] stuck_mask;
  logic [255:0] stuck_value;

  // +stuck_macro=TEXT +stuck_bit=N +stuck_value=V holds bit N of every word of each
  // instance whose path contains TEXT, so that MBIST and parity can be shown a fault
  int stuck_index;

  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    stuck_index = sram_fault::stuck_bit($sformatf("%m"));
    if (stuck_index >= 0 && stuck_index < 256) begin
      stuck_mask[stuck_index] = 1'b1;
      stuck_value[stuck_index] = sram_fault::stuck_value();
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= (wd_in & ~stuck_mask) | (stuck_value & stuck_mask);
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
