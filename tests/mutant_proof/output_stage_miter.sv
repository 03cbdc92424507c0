// Output stage against its mutant

module output_stage_miter (
  input logic          clock,
  input logic          reset_n,
  input logic          slot_active,
  input logic [4:0]    slot_cycle,
  input logic [5:0]    slot_bin,
  input logic [15:0]   slot_block,
  input logic [2:0]    estimate_valid,
  input logic [5:0]    estimate_receive,
  input logic [95:0]   estimate_i,
  input logic [95:0]   estimate_q,
  input logic          est_ready
);

  localparam int LANES = 3;

  logic         original_valid;
  logic         original_first;
  logic [127:0] original_data;
  logic         original_room;
  logic         original_empty;
  logic         original_zero_sent;
  logic [15:0]  original_sat_count;

  logic         mutant_valid;
  logic         mutant_first;
  logic [127:0] mutant_data;
  logic         mutant_room;
  logic         mutant_empty;
  logic         mutant_zero_sent;
  logic [15:0]  mutant_sat_count;

  logic         lane_zero_taken;

  output_stage #(
    .LANES(LANES)
  ) original (
    .clock           (clock),
    .reset_n         (reset_n),
    .slot_active     (slot_active),
    .slot_cycle      (slot_cycle),
    .slot_bin        (slot_bin),
    .slot_block      (slot_block),
    .estimate_valid  (estimate_valid),
    .estimate_receive(estimate_receive),
    .estimate_i      (estimate_i),
    .estimate_q      (estimate_q),
    .est_valid       (original_valid),
    .est_first       (original_first),
    .est_data        (original_data),
    .est_ready       (est_ready),
    .output_room     (original_room),
    .output_empty    (original_empty),
    .block_zero_sent (original_zero_sent),
    .est_sat_count   (original_sat_count)
  );

  output_stage_mutant #(
    .LANES(LANES)
  ) mutant (
    .clock           (clock),
    .reset_n         (reset_n),
    .slot_active     (slot_active),
    .slot_cycle      (slot_cycle),
    .slot_bin        (slot_bin),
    .slot_block      (slot_block),
    .estimate_valid  (estimate_valid),
    .estimate_receive(estimate_receive),
    .estimate_i      (estimate_i),
    .estimate_q      (estimate_q),
    .est_valid       (mutant_valid),
    .est_first       (mutant_first),
    .est_data        (mutant_data),
    .est_ready       (est_ready),
    .output_room     (mutant_room),
    .output_empty    (mutant_empty),
    .block_zero_sent (mutant_zero_sent),
    .est_sat_count   (mutant_sat_count)
  );

  // Restrict the lanes to the pairing that the block proof holds
  always_comb begin
    assume (lane_pair_pkg::lanes_paired(estimate_valid, estimate_receive));
  end

  // Compare every output in every step
  always_comb begin
    assert (mutant_valid == original_valid);
    assert (mutant_first == original_first);
    assert (mutant_data == original_data);
    assert (mutant_room == original_room);
    assert (mutant_empty == original_empty);
    assert (mutant_zero_sent == original_zero_sent);
    assert (mutant_sat_count == original_sat_count);
  end

  // Show that lane 0 can deliver receive 0, where the mutant differs, and the estimate leave
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_zero_taken <= 1'b0;
    end else if (estimate_valid[0] && estimate_receive[1:0] == 2'd0) begin
      lane_zero_taken <= 1'b1;
    end
  end

  always_comb begin
    cover (lane_zero_taken && original_valid && est_ready);
  end

endmodule
