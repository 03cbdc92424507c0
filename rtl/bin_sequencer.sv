// Bin sequencer

module bin_sequencer #(
  parameter int LANES = 4
) (
  input  logic             clock,
  input  logic             reset_n,

  // Slot requests
  input  logic             slot_start,
  output logic             slot_ready,
  output logic [5:0]       expected_bin,

  // Readiness
  input  logic             accept_enable,
  input  logic             output_room,
  input  logic             settings_seen,
  input  logic             settings_pending,
  input  logic             settings_adapt,
  input  logic [3:0]       settings_hold,
  input  logic [15:0]      settings_mu,
  input  logic [2:0]       settings_beta,
  input  logic [15:0]      settings_delta,
  output logic             settings_apply,
  input  logic             next_present,

  // Slot in progress
  output logic             slot_active,
  output logic [4:0]       slot_cycle,
  output logic [5:0]       slot_bin,
  output logic [15:0]      slot_block,
  output logic [15:0]      next_block,
  output logic             slot_parity,
  output logic             slot_apply,
  output logic             next_mature,
  output logic             any_slot,

  // Settings in force
  output logic [3:0]       applied_hold,
  output logic [15:0]      applied_mu,
  output logic [2:0]       applied_beta,
  output logic [15:0]      applied_delta,
  output logic [15:0]      applied_block,

  // Memory initialization
  output logic             init_active,
  output logic [8:0]       init_address,
  output logic             core_ready,

  // Coefficient saturation from the lanes
  input  logic [LANES-1:0] clamp_valid,
  input  logic [LANES-1:0] clamp_parity,

  output logic             datapath_busy,
  output logic [15:0]      skip_count,
  output logic [15:0]      coef_sat_count
);

  localparam int LAST_CYCLE = schedule_pkg::SLOT_CYCLES - 1;
  localparam int DRAIN = schedule_pkg::drain_cycles(3'(LANES));

  logic [9:0] init_count;
  logic       slot_free;
  logic [5:0] drain_count;
  logic       adapt_now;
  logic       applied_adapt;
  logic [1:0] counted;
  logic [1:0] clamp_seen;
  logic [1:0] clamp_new;
  logic [1:0] clamp_increment;

  // Count the memory initialization
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      init_count <= '0;
    end else if (!init_count[9]) begin
      init_count <= init_count + 10'd1;
    end
  end

  assign init_active = !init_count[9];
  assign init_address = init_count[8:0];
  assign core_ready = !init_active && settings_seen;

  // Allow a slot every 24 cycles, with room for its estimate
  assign slot_ready = core_ready
                   && accept_enable
                   && output_room
                   && slot_free;

  // Apply new settings at a bin 0 slot
  assign settings_apply = slot_start && expected_bin == 6'd0 && settings_pending;
  assign adapt_now = settings_apply ? settings_adapt : applied_adapt;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      applied_adapt <= 1'b0;
      applied_hold <= '0;
      applied_mu <= '0;
      applied_beta <= '0;
      applied_delta <= '0;
      applied_block <= '0;
    end else if (settings_apply) begin
      applied_adapt <= settings_adapt;
      applied_hold <= settings_hold;
      applied_mu <= settings_mu;
      applied_beta <= settings_beta;
      applied_delta <= settings_delta;
      applied_block <= next_block;
    end
  end

  // Step the slot cycle
  // slot_free repeats !slot_active || slot_cycle == LAST_CYCLE as a register,
  // which keeps the decode of slot_cycle off the tx_ready output path.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_active <= 1'b0;
      slot_cycle <= '0;
      slot_free <= 1'b1;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      slot_cycle <= '0;
      slot_free <= LAST_CYCLE == 0;
    end else if (slot_active && slot_cycle != 5'(LAST_CYCLE)) begin
      slot_cycle <= slot_cycle + 5'd1;
      slot_free <= slot_cycle == 5'(LAST_CYCLE - 1);
    end else begin
      slot_active <= 1'b0;
      slot_free <= 1'b1;
    end
  end

  // Count bins and blocks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      expected_bin <= '0;
      next_block <= '0;
      next_mature <= 1'b0;
      slot_bin <= '0;
      slot_block <= '0;
      slot_parity <= 1'b0;
      slot_apply <= 1'b0;
      any_slot <= 1'b0;
    end else if (slot_start) begin
      expected_bin <= expected_bin + 6'd1;
      if (expected_bin == 6'd63) begin
        next_block <= next_block + 16'd1;
        if (next_block == 16'd2) begin
          next_mature <= 1'b1;
        end
      end
      slot_bin <= expected_bin;
      slot_block <= next_block;
      slot_parity <= !slot_parity;
      slot_apply <= next_present && adapt_now;
      any_slot <= 1'b1;
    end
  end

  // Keep the clocks running until the slot's pipelines drain
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (slot_start) begin
      drain_count <= 6'(DRAIN);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign datapath_busy = init_active || drain_count != '0;

  // Count slots whose error bin is missing
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skip_count <= '0;
    end else if (slot_start && next_mature && !next_present && skip_count != 16'hffff) begin
      skip_count <= skip_count + 16'd1;
    end
  end

  // Count each slot with a clamped coefficient once
  // Clamps of a slot end well before the slot after next starts, so one flag per parity suffices.
  always_comb begin
    clamp_seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (clamp_valid[lane]) begin
        clamp_seen[clamp_parity[lane]] = 1'b1;
      end
    end
    clamp_new = clamp_seen & ~counted;
    clamp_increment = 2'(clamp_new[0]) + 2'(clamp_new[1]);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counted <= '0;
      coef_sat_count <= '0;
    end else begin
      counted <= counted | clamp_seen;
      if (slot_start) begin
        counted[!slot_parity] <= 1'b0;
      end
      if (coef_sat_count > 16'hffff - 16'(clamp_increment)) begin
        coef_sat_count <= 16'hffff;
      end else begin
        coef_sat_count <= coef_sat_count + 16'(clamp_increment);
      end
    end
  end

endmodule
