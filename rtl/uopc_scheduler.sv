module uopc_scheduler
  import uopc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic apb_rst,
  input  logic out_of_reset,
  input  logic lkp_valid,
  input  logic lkp_mode_change,
  output logic lkp_ready,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic inv_valid,
  output logic inv_ready,
  input  logic deliver,
  output logic lookup_accept,
  output logic strobe_accept,
  output logic fill_accept,
  output logic fill_start,
  output logic invalidate_accept,
  output logic lookup_issue,
  output logic lookup_access,
  output logic lookup_compare,
  input  logic [3:0] fill_stage,
  input  logic [3:0] invalidate_stage,
  input  logic sweep_busy,
  input  logic sweep_busy_next,
  input  logic sweep_read,
  input  logic mbist_start,
  input  logic mbist_hold,
  input  logic flush_start,
  output logic flush_clear,
  output logic flush_done,
  output logic core_idle,
  input  logic [SET_BITS-1:0] request_set,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic [SET_BITS-1:0] invalidate_set,
  input  logic [SET_BITS-1:0] sweep_set,
  input  logic [WAYS-1:0] fill_way,
  output logic [SET_BITS-1:0] array_set,
  output logic [WAYS-1:0] array_enable,
  output logic tag_read,
  output logic [WAYS-1:0] way_write,
  output logic [SET_BITS-1:0] read_set,
  output logic [SET_BITS-1:0] result_set
);

  logic lkp_offer;
  logic fill_offer;
  logic inv_offer;
  logic [2:0] outstanding;
  logic fill_drop;
  logic flush_pending;

  logic [2:0] outstanding_next;
  logic credit_next;
  logic hold_next;
  logic exclusive_next;
  logic exclusive_free;
  logic waiting_next;
  logic lkp_offer_next;
  logic fill_offer_next;
  logic inv_offer_next;
  logic quiet;
  logic fill_read;
  logic fill_write;
  logic invalidate_read;

  // ports
  assign lkp_ready = lkp_offer & out_of_reset;
  assign fill_ready = fill_offer & out_of_reset;
  assign inv_ready = inv_offer & out_of_reset;

  assign lookup_accept = lkp_valid & lkp_ready;
  assign fill_accept = fill_valid & fill_ready;
  assign invalidate_accept = inv_valid & inv_ready;
  assign strobe_accept = lookup_accept & lkp_mode_change;
  assign fill_start = fill_accept & ~fill_drop;

  // lookups accepted and not yet delivered, with room for one more
  assign outstanding_next = outstanding + 3'(lookup_accept) - 3'(deliver);
  assign credit_next = outstanding_next < 3'(QUEUE_DEPTH);

  // readiness for the next cycle, one class at a time
  assign hold_next = mbist_start | mbist_hold | flush_start | flush_pending | sweep_busy_next;
  assign exclusive_next = fill_start | invalidate_accept | (|fill_stage[2:0]) | (|invalidate_stage[2:0]);
  assign exclusive_free = ~hold_next & ~exclusive_next;
  assign inv_offer_next = exclusive_free & inv_valid;
  assign fill_offer_next = exclusive_free & fill_valid & ~inv_valid;

  // a fill or invalidate seen waiting keeps lookups out until it is taken
  assign waiting_next = (fill_valid & ~fill_accept) | (inv_valid & ~invalidate_accept);

  // a lookup accepted next cycle issues at the edge after, which an invalidate accepted now
  // or a fill write two edges on would take
  assign lkp_offer_next = ~hold_next & ~waiting_next & ~inv_offer_next & ~fill_offer_next & ~invalidate_accept & ~fill_stage[1] & credit_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      lkp_offer <= 1'b0;
      fill_offer <= 1'b0;
      inv_offer <= 1'b0;
      outstanding <= '0;
    end else begin
      lkp_offer <= lkp_offer_next;
      fill_offer <= fill_offer_next;
      inv_offer <= inv_offer_next;
      outstanding <= outstanding_next;
    end
  end

  // A fill offered while an invalidate is accepted may hold older bytes, so the next one is dropped. A reset
  // keeps the drop while a fill stays on offer, because the decoders hold that fill through it. Where both
  // resets are asserted a fill on offer is dropped as well, which gives the flop a value at power-up, when
  // a fill can be on offer throughout.
  always_ff @(posedge clk) begin
    if ((invalidate_accept || (rst && apb_rst)) && fill_valid) begin
      fill_drop <= 1'b1;
    end else if (fill_accept || (rst && !fill_valid)) begin
      fill_drop <= 1'b0;
    end
  end

  // lookup pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_issue <= 1'b0;
      lookup_access <= 1'b0;
      lookup_compare <= 1'b0;
    end else begin
      lookup_issue <= lookup_accept;
      lookup_access <= lookup_issue;
      lookup_compare <= lookup_access;
    end
  end

  // flush and mbist wait for an empty pipeline with every port closed
  assign quiet = ~lkp_offer & ~fill_offer & ~inv_offer & ~lookup_issue & ~lookup_access & ~lookup_compare & ~(|fill_stage) & ~(|invalidate_stage) & ~sweep_busy;
  assign flush_clear = flush_pending & quiet;
  assign core_idle = quiet & ~flush_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_pending <= 1'b1;
      end else if (flush_clear) begin
        flush_pending <= 1'b0;
      end
      flush_done <= flush_clear;
    end
  end

  // array slot
  assign fill_read = fill_stage[0];
  assign fill_write = fill_stage[3];
  assign invalidate_read = invalidate_stage[0] | invalidate_stage[1];

  assign tag_read = lookup_issue | fill_read | invalidate_read | sweep_read;
  assign way_write = {WAYS{fill_write}} & fill_way;
  assign array_enable = {WAYS{lookup_issue}} | way_write;
  assign array_set = ({SET_BITS{lookup_issue}} & request_set) | ({SET_BITS{fill_read | fill_write}} & fill_set) | ({SET_BITS{invalidate_read}} & invalidate_set) | ({SET_BITS{sweep_read}} & sweep_set);

  always_ff @(posedge clk) begin
    read_set <= array_set;
    result_set <= read_set;
  end

endmodule
