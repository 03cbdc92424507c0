// Step reciprocal

module step_reciprocal (
  input  logic        clock,
  input  logic [46:0] power_fixed,
  input  logic [15:0] mu,
  input  logic [15:0] delta,
  output logic [11:0] step_word
);

  localparam logic [11:0] STEP_ZERO = {5'd31, 7'd0};
  localparam logic [11:0] STEP_MAXIMUM = {5'd0, 7'h7f};

  // Seed 2^24 / d at the midpoint of each interval, leading one implied
  function automatic logic [7:0] seed(int index);
    int midpoint;
    midpoint = 2 * (256 + index) + 1;
    return 8'(((1 << 19) + midpoint) / (2 * midpoint));
  endfunction

  logic [7:0]  seed_table [256];

  logic [39:0] divisor_1;
  logic [15:0] mu_1;

  logic [5:0]  zeros;
  logic [39:0] divisor_shifted;
  logic [14:0] fraction_2;
  logic [5:0]  zeros_2;
  logic [15:0] mu_2;

  logic [7:0]  seed_3;
  logic [14:0] fraction_3;
  logic [5:0]  zeros_3;
  logic [15:0] mu_3;

  logic [16:0] residual;
  logic [10:0] residual_4;
  logic [7:0]  seed_4;
  logic [14:0] fraction_4;
  logic [5:0]  zeros_4;
  logic [15:0] mu_4;

  logic [27:0] newton;
  logic [16:0] quotient_5;
  logic [14:0] fraction_5;
  logic [5:0]  zeros_5;
  logic [15:0] mu_5;

  logic [16:0] excess;
  logic        short_6;
  logic [16:0] quotient_6;
  logic [5:0]  zeros_6;
  logic [15:0] mu_6;

  logic [23:0] low_7;
  logic [23:0] high_7;
  logic        short_7;
  logic [15:0] mu_7;
  logic [5:0]  zeros_7;

  logic [31:0] product_8;
  logic [5:0]  zeros_8;

  logic [4:0]  product_zeros;
  logic [7:0]  mantissa;
  logic signed [7:0] exponent;

  for (genvar index = 0; index < 256; index++) begin : g_seed
    assign seed_table[index] = seed(index);
  end

  // Add the regularization
  // The power is at most 2^39, so the divisor fits 40 bits.
  always_ff @(posedge clock) begin
    divisor_1 <= power_fixed[39:0] + {8'b0, delta, 16'b0};
    mu_1 <= mu;
  end

  // Normalize the divisor to 16 bits
  // A zero divisor gives 2^15 here, as the divisor 1 does.
  always_comb begin
    zeros = 6'd39;
    for (int index = 0; index < 40; index++) begin
      if (divisor_1[index]) begin
        zeros = 6'(39 - index);
      end
    end
    divisor_shifted = divisor_1 << zeros;
  end

  always_ff @(posedge clock) begin
    fraction_2 <= divisor_shifted[38:24];
    zeros_2 <= zeros;
    mu_2 <= mu_1;
  end

  // Look up the seed
  always_ff @(posedge clock) begin
    seed_3 <= seed_table[fraction_2[14:7]];
    fraction_3 <= fraction_2;
    zeros_3 <= zeros_2;
    mu_3 <= mu_2;
  end

  // Form the residual 2^24 - d x seed
  assign residual = -({1'b1, fraction_3} * {1'b1, seed_3});

  always_ff @(posedge clock) begin
    residual_4 <= residual[16:6];
    seed_4 <= seed_3;
    fraction_4 <= fraction_3;
    zeros_4 <= zeros_3;
    mu_4 <= mu_3;
  end

  // Take one Newton step
  // Partial products below bit 8 are left out and the residual's sign bit
  // enters as a subtracted row. The result is floor(2^31 / d) or one less,
  // which an exhaustive run over every d confirms.
  always_comb begin
    newton = {1'b0, 1'b1, seed_4, 18'b0};
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      newton = newton + ({28{residual_4[bit_index]}} & (28'({1'b1, seed_4}) << bit_index) & ~28'hff);
    end
    newton = newton - ({28{residual_4[10]}} & (28'({1'b1, seed_4}) << 10));
  end

  always_ff @(posedge clock) begin
    quotient_5 <= newton[27:11];
    fraction_5 <= fraction_4;
    zeros_5 <= zeros_4;
    mu_5 <= mu_4;
  end

  // Test the quotient against 2^31
  // d x (q + 1) lies within 2^16 of 2^31, so the low 17 bits give its sign.
  // The increment itself becomes one more row of mu in the product.
  assign excess = {1'b1, fraction_5} * quotient_5 + {1'b1, fraction_5} - 17'd1;

  always_ff @(posedge clock) begin
    short_6 <= excess[16];
    quotient_6 <= quotient_5;
    zeros_6 <= zeros_5;
    mu_6 <= mu_5;
  end

  // Scale by mu in two halves of the quotient
  // Both halves fit 24 bits, since mu x q stays below 2^32 with q at most 2^16.
  always_ff @(posedge clock) begin
    low_7 <= mu_6 * quotient_6[7:0];
    high_7 <= mu_6 * quotient_6[16:8];
    short_7 <= short_6;
    mu_7 <= mu_6;
    zeros_7 <= zeros_6;
  end

  // Add the halves and the correction
  always_ff @(posedge clock) begin
    product_8 <= {high_7, 8'b0} + 32'(low_7) + (short_7 ? 32'(mu_7) : 32'd0);
    zeros_8 <= zeros_7;
  end

  // Pack the step as a float
  always_comb begin
    product_zeros = 5'd16;
    for (int index = 15; index < 32; index++) begin
      if (product_8[index]) begin
        product_zeros = 5'(31 - index);
      end
    end
    mantissa = 8'((product_8 << product_zeros) >> 24);
    exponent = 8'sd24 - signed'({2'b0, zeros_8}) + signed'({3'b0, product_zeros});
  end

  always_ff @(posedge clock) begin
    if (product_8[31:15] == '0 || exponent > 8'sd30) begin
      step_word <= STEP_ZERO;
    end else if (exponent < 8'sd0) begin
      step_word <= STEP_MAXIMUM;
    end else begin
      step_word <= {exponent[4:0], mantissa[6:0]};
    end
  end

endmodule
