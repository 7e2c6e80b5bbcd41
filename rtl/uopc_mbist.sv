module uopc_mbist
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  input  logic core_idle,
  output logic hold,
  output logic select,
  output logic [5:0] bist_addr,
  output logic bist_read,
  output logic bist_write,
  output logic bist_background,
  output logic bist_checker,
  input  logic [WAYS*WAY_BITS-1:0] way_data,
  output logic clear_lines,
  output logic busy,
  output logic done,
  output logic fail,
  output logic [MACROS-1:0] fail_flags,
  output logic [5:0] first_fail_macro,
  output logic [5:0] first_fail_address,
  output logic [3:0] first_fail_element,
  output logic first_fail_background,
  output logic [31:0] cycles
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WAIT,
    ENTER,
    RUN,
    LEAVE,
    EXIT
  } state_t;

  state_t state;
  logic [1:0] settle;
  logic [2:0] element;
  logic second;

  logic paired;
  logic down;
  logic element_end;
  logic last;
  logic [2:0] element_next;
  logic second_next;
  logic [5:0] address_next;
  logic checker_next;

  logic issue_read;
  logic issue_polarity;
  logic issue_checker;
  logic [5:0] issue_address;
  logic [2:0] issue_element;
  logic compare_read;
  logic [MACROS-1:0] expected_even;
  logic [MACROS-1:0] expected_odd;
  logic compare_checker;
  logic [5:0] compare_address;
  logic [2:0] compare_element;
  logic [MACROS-1:0] mismatch;
  logic result_checker;
  logic [5:0] result_address;
  logic [2:0] result_element;

  logic [MACROS-1:0] differs;
  logic mbist_clk;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic logic is_read(logic [2:0] step_element, logic step_second);
    is_read = (step_element == 3'd5) | ((step_element != 3'd0) & ~step_second);
  endfunction

  function automatic logic data_polarity(logic [2:0] step_element, logic step_second);
    data_polarity = is_read(step_element, step_second) ? ~step_element[0] : step_element[0];
  endfunction

  function automatic logic [5:0] lowest(logic [MACROS-1:0] flags);
    lowest = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (flags[m]) begin
        lowest = 6'(m);
      end
    end
  endfunction

  assign hold = busy;

  // The unit holds still outside a run, and the read pipeline drains while busy is still high, so its clock
  // stops between runs.
  uopc_clock_gate u_mbist_gate (
    .clk(clk),
    .enable(rst || start || busy),
    .test_enable(scan_en),
    .gated_clk(mbist_clk)
  );

  // next march position
  always_comb begin
    paired = (element != 3'd0) & (element != 3'd5);
    down = (element == 3'd3) | (element == 3'd4);
    element_end = down ? (bist_addr == 6'd0) : (bist_addr == 6'd63);
    element_next = element;
    second_next = 1'b0;
    address_next = bist_addr;
    checker_next = bist_checker;
    last = 1'b0;
    if (paired & ~second) begin
      second_next = 1'b1;
    end else if (~element_end) begin
      address_next = down ? bist_addr - 6'd1 : bist_addr + 6'd1;
    end else if (element != 3'd5) begin
      element_next = element + 3'd1;
      address_next = (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
    end else if (~bist_checker) begin
      element_next = 3'd0;
      address_next = 6'd0;
      checker_next = 1'b1;
    end else begin
      last = 1'b1;
    end
  end

  // sequencer
  always_ff @(posedge mbist_clk) begin
    if (rst) begin
      state <= IDLE;
      settle <= '0;
      element <= '0;
      second <= 1'b0;
      select <= 1'b0;
      bist_addr <= '0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_background <= 1'b0;
      bist_checker <= 1'b0;
      clear_lines <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= '0;
    end else begin
      if (busy) begin
        cycles <= cycles + 32'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            busy <= 1'b1;
            done <= 1'b0;
            // the start pulse trails the command's arrival by one edge
            cycles <= 32'd1;
          end
        end
        HOLD: begin
          state <= WAIT;
        end
        WAIT: begin
          if (core_idle) begin
            state <= ENTER;
            select <= 1'b1;
            settle <= '0;
          end
        end
        ENTER: begin
          settle <= settle + 2'd1;
          if (settle == 2'd3) begin
            state <= RUN;
            element <= '0;
            second <= 1'b0;
            bist_addr <= '0;
            bist_checker <= 1'b0;
            bist_read <= 1'b0;
            bist_write <= 1'b1;
            bist_background <= 1'b0;
          end
        end
        RUN: begin
          if (last) begin
            state <= LEAVE;
            settle <= '0;
            bist_read <= 1'b0;
            bist_write <= 1'b0;
          end else begin
            element <= element_next;
            second <= second_next;
            bist_addr <= address_next;
            bist_checker <= checker_next;
            bist_read <= is_read(element_next, second_next);
            bist_write <= ~is_read(element_next, second_next);
            bist_background <= data_polarity(element_next, second_next);
          end
        end
        LEAVE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd3) begin
            state <= EXIT;
            select <= 1'b0;
          end
        end
        EXIT: begin
          settle <= settle + 2'd1;
          if (settle == 2'd2) begin
            clear_lines <= 1'b1;
          end
          if (settle == 2'd3) begin
            state <= IDLE;
            clear_lines <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read pipeline: issue, way register, mismatch, flag
  always_ff @(posedge mbist_clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      compare_read <= 1'b0;
      mismatch <= '0;
    end else begin
      issue_read <= bist_read;
      compare_read <= issue_read;
      mismatch <= compare_read ? differs : '0;
    end
  end

  always_ff @(posedge mbist_clk) begin
    issue_polarity <= bist_background;
    issue_checker <= bist_checker;
    issue_address <= bist_addr;
    issue_element <= element;
    expected_even <= {MACROS{issue_polarity ^ (issue_checker & issue_address[0])}};
    expected_odd <= {MACROS{issue_polarity ^ (issue_checker & ~issue_address[0])}};
    compare_checker <= issue_checker;
    compare_address <= issue_address;
    compare_element <= issue_element;
    result_checker <= compare_checker;
    result_address <= compare_address;
    result_element <= compare_element;
  end

  // comparators on the way registers
  // each macro's comparator has its own copy of the expected pattern, so that no copy spans the band
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign differs[w * 4 + KIND_DATA0] = |(way_data[w * WAY_BITS +: DATA_BITS] ^ {(DATA_BITS / 2){expected_odd[w * 4 + KIND_DATA0], expected_even[w * 4 + KIND_DATA0]}});
    assign differs[w * 4 + KIND_DATA1] = |(way_data[w * WAY_BITS + DATA_BITS +: DATA_BITS] ^ {(DATA_BITS / 2){expected_odd[w * 4 + KIND_DATA1], expected_even[w * 4 + KIND_DATA1]}});
    assign differs[w * 4 + KIND_TAG] = |(way_data[w * WAY_BITS + 2 * DATA_BITS +: TAGW_BITS] ^ {(TAGW_BITS / 2){expected_odd[w * 4 + KIND_TAG], expected_even[w * 4 + KIND_TAG]}});
    assign differs[w * 4 + KIND_LEN] = |(way_data[w * WAY_BITS + 2 * DATA_BITS + TAGW_BITS +: LENW_BITS] ^ {(LENW_BITS / 2){expected_odd[w * 4 + KIND_LEN], expected_even[w * 4 + KIND_LEN]}});
  end

  // fail flags and first fail
  always_ff @(posedge mbist_clk) begin
    if (rst) begin
      fail <= 1'b0;
      fail_flags <= '0;
      first_fail_macro <= '0;
      first_fail_address <= '0;
      first_fail_element <= '0;
      first_fail_background <= 1'b0;
    end else if (start && state == IDLE) begin
      fail <= 1'b0;
      fail_flags <= '0;
      first_fail_macro <= '0;
      first_fail_address <= '0;
      first_fail_element <= '0;
      first_fail_background <= 1'b0;
    end else begin
      fail_flags <= fail_flags | mismatch;
      if (!fail && mismatch != '0) begin
        fail <= 1'b1;
        first_fail_macro <= lowest(mismatch);
        first_fail_address <= result_address;
        first_fail_element <= {1'b0, result_element};
        first_fail_background <= result_checker;
      end
    end
  end

endmodule
