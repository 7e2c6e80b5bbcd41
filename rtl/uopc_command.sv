module uopc_command
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic [1:0] command,
  output logic acknowledge,
  output logic flush_start,
  input  logic flush_done,
  output logic mbist_start,
  input  logic enable_pclk,
  output logic enable,
  input  logic event_lookup,
  input  logic event_hit,
  input  logic event_fill,
  input  logic event_invalidate,
  input  logic event_revalidation,
  input  logic [3:0] event_parity_errors,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic [MACROS-1:0] mbist_fail_flags,
  input  logic [5:0] mbist_first_fail_macro,
  input  logic [5:0] mbist_first_fail_address,
  input  logic [3:0] mbist_first_fail_element,
  input  logic mbist_first_fail_background,
  input  logic [31:0] mbist_cycles,
  output logic [319:0] snapshot
);

  localparam logic [1:0] COMMAND_FLUSH = 2'd0;
  localparam logic [1:0] COMMAND_MBIST = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    START,
    FLUSH,
    ACKED
  } state_t;

  state_t state;
  logic request_seen;
  logic armed;
  logic dropped;
  logic [1:0] command_held;
  logic finish;
  logic take_snapshot;

  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] fills;
  logic [31:0] invalidates;
  logic [31:0] revalidations;
  logic [31:0] parity_errors;
  logic [3:0] parity_errors_found;

  logic [19:0] status_copy;
  logic [MACROS-1:0] fail_copy;
  logic [31:0] cycles_copy;
  logic [31:0] lookups_copy;
  logic [31:0] hits_copy;
  logic [31:0] fills_copy;
  logic [31:0] invalidates_copy;
  logic [31:0] revalidations_copy;
  logic [31:0] parity_errors_copy;

  // crossings from pclk
  // a request counts only after it has been seen low since reset, so its synchronizer resets high
  // to keep the reset value from passing for that low
  uopc_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_seen)
  );

  uopc_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_enable (
    .clk(clk),
    .rst(rst),
    .d(enable_pclk),
    .q(enable)
  );

  assign flush_start = (state == START) && (command_held == COMMAND_FLUSH);
  assign mbist_start = (state == START) && (command_held == COMMAND_MBIST);
  assign take_snapshot = (state == START) && command_held[1];
  assign finish = ((state == START) && (command_held != COMMAND_FLUSH)) || ((state == FLUSH) && flush_done);

  // command handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      dropped <= 1'b0;
      command_held <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && request_seen) begin
            state <= START;
            command_held <= command;
            dropped <= 1'b0;
          end
        end
        START: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (command_held == COMMAND_FLUSH) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
        end
        ACKED: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
      // a request withdrawn by a register-file reset is finished without an acknowledge
      if (finish) begin
        if (dropped || !request_seen) begin
          state <= IDLE;
        end else begin
          state <= ACKED;
          acknowledge <= 1'b1;
        end
      end
    end
  end

  // event counters
  // the parity count comes from the L3 popcount late in the cycle, so it is registered before the add
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_errors_found <= '0;
    end else begin
      parity_errors_found <= event_parity_errors;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookups <= '0;
      hits <= '0;
      fills <= '0;
      invalidates <= '0;
      revalidations <= '0;
      parity_errors <= '0;
    end else begin
      lookups <= lookups + 32'(event_lookup);
      hits <= hits + 32'(event_hit);
      fills <= fills + 32'(event_fill);
      invalidates <= invalidates + 32'(event_invalidate);
      revalidations <= revalidations + 32'(event_revalidation);
      parity_errors <= parity_errors + 32'(parity_errors_found);
    end
  end

  // snapshot registers, read from pclk only while no snapshot is being taken
  always_ff @(posedge clk) begin
    if (rst) begin
      status_copy <= '0;
      fail_copy <= '0;
      cycles_copy <= '0;
      lookups_copy <= '0;
      hits_copy <= '0;
      fills_copy <= '0;
      invalidates_copy <= '0;
      revalidations_copy <= '0;
      parity_errors_copy <= '0;
    end else if (take_snapshot) begin
      status_copy <= {mbist_first_fail_background, mbist_first_fail_element, mbist_first_fail_address, mbist_first_fail_macro, mbist_fail, mbist_done, mbist_busy};
      fail_copy <= mbist_fail_flags;
      cycles_copy <= mbist_cycles;
      lookups_copy <= lookups;
      hits_copy <= hits;
      fills_copy <= fills;
      invalidates_copy <= invalidates;
      revalidations_copy <= revalidations;
      parity_errors_copy <= parity_errors;
    end
  end

  assign snapshot[31:0] = {12'd0, status_copy};
  assign snapshot[95:32] = 64'(fail_copy);
  assign snapshot[127:96] = cycles_copy;
  assign snapshot[159:128] = lookups_copy;
  assign snapshot[191:160] = hits_copy;
  assign snapshot[223:192] = fills_copy;
  assign snapshot[255:224] = invalidates_copy;
  assign snapshot[287:256] = revalidations_copy;
  assign snapshot[319:288] = parity_errors_copy;

endmodule
