module uopc_command
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic apb_rst,
  input  logic scan_en,
  input  logic request,
  input  logic [1:0] command,
  output logic acknowledge,
  output logic flush_start,
  input  logic flush_done,
  output logic mbist_start,
  input  logic enable_pclk,
  output logic enable,
  input  logic [WAYS-1:0] way_disable,
  output logic [WAYS-1:0] way_mask,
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
  localparam logic [1:0] COMMAND_WAY_DISABLE = 2'd3;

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
  logic flushing;

  localparam int COUNTERS = 6;
  localparam int LOOKUPS = 0;
  localparam int HITS = 1;
  localparam int FILLS = 2;
  localparam int INVALIDATES = 3;
  localparam int REVALIDATIONS = 4;
  localparam int PARITY_ERRORS = 5;

  logic [3:0] parity_errors_found;
  logic [COUNTERS-1:0] counted;
  logic [31:0] step [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic snapshot_clk;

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

  // a way disable loads the mask and then flushes, so that the ways taken out hold no valid line
  assign flushing = (command_held == COMMAND_FLUSH) || (command_held == COMMAND_WAY_DISABLE);
  assign flush_start = (state == START) && flushing;
  assign mbist_start = (state == START) && (command_held == COMMAND_MBIST);
  // a way disable takes a snapshot as well, which keeps the snapshot enable as it was before release 1.2
  assign take_snapshot = (state == START) && command_held[1];
  assign finish = ((state == START) && !flushing) || ((state == FLUSH) && flush_done);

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
          if (flushing) begin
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

  // way mask
  // The mask is cleared only while both domains are in reset, so that a reset of either domain alone never
  // returns a faulty way to service.
  always_ff @(posedge clk) begin
    if (rst && apb_rst) begin
      way_mask <= '0;
    end else if ((state == START) && (command_held == COMMAND_WAY_DISABLE)) begin
      way_mask <= way_disable;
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

  assign counted[LOOKUPS] = event_lookup;
  assign counted[HITS] = event_hit;
  assign counted[FILLS] = event_fill;
  assign counted[INVALIDATES] = event_invalidate;
  assign counted[REVALIDATIONS] = event_revalidation;
  assign counted[PARITY_ERRORS] = parity_errors_found != '0;

  assign step[LOOKUPS] = 32'd1;
  assign step[HITS] = 32'd1;
  assign step[FILLS] = 32'd1;
  assign step[INVALIDATES] = 32'd1;
  assign step[REVALIDATIONS] = 32'd1;
  assign step[PARITY_ERRORS] = 32'(parity_errors_found);

  // each counter is clocked only on its event
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    uopc_clock_gate u_counter_gate (
      .clk(clk),
      .enable(rst || counted[c]),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + step[c];
      end
    end

    assign count[c] = value;
  end

  // snapshot registers, read from pclk only while no snapshot is being taken
  uopc_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(rst || take_snapshot),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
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
      lookups_copy <= count[LOOKUPS];
      hits_copy <= count[HITS];
      fills_copy <= count[FILLS];
      invalidates_copy <= count[INVALIDATES];
      revalidations_copy <= count[REVALIDATIONS];
      parity_errors_copy <= count[PARITY_ERRORS];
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
