// Error stage judgement check

`timescale 1ns / 1ps

// Compare the error stage's registered judgements with the direct ones
// The design's own bench may not reach inside the design, so this check is bound in by an extra bench.
module error_stage_check (
  input logic        clock,
  input logic        reset_n,
  input logic        any_slot,
  input logic [15:0] slot_block,
  input logic [5:0]  slot_bin,
  input logic        started,
  input logic [15:0] block,
  input logic [5:0]  bin,
  input logic [63:0] entry_valid,
  input logic        late_next,
  input logic        late_first,
  input logic        entry_free
);

  localparam logic [21:0] DEADLINE_OFFSET = 22'd191;

  logic [15:0] first_block;
  logic [21:0] next_margin;
  logic [21:0] first_margin;
  logic        direct_late_next;
  logic        direct_late_first;
  logic        direct_entry_free;
  longint      edges;
  longint      late_next_seen;
  longint      late_first_seen;
  longint      busy_seen;

  assign first_block = started ? block + 16'd1 : 16'd0;
  assign next_margin = {slot_block, slot_bin} - ({block, bin} + DEADLINE_OFFSET);
  assign first_margin = {slot_block, slot_bin} - ({first_block, 6'd0} + DEADLINE_OFFSET);
  assign direct_late_next = any_slot && !next_margin[21];
  assign direct_late_first = any_slot && !first_margin[21];
  assign direct_entry_free = !entry_valid[bin];

  initial begin
    edges = 0;
    late_next_seen = 0;
    late_first_seen = 0;
    busy_seen = 0;
  end

  // Count the edges judged, and how often each flag was set, so a run shows the check was not idle
  always @(posedge clock) begin
    if (reset_n) begin
      edges++;
      if (late_next) late_next_seen++;
      if (late_first) late_first_seen++;
      if (!entry_free) busy_seen++;
    end
  end

  property judged(logic registered, logic direct);
    @(posedge clock) disable iff (!reset_n) registered == direct;
  endproperty

  late_next_check: assert property (judged(late_next, direct_late_next))
    else begin
      $display("BENCH FAIL: error stage late_next %0b at %0t, direct judgement %0b: last slot block %0d bin %0d, error position block %0d bin %0d",
               $sampled(late_next), $time, $sampled(direct_late_next), $sampled(slot_block), $sampled(slot_bin),
               $sampled(block), $sampled(bin));
      $error("error stage late_next differs from its direct judgement");
    end

  late_first_check: assert property (judged(late_first, direct_late_first))
    else begin
      $display("BENCH FAIL: error stage late_first %0b at %0t, direct judgement %0b: last slot block %0d bin %0d, first block %0d",
               $sampled(late_first), $time, $sampled(direct_late_first), $sampled(slot_block), $sampled(slot_bin),
               $sampled(first_block));
      $error("error stage late_first differs from its direct judgement");
    end

  entry_free_check: assert property (judged(entry_free, direct_entry_free))
    else begin
      $display("BENCH FAIL: error stage entry_free %0b at %0t, direct judgement %0b: bin %0d, entry valid %0b",
               $sampled(entry_free), $time, $sampled(direct_entry_free), $sampled(bin), $sampled(entry_valid[bin]));
      $error("error stage entry_free differs from its direct judgement");
    end

  final $display("error stage check: %m judged %0d edges, late_next set on %0d, late_first on %0d, entry busy on %0d",
                 edges, late_next_seen, late_first_seen, busy_seen);

endmodule

bind error_stage error_stage_check u_error_stage_check (
  .clock      (clock),
  .reset_n    (reset_n),
  .any_slot   (any_slot),
  .slot_block (slot_block),
  .slot_bin   (slot_bin),
  .started    (started),
  .block      (block),
  .bin        (bin),
  .entry_valid(entry_valid),
  .late_next  (late_next),
  .late_first (late_first),
  .entry_free (entry_free)
);
