// Update gain unit

module gain_unit (
  input  logic               clock,
  input  logic        [11:0] step_word,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  output logic signed [15:0] gain_i,
  output logic signed [15:0] gain_q,
  output logic        [4:0]  gain_exponent
);

  logic        [11:0] step_1;
  logic signed [11:0] sample_i_1;
  logic signed [11:0] sample_q_1;

  logic [7:0]  mantissa;
  logic [7:0]  sign_i;
  logic [7:0]  sign_q;
  logic [19:0] product_i;
  logic [19:0] product_q;

  // Register the inputs
  // They arrive through the caller's step and sample multiplexers.
  always_ff @(posedge clock) begin
    step_1 <= step_word;
    sample_i_1 <= sample_i;
    sample_q_1 <= sample_q;
  end

  // Clear the mantissa for a zero step
  // A zero mantissa leaves only the rounding constant, which the shift drops.
  assign mantissa = (&step_1[11:7]) ? '0 : {1'b1, step_1[6:0]};

  // Multiply by the conjugate and round
  // The sample's sign bit weighs -2^11, so it enters as a subtracted row and
  // both products stay unsigned.
  assign sign_i = sample_i_1[11] ? mantissa : '0;
  assign sign_q = sample_q_1[11] ? mantissa : '0;
  assign product_i = mantissa * sample_i_1[10:0] - {sign_i, 11'b0} + 20'd8;
  assign product_q = {sign_q, 11'b0} - mantissa * sample_q_1[10:0] + 20'd8;

  always_ff @(posedge clock) begin
    gain_i <= product_i[19:4];
    gain_q <= product_q[19:4];
    gain_exponent <= step_1[11:7];
  end

endmodule
