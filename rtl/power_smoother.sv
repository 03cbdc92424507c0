// Power smoother

module power_smoother (
  input  logic               clock,
  input  logic        [19:0] power_word,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic        [2:0]  beta,
  output logic        [19:0] power_word_next,
  output logic        [46:0] power_fixed_next
);

  // Square a sample from its ones' complement magnitude m
  // A negative x has |x| = m + 1, so 2m + 1 is added to m^2. Each cross
  // product m_i m_j is counted once at twice its weight.
  function automatic logic [23:0] square(logic [11:0] sample);
    logic [10:0] magnitude;
    logic [23:0] sum;
    magnitude = sample[10:0] ^ {11{sample[11]}};
    sum = sample[11] ? {12'b0, magnitude, 1'b1} : '0;
    for (int i = 0; i < 11; i++) begin
      sum = sum + (24'(magnitude[i]) << (2 * i));
      sum = sum + ((magnitude[i] ? 24'(magnitude >> (i + 1)) : '0) << (2 * i + 2));
    end
    return sum;
  endfunction

  logic [19:0] power_word_0;
  logic [11:0] sample_i_0;
  logic [11:0] sample_q_0;
  logic [2:0]  beta_0;

  logic [39:0] power;
  logic [39:0] decay;
  logic        decay_inexact;
  logic [39:0] retained_1;
  logic [22:0] square_i_1;
  logic [22:0] square_q_1;
  logic [2:0]  beta_1;

  logic [39:0] power_2;

  logic [4:0]  exponent;
  logic [14:0] mantissa;
  logic [39:0] power_3;

  // Register the inputs
  // The caller selects the antenna's power and sample in front of them.
  always_ff @(posedge clock) begin
    power_word_0 <= power_word;
    sample_i_0 <= sample_i;
    sample_q_0 <= sample_q;
    beta_0 <= beta;
  end

  // Unpack the power and keep F - ceil(F / 2^beta)
  // Q has 16 zero fraction bits, so F + ((Q - F) >>> beta) splits exactly
  // into this term and Q >> beta, which the next stage adds.
  // Powers are kept to 40 bits, because a stored power never exceeds the
  // full-scale energy 2^39 once the memory has been cleared.
  always_comb begin
    power = 40'(power_word_0[14:0]) << power_word_0[19:15];
    decay = power >> beta_0;
    decay_inexact = |(power[6:0] & ~(7'h7f << beta_0));
  end

  always_ff @(posedge clock) begin
    retained_1 <= power - decay - 40'(decay_inexact);
    beta_1 <= beta_0;
  end

  // Square I and Q apart
  // Their sum moves to the next stage, whose add has room for a third term.
  always_ff @(posedge clock) begin
    square_i_1 <= 23'(square(sample_i_0));
    square_q_1 <= 23'(square(sample_q_0));
  end

  // Add the scaled energy
  // Each square is shifted on its own, which is exact while beta stays below 16.
  always_ff @(posedge clock) begin
    power_2 <= retained_1 + ({square_i_1, 16'b0} >> beta_1) + ({square_q_1, 16'b0} >> beta_1);
  end

  // Find the exponent
  always_comb begin
    exponent = '0;
    for (int index = 15; index < 40; index++) begin
      if (power_2[index]) begin
        exponent = 5'(index - 14);
      end
    end
    mantissa = 15'(power_2 >> exponent);
  end

  // Register both forms
  always_ff @(posedge clock) begin
    power_word_next <= {exponent, mantissa};
    power_3 <= power_2;
  end

  assign power_fixed_next = {7'b0, power_3};

endmodule
