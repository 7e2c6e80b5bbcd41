module uopc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic out_of_reset
);

  logic stage;

  // both edges of the raw reset pass through two flops, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    out_of_reset <= stage;
  end

  assign rst = ~out_of_reset;

endmodule
