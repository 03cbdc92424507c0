// Input stage

module input_stage (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        tx_valid,
  input  logic        tx_first,
  input  logic [95:0] tx_data,
  output logic        tx_ready,

  input  logic        slot_ready,
  input  logic [5:0]  expected_bin,
  output logic        slot_start,
  output logic        padding,

  output logic [95:0] transmit_samples,
  output logic [15:0] framing_count
);

  logic        accept;
  logic        insert;
  logic        offered_valid;
  logic        offered_first;
  logic        inserting;
  logic        awaiting_first;
  logic        zero;
  logic [95:0] samples;
  logic        framing_event;

  // Look at the waiting bin before accepting it
  // A bin with tx_first in mid-block must stay waiting while the zero bins go in.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offered_valid <= 1'b0;
      offered_first <= 1'b0;
    end else begin
      offered_valid <= tx_valid && !accept;
      offered_first <= tx_first;
    end
  end

  assign tx_ready = slot_ready
                 && !inserting
                 && (expected_bin == 6'd0 || (offered_valid && !offered_first));
  assign accept = tx_valid && tx_ready;

  // Insert zero bins to complete a short block
  assign insert = slot_ready
               && expected_bin != 6'd0
               && (inserting || (offered_valid && offered_first));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      inserting <= 1'b0;
    end else if (insert) begin
      inserting <= expected_bin != 6'd63;
    end
  end

  // Flag the insertion until the bin with tx_first is accepted
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      padding <= 1'b0;
    end else if (insert) begin
      padding <= 1'b1;
    end else if (accept) begin
      padding <= 1'b0;
    end
  end

  // Open a slot for each accepted or inserted bin
  assign slot_start = (accept && (tx_first || expected_bin != 6'd0)) || insert;

  // Hold the slot's samples
  always_ff @(posedge clock) begin
    if (accept) begin
      samples <= tx_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      zero <= 1'b1;
    end else if (slot_start) begin
      zero <= insert;
    end
  end

  assign transmit_samples = zero ? '0 : samples;

  // Track the first block after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      awaiting_first <= 1'b1;
    end else if (accept && tx_first) begin
      awaiting_first <= 1'b0;
    end
  end

  // Count framing events
  assign framing_event = (insert && !inserting)
                      || (accept && expected_bin == 6'd0 && !tx_first && !awaiting_first);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      framing_count <= '0;
    end else if (framing_event && framing_count != 16'hffff) begin
      framing_count <= framing_count + 16'd1;
    end
  end

endmodule
