module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input logic [5:0] raddr_in,
  input logic [5:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in,
  input logic ren_in,
  input logic wen_in,
  input logic rclk,
  input logic wclk
);

  logic [63:0] mem [0:63];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;

  int stuck_index;

  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    stuck_index = sram_fault::stuck_bit($sformatf("%m"));
    if (stuck_index >= 0 && stuck_index < 64) begin
      stuck_mask[stuck_index] = 1'b1;
      stuck_value[stuck_index] = sram_fault::stuck_value();
    end
  end

  // a read and a write of one word on the same edge return the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (((wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in)) & ~stuck_mask) | (stuck_value & stuck_mask);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
