// Multiply-accumulate lane

module lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic                     clock,
  input  logic                     reset_n,

  input  logic                     slot_active,
  input  logic [4:0]               slot_cycle,
  input  logic                     slot_apply,
  input  logic [3:0]               hold,
  input  logic                     slot_parity,

  // Operands
  input  logic [255:0]             bank_data,
  input  logic [95:0]              transmit_samples,
  input  logic [95:0]              partition_samples,
  input  logic [127:0]             gain_i,
  input  logic [127:0]             gain_q,
  input  logic [39:0]              gain_exponent,
  input  logic [95:0]              error_samples,

  // Estimate sums
  output logic                     estimate_valid,
  output logic [1:0]               estimate_receive,
  output logic signed [31:0]       estimate_i,
  output logic signed [31:0]       estimate_q,

  // Updated coefficients
  output logic                     result_valid,
  output logic [1:0]               result_bank,
  output logic                     result_tail,
  output logic [1:0]               result_index,
  output logic [63:0]              result_data,
  output logic                     clamp_valid,
  output logic                     clamp_parity
);

  import schedule_pkg::*;

  typedef struct packed {
    logic       estimate;
    logic       update;
    logic       partition;
    logic [1:0] bank;
    logic [1:0] index;
    logic       from_partial;
    logic       to_partial;
    logic       tail;
    logic       parity;
  } stage_t;

  // Find the bank of a lane that reads only one
  function automatic logic [1:0] first_bank(logic [3:0] banks);
    first_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (banks[bank]) begin
        first_bank = 2'(bank);
      end
    end
  endfunction

  localparam logic [3:0] PARTIAL_RECEIVES = lane_partials(3'(LANES), 3'(LANE));
  localparam logic [3:0] BANKS = lane_banks(3'(LANES), 3'(LANE));
  localparam logic       ONE_BANK = (BANKS & (BANKS - 4'd1)) == 4'd0;
  localparam logic [1:0] HOME_BANK = first_bank(BANKS);

  // Start every estimate sum at the output's rounding constant
  // The sum stays below 2^30 in magnitude, so the offset never wraps it.
  localparam logic signed [31:0] ROUNDING = 32'sd8192;

  lane_command_t command;
  stage_t        issue;
  stage_t        stage_1;
  stage_t        stage_2;
  stage_t        stage_3;
  stage_t        stage_4;
  stage_t        stage_5;
  stage_t        stage_6;
  stage_t        stage_7;
  logic [1:0]    operand_bank;
  logic [2:0]    gain_select;
  logic [1:0]    done_bank;
  logic [1:0]    result_bank_next;

  logic signed [15:0] select_a_i;
  logic signed [15:0] select_a_q;
  logic signed [11:0] select_b_i;
  logic signed [11:0] select_b_q;
  logic        [63:0] coefficient;
  logic        [4:0]  exponent;

  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;
  logic signed [11:0] operand_b_i;
  logic signed [11:0] operand_b_q;
  logic        [63:0] coefficient_4;
  logic        [4:0]  exponent_4;

  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic        [63:0] coefficient_5;
  logic        [4:0]  exponent_5;

  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic        [63:0] coefficient_6;
  logic        [4:0]  exponent_6;

  logic               restart;
  logic signed [31:0] start_i;
  logic signed [31:0] start_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic signed [31:0] accumulator_i;
  logic signed [31:0] accumulator_q;
  logic        [127:0] partial_i;
  logic        [127:0] partial_q;

  logic signed [55:0] shifted_i;
  logic signed [55:0] shifted_q;
  logic signed [33:0] scaled_i;
  logic signed [33:0] scaled_q;
  logic        [63:0] coefficient_7;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic               clamp_i;
  logic               clamp_q;

  // Decode this window's command
  assign command = lane_plan(3'(LANES), 3'(LANE), slot_cycle[4:2]);

  always_comb begin
    issue = '0;
    if (slot_active) begin
      issue.estimate = command.estimate;
      issue.update = command.update && slot_apply && !hold[ONE_BANK ? HOME_BANK : command.bank];
      issue.partition = command.partition;
      issue.bank = command.bank;
      issue.index = slot_cycle[1:0];
      issue.from_partial = command.from_partial;
      issue.to_partial = command.to_partial;
      issue.tail = command.tail;
      issue.parity = slot_parity;
    end
  end

  // Carry the command along the pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
      stage_4 <= '0;
      stage_5 <= '0;
      stage_6 <= '0;
      stage_7 <= '0;
    end else begin
      stage_1 <= issue;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      stage_5 <= stage_4;
      stage_6 <= stage_5;
      stage_7 <= stage_6;
    end
  end

  // Hardwire the bank of a lane that reads only one
  assign operand_bank = ONE_BANK ? HOME_BANK : stage_3.bank;
  assign done_bank = ONE_BANK ? HOME_BANK : stage_7.bank;
  assign result_bank_next = ONE_BANK ? HOME_BANK : stage_7.bank;

  // Select the operands as the bank's read register fills
  // The estimate takes the upper half of each coefficient.
  assign gain_select = {stage_3.partition, stage_3.index};

  always_comb begin
    coefficient = bank_data[64 * operand_bank +: 64];
    exponent = gain_exponent[5 * gain_select +: 5];
    if (stage_3.update) begin
      select_a_i = signed'(gain_i[16 * gain_select +: 16]);
      select_a_q = signed'(gain_q[16 * gain_select +: 16]);
      select_b_i = signed'(error_samples[24 * operand_bank +: 12]);
      select_b_q = signed'(error_samples[24 * operand_bank + 12 +: 12]);
    end else begin
      select_a_i = signed'(coefficient[31:16]);
      select_a_q = signed'(coefficient[63:48]);
      if (stage_3.partition) begin
        select_b_i = signed'(partition_samples[24 * stage_3.index +: 12]);
        select_b_q = signed'(partition_samples[24 * stage_3.index + 12 +: 12]);
      end else begin
        select_b_i = signed'(transmit_samples[24 * stage_3.index +: 12]);
        select_b_q = signed'(transmit_samples[24 * stage_3.index + 12 +: 12]);
      end
    end
  end

  // Register the operands ahead of the multipliers
  // The select fans out to every operand bit, so it gets a cycle of its own.
  always_ff @(posedge clock) begin
    if (stage_3.estimate || stage_3.update) begin
      operand_a_i <= select_a_i;
      operand_a_q <= select_a_q;
      operand_b_i <= select_b_i;
      operand_b_q <= select_b_q;
    end
    if (stage_3.update) begin
      coefficient_4 <= coefficient;
      exponent_4 <= exponent;
    end
  end

  // Multiply
  always_ff @(posedge clock) begin
    if (stage_4.estimate || stage_4.update) begin
      product_ii <= operand_a_i * operand_b_i;
      product_qq <= operand_a_q * operand_b_q;
      product_iq <= operand_a_i * operand_b_q;
      product_qi <= operand_a_q * operand_b_i;
    end
    if (stage_4.update) begin
      coefficient_5 <= coefficient_4;
      exponent_5 <= exponent_4;
    end
  end

  // Combine the complex product
  always_ff @(posedge clock) begin
    if (stage_5.estimate || stage_5.update) begin
      product_i <= 29'(product_ii) - 29'(product_qq);
      product_q <= 29'(product_iq) + 29'(product_qi);
    end
    if (stage_5.update) begin
      coefficient_6 <= coefficient_5;
      exponent_6 <= exponent_5;
    end
  end

  // Pick the start of each sum a cycle early
  // Partition 1 of the next bin starts from the rounding constant. Its sum
  // waits in the accumulator, or in a partial register when another receive
  // antenna's group runs in between. Decoding the start here keeps the
  // accumulate loop down to one multiplexer and the adder.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart <= 1'b0;
    end else begin
      restart <= stage_5.index == 2'd0 && (stage_5.partition || stage_5.from_partial);
    end
  end

  always_ff @(posedge clock) begin
    if (stage_5.estimate && stage_5.index == 2'd0) begin
      start_i <= stage_5.partition ? ROUNDING : signed'(partial_i[32 * stage_5.bank +: 32]);
      start_q <= stage_5.partition ? ROUNDING : signed'(partial_q[32 * stage_5.bank +: 32]);
    end
  end

  // Accumulate the estimate
  // The reset value stands for the empty partition 1 sum of the first slot.
  assign base_i = restart ? start_i : accumulator_i;
  assign base_q = restart ? start_q : accumulator_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
    end else if (stage_6.estimate) begin
      accumulator_i <= base_i + 32'(product_i);
      accumulator_q <= base_q + 32'(product_q);
    end
  end

  for (genvar receive = 0; receive < 4; receive++) begin : partial
    if (PARTIAL_RECEIVES[receive]) begin : held
      logic signed [31:0] held_i;
      logic signed [31:0] held_q;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          held_i <= ROUNDING;
          held_q <= ROUNDING;
        end else if (stage_7.estimate && stage_7.to_partial && stage_7.index == 2'd3
                     && stage_7.bank == 2'(receive)) begin
          held_i <= accumulator_i;
          held_q <= accumulator_q;
        end
      end

      assign partial_i[32 * receive +: 32] = held_i;
      assign partial_q[32 * receive +: 32] = held_q;
    end else begin : unused
      assign partial_i[32 * receive +: 32] = '0;
      assign partial_q[32 * receive +: 32] = '0;
    end
  end

  assign estimate_valid = stage_7.estimate && !stage_7.partition && stage_7.index == 2'd3;
  assign estimate_receive = done_bank;
  assign estimate_i = accumulator_i;
  assign estimate_q = accumulator_q;

  // Scale the increment by the step exponent and clamp it to 34 bits
  // Anything beyond 34 bits saturates the sum anyway, since |W| < 2^31.
  assign shifted_i = signed'({product_i, 27'b0}) >>> exponent_6;
  assign shifted_q = signed'({product_q, 27'b0}) >>> exponent_6;

  always_ff @(posedge clock) begin
    if (stage_6.update) begin
      scaled_i <= (shifted_i[55:33] == {23{shifted_i[33]}}) ? shifted_i[33:0] : {shifted_i[55], {33{!shifted_i[55]}}};
      scaled_q <= (shifted_q[55:33] == {23{shifted_q[33]}}) ? shifted_q[33:0] : {shifted_q[55], {33{!shifted_q[55]}}};
      coefficient_7 <= coefficient_6;
    end
  end

  // Add to the coefficient and clamp the sum to 32 bits
  assign sum_i = 35'(signed'(coefficient_7[31:0])) + 35'(scaled_i);
  assign sum_q = 35'(signed'(coefficient_7[63:32])) + 35'(scaled_q);
  assign clamp_i = sum_i[34:31] != {4{sum_i[31]}};
  assign clamp_q = sum_q[34:31] != {4{sum_q[31]}};

  always_ff @(posedge clock) begin
    if (stage_7.update) begin
      result_data[31:0] <= clamp_i ? {sum_i[34], {31{!sum_i[34]}}} : sum_i[31:0];
      result_data[63:32] <= clamp_q ? {sum_q[34], {31{!sum_q[34]}}} : sum_q[31:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_bank <= '0;
      result_tail <= 1'b0;
      result_index <= '0;
      clamp_valid <= 1'b0;
      clamp_parity <= 1'b0;
    end else begin
      result_valid <= stage_7.update;
      result_bank <= result_bank_next;
      result_tail <= stage_7.tail;
      result_index <= stage_7.index;
      clamp_valid <= stage_7.update && (clamp_i || clamp_q);
      clamp_parity <= stage_7.parity;
    end
  end

endmodule
