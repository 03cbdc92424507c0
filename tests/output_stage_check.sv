// Output stage fill check

`timescale 1ns / 1ps

// Check that every written receive field takes its own antenna's sum
// A wrong field shows on est_data only while est_valid is low, so the ports alone cannot hold it.
module output_stage_check #(
  parameter int LANES = 4
) (
  input logic                 clock,
  input logic                 reset_n,
  input logic [LANES-1:0]     estimate_valid,
  input logic [2*LANES-1:0]   estimate_receive,
  input logic [32*LANES-1:0]  rounded,
  input logic [3:0]           filling,
  input logic [127:0]         arriving
);

  logic [3:0] delivered;
  logic [3:0] wrong_data;
  longint     fields;

  always_comb begin
    delivered = '0;
    wrong_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (estimate_valid[lane]) begin
        delivered[estimate_receive[2 * lane +: 2]] = 1'b1;
        if (arriving[32 * estimate_receive[2 * lane +: 2] +: 32] !== rounded[32 * lane +: 32])
          wrong_data[estimate_receive[2 * lane +: 2]] = 1'b1;
      end
    end
  end

  initial fields = 0;

  always @(posedge clock) begin
    if (reset_n) fields += $countones(filling);
  end

  fill_check: assert property (@(posedge clock) disable iff (!reset_n) filling == delivered && wrong_data == '0)
    else begin
      $display("BENCH FAIL: output stage writes receive fields %b with sums %b from the lanes, delivered for %b, at %0t",
               $sampled(filling), $sampled(wrong_data), $sampled(delivered), $time);
      $error("output stage fills a receive field from another antenna's sum");
    end

  final $display("output stage check: %m checked %0d receive fields written", fields);

endmodule

bind output_stage output_stage_check #(.LANES(LANES)) u_output_stage_check (
  .clock           (clock),
  .reset_n         (reset_n),
  .estimate_valid  (estimate_valid),
  .estimate_receive(estimate_receive),
  .rounded         (rounded),
  .filling         (filling),
  .arriving        (arriving)
);
