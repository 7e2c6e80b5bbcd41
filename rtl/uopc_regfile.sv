module uopc_regfile
  import uopc_pkg::*;
(
  input  logic pclk,
  input  logic rst,
  input  logic ready_gate,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic core_out_of_reset,
  output logic request,
  output logic [1:0] command,
  input  logic acknowledge,
  output logic enable_pclk,
  input  logic enable,
  output logic [WAYS-1:0] way_disable,
  input  logic [WAYS-1:0] way_mask,
  input  logic [319:0] snapshot
);

  logic core_seen;
  logic acknowledge_seen;
  logic enable_seen;

  logic active;
  logic pending;
  logic ready;
  logic start;
  logic [9:0] word;
  logic aligned;
  logic select_ctrl;
  logic select_command;
  logic select_status;
  logic select_snapshot;
  logic select_way_disable;
  logic way_disable_write;
  logic [31:0] strobed;
  logic command_valid;
  logic command_write;
  logic legal;
  logic [31:0] snapshot_word;
  logic [31:0] read_data;

  // crossings from clk
  uopc_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_core (
    .clk(pclk),
    .rst(rst),
    .d(core_out_of_reset),
    .q(core_seen)
  );

  uopc_sync u_sync_acknowledge (
    .clk(pclk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  uopc_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_enable (
    .clk(pclk),
    .rst(rst),
    .d(enable),
    .q(enable_seen)
  );

  // address decode
  assign start = apb_psel & ~active;
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'd0;
  assign select_ctrl = aligned && word == 10'd0;
  assign select_command = aligned && word == 10'd1;
  assign select_status = aligned && word == 10'd2;
  assign select_snapshot = aligned && word >= 10'd4 && word <= 10'd13;
  assign select_way_disable = aligned && word == 10'd3;

  // a command has exactly one of its three bits set in the strobed bytes, and byte 0 strobed
  assign strobed = apb_pwdata & {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign command_valid = apb_pstrb[0] && (strobed == 32'd1 || strobed == 32'd2 || strobed == 32'd4);
  assign command_write = apb_pwrite && select_command;
  assign way_disable_write = apb_pwrite && select_way_disable;
  assign legal = apb_pwrite ? (select_ctrl || (select_command && command_valid) || select_way_disable) : (select_ctrl || select_command || select_status || select_snapshot || select_way_disable);

  // read data
  always_comb begin
    case (word[3:0])
      4'd4: snapshot_word = snapshot[31:0];
      4'd5: snapshot_word = snapshot[63:32];
      4'd6: snapshot_word = snapshot[95:64];
      4'd7: snapshot_word = snapshot[127:96];
      4'd8: snapshot_word = snapshot[159:128];
      4'd9: snapshot_word = snapshot[191:160];
      4'd10: snapshot_word = snapshot[223:192];
      4'd11: snapshot_word = snapshot[255:224];
      4'd12: snapshot_word = snapshot[287:256];
      default: snapshot_word = snapshot[319:288];
    endcase
  end

  // Snapshot words are taken only while the core is seen out of reset, since its reset clears them. The way
  // mask is read straight from clk, because it changes only while a way disable write holds the bus, while
  // this register file is in reset, or while both domains are in reset.
  always_comb begin
    read_data = '0;
    if (select_ctrl) begin
      read_data[0] = enable_pclk;
    end
    if (select_status) begin
      read_data[1:0] = {enable_seen, ~core_seen};
    end
    if (select_way_disable) begin
      read_data[WAYS-1:0] = way_mask;
    end
    if (select_snapshot && core_seen) begin
      read_data = snapshot_word;
    end
  end

  // transfers
  always_ff @(posedge pclk) begin
    if (rst) begin
      active <= 1'b0;
      pending <= 1'b0;
      ready <= 1'b0;
      request <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      enable_pclk <= 1'b1;
    end else begin
      if (apb_psel && apb_penable && ready) begin
        active <= 1'b0;
        ready <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        apb_prdata <= apb_pwrite ? '0 : read_data;
        if (apb_pwrite && select_ctrl && apb_pstrb[0]) begin
          enable_pclk <= apb_pwdata[0];
        end
        if (command_write && command_valid && core_seen) begin
          pending <= 1'b1;
          request <= 1'b1;
        end else if (way_disable_write && core_seen) begin
          pending <= 1'b1;
          request <= 1'b1;
        end else begin
          ready <= 1'b1;
          apb_pslverr <= !legal || ((command_write || way_disable_write) && !core_seen);
        end
      end
      // four-phase handshake, given up with an error once the core is seen in reset
      if (pending) begin
        if (!core_seen) begin
          pending <= 1'b0;
          request <= 1'b0;
          ready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (request && acknowledge_seen) begin
          request <= 1'b0;
        end else if (!request && !acknowledge_seen) begin
          pending <= 1'b0;
          ready <= 1'b1;
          apb_pslverr <= 1'b0;
        end
      end
    end
  end

  // The command code and the way disable word keep their values through a reset, because the core can still
  // take a request for a few clk cycles after a register-file reset has lowered it, and must then read that
  // write's values.
  always_ff @(posedge pclk) begin
    if (!rst && start && command_write && command_valid && core_seen) begin
      command <= strobed[2:1];
    end else if (!rst && start && way_disable_write && core_seen) begin
      // unstrobed bytes keep the mask in force
      command <= 2'd3;
      way_disable[7:0] <= apb_pstrb[0] ? apb_pwdata[7:0] : way_mask[7:0];
      way_disable[WAYS-1:8] <= apb_pstrb[1] ? apb_pwdata[WAYS-1:8] : way_mask[WAYS-1:8];
    end
  end

  assign apb_pready = ready & ready_gate;

endmodule
