// Output stage

module output_stage #(
  parameter int LANES = 4
) (
  input  logic                         clock,
  input  logic                         reset_n,

  // Slot opening
  input  logic                         slot_active,
  input  logic [4:0]                   slot_cycle,
  input  logic [5:0]                   slot_bin,
  input  logic [15:0]                  slot_block,

  // Estimate sums from the lanes
  input  logic [LANES-1:0]             estimate_valid,
  input  logic [2*LANES-1:0]           estimate_receive,
  input  logic [32*LANES-1:0]          estimate_i,
  input  logic [32*LANES-1:0]          estimate_q,

  output logic                         est_valid,
  output logic                         est_first,
  output logic [127:0]                 est_data,
  input  logic                         est_ready,

  output logic                         output_room,
  output logic                         output_empty,
  output logic                         block_zero_sent,
  output logic [15:0]                  est_sat_count
);

  logic [32*LANES-1:0]    rounded;
  logic [LANES-1:0]       clamped;

  logic [3:0]             filled;
  logic [3:0]             filling;
  logic [127:0]           arriving;
  logic                   arriving_clamp;
  logic                   fill_first;
  logic                   fill_last_of_first_block;
  logic                   fill_clamped;
  logic                   complete;

  logic [127:0]           entry_0;
  logic [127:0]           entry_1;
  logic [1:0]             entry_valid;
  logic [1:0]             entry_first;
  logic [1:0]             entry_last_of_first_block;
  logic                   write_index;
  logic                   read_index;
  logic [1:0]             reserved;
  logic                   leaving;

  // Round and saturate each lane's sum to 16 bits
  // The lanes start every sum at 2^13, so rounding is only the shift.
  for (genvar lane = 0; lane < LANES; lane++) begin : round
    logic signed [18:0] scaled_i;
    logic signed [18:0] scaled_q;
    logic               clamp_i;
    logic               clamp_q;

    assign scaled_i = 19'(signed'(estimate_i[32 * lane +: 32]) >>> 14);
    assign scaled_q = 19'(signed'(estimate_q[32 * lane +: 32]) >>> 14);
    assign clamp_i = scaled_i[18:15] != {4{scaled_i[15]}};
    assign clamp_q = scaled_q[18:15] != {4{scaled_q[15]}};

    assign rounded[32 * lane +: 16] = clamp_i ? {scaled_i[18], {15{!scaled_i[18]}}} : scaled_i[15:0];
    assign rounded[32 * lane + 16 +: 16] = clamp_q ? {scaled_q[18], {15{!scaled_q[18]}}} : scaled_q[15:0];
    assign clamped[lane] = clamp_i || clamp_q;
  end

  // Collect the four receive antennas of a bin
  always_comb begin
    filling = '0;
    arriving = '0;
    arriving_clamp = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (estimate_valid[lane]) begin
        arriving_clamp = arriving_clamp || clamped[lane];
      end
      for (int receive = 0; receive < 4; receive++) begin
        if (estimate_valid[lane] && estimate_receive[2 * lane +: 2] == 2'(receive)) begin
          filling[receive] = 1'b1;
          arriving[32 * receive +: 32] = rounded[32 * lane +: 32];
        end
      end
    end
    complete = (filled | filling) == 4'hf;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filled <= '0;
      fill_clamped <= 1'b0;
      fill_first <= 1'b0;
      fill_last_of_first_block <= 1'b0;
    end else begin
      if (slot_active && slot_cycle == 5'd0) begin
        fill_first <= slot_bin == 6'd0;
        fill_last_of_first_block <= slot_bin == 6'd63 && slot_block == 16'd0;
      end
      if (complete) begin
        filled <= '0;
        fill_clamped <= 1'b0;
      end else begin
        filled <= filled | filling;
        fill_clamped <= fill_clamped || arriving_clamp;
      end
    end
  end

  // Keep two estimates
  always_ff @(posedge clock) begin
    for (int receive = 0; receive < 4; receive++) begin
      if (filling[receive] && !write_index) begin
        entry_0[32 * receive +: 32] <= arriving[32 * receive +: 32];
      end
      if (filling[receive] && write_index) begin
        entry_1[32 * receive +: 32] <= arriving[32 * receive +: 32];
      end
    end
  end

  assign leaving = est_valid && est_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_first <= '0;
      entry_last_of_first_block <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      if (leaving) begin
        entry_valid[read_index] <= 1'b0;
        read_index <= !read_index;
      end
      if (complete) begin
        entry_valid[write_index] <= 1'b1;
        entry_first[write_index] <= fill_first;
        entry_last_of_first_block[write_index] <= fill_last_of_first_block;
        write_index <= !write_index;
      end
    end
  end

  assign est_valid = entry_valid[read_index];
  assign est_first = entry_first[read_index];
  assign est_data = read_index ? entry_1 : entry_0;

  // Reserve room for each slot's estimate as the slot opens
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(slot_active && slot_cycle == 5'd0) - 2'(leaving);
    end
  end

  assign output_room = reserved < 2'd2;
  assign output_empty = reserved == 2'd0;

  // Mark the end of the discard of error bins after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block_zero_sent <= 1'b0;
    end else if (leaving && entry_last_of_first_block[read_index]) begin
      block_zero_sent <= 1'b1;
    end
  end

  // Count estimates with a clamped component
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      est_sat_count <= '0;
    end else if (complete && (fill_clamped || arriving_clamp) && est_sat_count != 16'hffff) begin
      est_sat_count <= est_sat_count + 16'd1;
    end
  end

endmodule
