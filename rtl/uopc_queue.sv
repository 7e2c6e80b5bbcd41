module uopc_queue
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic out_of_reset,
  input  logic write,
  input  logic [UOPS_BITS-1:0] result_uops,
  input  logic [IMM_BITS-1:0] result_imm,
  input  logic [LENS_BITS-1:0] result_len,
  input  logic [PREFIX_BITS-1:0] result_prefix,
  input  logic [ADDR_BITS-1:0] result_next_addr,
  input  logic [COUNT_BITS-1:0] result_count,
  input  logic result_hit,
  input  logic result_thread,
  input  logic result_error,
  output logic dlv_valid,
  input  logic dlv_ready,
  output logic [UOPS_BITS-1:0] dlv_uops,
  output logic [IMM_BITS-1:0] dlv_imm,
  output logic [LENS_BITS-1:0] dlv_len,
  output logic [PREFIX_BITS-1:0] dlv_prefix,
  output logic [ADDR_BITS-1:0] dlv_next_addr,
  output logic dlv_hit,
  output logic dlv_thread,
  output logic [COUNT_BITS-1:0] dlv_count,
  output logic dlv_error,
  output logic deliver
);

  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] read_slot;
  logic [2:0] occupied;
  logic not_empty;
  logic [2:0] occupied_next;
  logic [DLV_BITS-1:0] result;
  logic [DLV_BITS-1:0] entry [QUEUE_DEPTH];
  logic [DLV_BITS-1:0] head;

  assign result = {result_uops, result_imm, result_len, result_prefix, result_next_addr, result_hit, result_thread, result_count, result_error};

  // entries load straight from the way mux
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [DLV_BITS-1:0] entry_word;

    uopc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write & write_slot[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= result;
    end

    assign entry[i] = entry_word;
  end

  // pointers and fill level
  assign deliver = dlv_valid & dlv_ready;
  assign occupied_next = occupied + 3'(write) - 3'(deliver);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= QUEUE_DEPTH'(1);
      read_slot <= QUEUE_DEPTH'(1);
      occupied <= '0;
      not_empty <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
      if (deliver) begin
        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
      end
      occupied <= occupied_next;
      not_empty <= occupied_next != '0;
    end
  end

  // delivery port
  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | ({DLV_BITS{read_slot[i]}} & entry[i]);
    end
  end

  assign dlv_valid = not_empty & out_of_reset;
  assign {dlv_uops, dlv_imm, dlv_len, dlv_prefix, dlv_next_addr, dlv_hit, dlv_thread, dlv_count, dlv_error} = head;

endmodule
