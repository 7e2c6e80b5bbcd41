`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, EXPECTED_LENGTH and EXPECTED_INVERTED, written from the traced chains
  `include "scan_chains.svh"

  localparam int MARGIN = 256;
  localparam int LONGEST = max_length();
  localparam int SHIFTS = LONGEST + MARGIN;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic lkp_valid;
  logic lkp_ready;
  logic [47:0] lkp_addr;
  logic [11:0] lkp_mode;
  logic lkp_mode_change;
  logic lkp_thread;
  logic fill_valid;
  logic fill_ready;
  logic [47:0] fill_addr;
  logic [11:0] fill_mode;
  logic [383:0] fill_uops;
  logic [127:0] fill_imm;
  logic [23:0] fill_len;
  logic [3:0] fill_prefix;
  logic inv_valid;
  logic inv_ready;
  logic [47:0] inv_addr;
  logic dlv_valid;
  logic dlv_ready;
  logic [383:0] dlv_uops;
  logic [127:0] dlv_imm;
  logic [23:0] dlv_len;
  logic [3:0] dlv_prefix;
  logic [47:0] dlv_next_addr;
  logic dlv_hit;
  logic dlv_thread;
  logic [2:0] dlv_count;
  logic dlv_error;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  uopc dut (.*);

  // Every functional input and both resets take a new random value each cycle, because shifting must
  // not depend on them.
  localparam int FUNCTIONAL_WIDTH = 2 + 1 + 48 + 12 + 1 + 1 + 1 + 48 + 12 + 384 + 128 + 24 + 4 + 1 + 48 + 1
                                    + 3 + 12 + 32 + 4;
  logic [FUNCTIONAL_WIDTH-1:0] functional_inputs;
  assign {rst_n, presetn, lkp_valid, lkp_addr, lkp_mode, lkp_mode_change, lkp_thread, fill_valid, fill_addr,
          fill_mode, fill_uops, fill_imm, fill_len, fill_prefix, inv_valid, inv_addr, dlv_ready, apb_psel,
          apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} = functional_inputs;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (EXPECTED_LENGTH[chain] > longest) begin
        longest = EXPECTED_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  logic [CHAINS-1:0] pattern [SHIFTS];
  logic [CHAINS-1:0] observed [SHIFTS];

  // bits where scan_out, sampled before edge t, differs from the bit shifted in at edge t - delay
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int t = delay; t < SHIFTS; t++) begin
      if (observed[t][chain] !== (pattern[t - delay][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic check_chain(int chain);
    int length = EXPECTED_LENGTH[chain];
    bit inverted = EXPECTED_INVERTED[chain];
    int errors = mismatches(chain, length, inverted);
    int first_known = -1;
    string seen;
    for (int t = SHIFTS - 1; t >= 0; t--) begin
      if ($isunknown(observed[t][chain])) begin
        break;
      end
      first_known = t;
    end
    // From an unknown start, scan_out is known from the cycle the first shifted bit arrives.
    if (errors == 0 && first_known == length) begin
      passed++;
      $display("PASS chain %0d: pattern at scan_out[%0d] after %0d cycles%s, %0d bits compared, known from cycle %0d",
               chain, chain, length, inverted ? " inverted" : "", SHIFTS - length, first_known);
      return;
    end
    seen = "no delay up to the pattern's length matches";
    for (int delay = 1; delay < SHIFTS - MARGIN / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (mismatches(chain, delay, polarity) == 0) begin
          seen = $sformatf("the pattern arrives after %0d cycles%s", delay, polarity ? " inverted" : "");
        end
      end
    end
    failed++;
    $display("FAIL chain %0d: expected after %0d cycles%s, %0d of %0d bits differ; %s, known from cycle %0d",
             chain, length, inverted ? " inverted" : "", errors, SHIFTS - length, seen, first_known);
  endtask

  // both clocks from one tester clock, as in shift mode
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_en = 1'b1;
    scan_in = '0;
    functional_inputs = '0;

    // shift
    // The tester drives scan_in and strobes scan_out while the clocks are low, halfway between edges.
    for (int t = 0; t < SHIFTS; t++) begin
      observed[t] = scan_out;
      pattern[t] = CHAINS'($urandom);
      scan_in = pattern[t];
      for (int bit_index = 0; bit_index < FUNCTIONAL_WIDTH; bit_index += 32) begin
        functional_inputs[bit_index +: 32] = $urandom;
      end
      #5;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
