// Normalization unit

module normalization_unit #(
  parameter int LANES = 4
) (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  slot_active,
  input  logic [4:0]            slot_cycle,
  input  logic [5:0]            slot_bin,
  input  logic [5:0]            expected_bin,
  input  logic [95:0]           transmit_samples,
  input  logic [95:0]           history_samples,

  input  logic [15:0]           mu,
  input  logic [2:0]            beta,
  input  logic [15:0]           delta,

  input  logic                  init_active,
  input  logic [7:0]            init_address,

  // Gains of the next slot's update
  output logic [127:0]          gain_i,
  output logic [127:0]          gain_q,
  output logic [39:0]           gain_exponent,

  // Macro pins
  output logic                  memory_enable,
  output logic                  memory_write,
  output logic [7:0]            memory_address,
  output logic [31:0]           memory_write_data,
  input  logic [31:0]           memory_read_data
);

  import schedule_pkg::*;

  localparam int GAIN_LATENCY = normalization_pkg::GAIN_LATENCY;
  localparam int FEED_CYCLE = power_feed_cycle(3'(LANES));
  localparam int NEW_CYCLE = FEED_CYCLE + normalization_pkg::POWER_LATENCY;
  localparam int WRITE_CYCLE = NEW_CYCLE + normalization_pkg::STEP_LATENCY;
  localparam int READ_CYCLE = power_read_cycle(3'(LANES));
  localparam int GAIN_0_FEED = history_gain_0_cycle(3'(LANES)) + 3;
  localparam int GAIN_1_FEED = history_gain_1_cycle(3'(LANES)) + 3;

  logic [31:0]       read_data;
  logic [19:0]       power_hold [4];
  logic [11:0]       step_hold [4];
  logic [19:0]       power_new [4];

  logic              feeding;
  logic [1:0]        feed_index;
  logic [19:0]       power_word_next;
  logic [46:0]       power_fixed_next;
  logic [11:0]       step_word;

  logic              writing;
  logic              reading;
  logic [1:0]        write_index;
  logic [1:0]        read_index;
  logic              reading_done;
  logic [1:0]        read_done_index;

  logic              gain_feeding;
  logic              gain_partition;
  logic [1:0]        gain_index;
  logic [11:0]       gain_step;
  logic [11:0]       gain_sample_i;
  logic [11:0]       gain_sample_q;
  logic [15:0]       gain_out_i;
  logic [15:0]       gain_out_q;
  logic [4:0]        gain_out_exponent;
  logic [GAIN_LATENCY-1:0]      gain_valid_delay;
  logic [GAIN_LATENCY-1:0]      gain_partition_delay;
  logic [1:0]                   gain_index_delay [GAIN_LATENCY];
  logic              gain_done;
  logic              gain_done_partition;
  logic [1:0]        gain_done_index;
  logic [2:0]        gain_done_select;

  // Smooth the power of each transmit antenna
  // The inputs stay put outside the feed window so the pipeline does not toggle.
  assign feeding = slot_active
                && 5'(slot_cycle - 5'(FEED_CYCLE)) < 5'd4;
  assign feed_index = feeding ? 2'(slot_cycle - 5'(FEED_CYCLE)) : 2'd3;

  power_smoother smoother (
    .clock           (clock),
    .power_word      (power_hold[feed_index]),
    .sample_i        (transmit_samples[24 * feed_index +: 12]),
    .sample_q        (transmit_samples[24 * feed_index + 12 +: 12]),
    .beta            (beta),
    .power_word_next (power_word_next),
    .power_fixed_next(power_fixed_next)
  );

  // Form the step from the new power
  step_reciprocal reciprocal (
    .clock      (clock),
    .power_fixed(power_fixed_next),
    .mu         (mu),
    .delta      (delta),
    .step_word  (step_word)
  );

  // Keep the new power until its step is ready
  always_ff @(posedge clock) begin
    if (slot_active && 5'(slot_cycle - 5'(NEW_CYCLE)) < 5'd4) begin
      power_new[2'(slot_cycle - 5'(NEW_CYCLE))] <= power_word_next;
    end
  end

  // Write power and step of this bin, read those of the next bin
  assign writing = slot_active
                && 5'(slot_cycle - 5'(WRITE_CYCLE)) < 5'd4;
  assign write_index = 2'(slot_cycle - 5'(WRITE_CYCLE));
  assign reading = slot_active
                && 5'(slot_cycle - 5'(READ_CYCLE)) < 5'd4;
  assign read_index = 2'(slot_cycle - 5'(READ_CYCLE));
  assign reading_done = slot_active && 5'(slot_cycle - 5'(READ_CYCLE + 3)) < 5'd4;
  assign read_done_index = 2'(slot_cycle - 5'(READ_CYCLE + 3));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= init_active || writing || reading;
      memory_write <= init_active || writing;
    end
  end

  always_ff @(posedge clock) begin
    if (init_active) begin
      memory_address <= init_address;
      memory_write_data <= '0;
    end else if (writing) begin
      memory_address <= {slot_bin, write_index};
      memory_write_data <= {step_word, power_new[write_index]};
    end else begin
      memory_address <= {expected_bin, read_index};
      memory_write_data <= '0;
    end
  end

  // Register the read data with no logic in front
  always_ff @(posedge clock) begin
    read_data <= memory_read_data;
  end

  // Hold the next bin's power and step
  // The power words start at zero after reset, since the first slot has no prefetch.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int t = 0; t < 4; t++) begin
        power_hold[t] <= '0;
      end
    end else if (reading_done) begin
      power_hold[read_done_index] <= read_data[19:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reading_done) begin
      step_hold[read_done_index] <= read_data[31:20];
    end
  end

  // Feed the gain unit with S(t) and X(n'-3-p, t) of the next bin
  always_comb begin
    gain_feeding = 1'b0;
    gain_partition = 1'b0;
    gain_index = 2'd3;
    if (slot_active && 5'(slot_cycle - 5'(GAIN_0_FEED)) < 5'd4) begin
      gain_feeding = 1'b1;
      gain_index = 2'(slot_cycle - 5'(GAIN_0_FEED));
    end
    if (slot_active && 5'(slot_cycle - 5'(GAIN_1_FEED)) < 5'd4) begin
      gain_feeding = 1'b1;
      gain_partition = 1'b1;
      gain_index = 2'(slot_cycle - 5'(GAIN_1_FEED));
    end
  end

  assign gain_step = step_hold[gain_index];
  assign gain_sample_i = history_samples[24 * gain_index +: 12];
  assign gain_sample_q = history_samples[24 * gain_index + 12 +: 12];

  gain_unit gains (
    .clock        (clock),
    .step_word    (gain_step),
    .sample_i     (gain_sample_i),
    .sample_q     (gain_sample_q),
    .gain_i       (gain_out_i),
    .gain_q       (gain_out_q),
    .gain_exponent(gain_out_exponent)
  );

  // Track which gain leaves the unit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gain_valid_delay <= '0;
      gain_partition_delay <= '0;
      for (int stage = 0; stage < GAIN_LATENCY; stage++) begin
        gain_index_delay[stage] <= '0;
      end
    end else begin
      gain_valid_delay[0] <= gain_feeding;
      gain_partition_delay[0] <= gain_partition;
      gain_index_delay[0] <= gain_index;
      for (int stage = 1; stage < GAIN_LATENCY; stage++) begin
        gain_valid_delay[stage] <= gain_valid_delay[stage - 1];
        gain_partition_delay[stage] <= gain_partition_delay[stage - 1];
        gain_index_delay[stage] <= gain_index_delay[stage - 1];
      end
    end
  end

  assign gain_done = gain_valid_delay[GAIN_LATENCY - 1];
  assign gain_done_partition = gain_partition_delay[GAIN_LATENCY - 1];
  assign gain_done_index = gain_index_delay[GAIN_LATENCY - 1];

  assign gain_done_select = {gain_done_partition, gain_done_index};

  // Decode the entry with constant slices, since Yosys read a variable slice here wrongly
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (gain_done && gain_done_select == 3'(entry)) begin
        gain_i[16 * entry +: 16] <= gain_out_i;
        gain_q[16 * entry +: 16] <= gain_out_q;
        gain_exponent[5 * entry +: 5] <= gain_out_exponent;
      end
    end
  end

endmodule
