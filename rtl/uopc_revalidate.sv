module uopc_revalidate
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic strobe_accept,
  input  logic [MODE_BITS-1:0] lkp_mode,
  input  logic lookup_issue,
  input  logic [3:0] fill_stage,
  input  logic [WAYS*MODE_BITS-1:0] way_mode,
  output logic sweep_busy,
  output logic sweep_busy_next,
  output logic sweep_read,
  output logic [SET_BITS-1:0] sweep_set,
  output logic sweep_compare,
  output logic [WAYS-1:0] sweep_clear
);

  logic [MODE_BITS-1:0] sweep_mode;
  logic reads_done;
  logic sweep_access;
  logic finishing;
  logic [WAYS-1:0] mode_differs;

  always_ff @(posedge clk) begin
    if (strobe_accept) begin
      sweep_mode <= lkp_mode;
    end
  end

  // the first read waits for the strobe's own lookup and for the write of a fill in flight
  assign sweep_read = sweep_busy & ~reads_done & ~lookup_issue & ~(|fill_stage);

  // the last clear lands two edges after the read of set 63
  assign finishing = sweep_compare & ~sweep_access & reads_done;
  assign sweep_busy_next = strobe_accept | (sweep_busy & ~finishing);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
      sweep_set <= '0;
      reads_done <= 1'b0;
      sweep_access <= 1'b0;
      sweep_compare <= 1'b0;
    end else begin
      sweep_busy <= sweep_busy_next;
      if (sweep_read) begin
        sweep_set <= sweep_set + SET_BITS'(1);
      end
      if (sweep_read && sweep_set == SET_BITS'(SETS - 1)) begin
        reads_done <= 1'b1;
      end else if (finishing) begin
        reads_done <= 1'b0;
      end
      sweep_access <= sweep_read;
      sweep_compare <= sweep_access;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign mode_differs[w] = way_mode[w * MODE_BITS +: MODE_BITS] != sweep_mode;
  end

  assign sweep_clear = {WAYS{sweep_compare}} & mode_differs;

endmodule
