// Tralee-ICS feedback canceller

`ifndef TRALEE_LANES
`define TRALEE_LANES 3
`endif

module tralee_ics #(
  parameter int LANES = `TRALEE_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         tx_valid,
  input  logic         tx_first,
  input  logic [95:0]  tx_data,
  output logic         tx_ready,

  input  logic         err_valid,
  input  logic         err_first,
  input  logic [95:0]  err_data,
  output logic         err_ready,

  output logic         est_valid,
  output logic         est_first,
  output logic [127:0] est_data,
  input  logic         est_ready,

  input  logic         mute,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         ring_out_ready
);

  // Clock groups behind the mute gates
  localparam int NORMALIZATION_GROUP = LANES;
  localparam int HISTORY_GROUP = LANES + 1;
  localparam int SEQUENCER_GROUP = LANES + 2;
  localparam int OUTPUT_GROUP = LANES + 3;
  localparam int GROUPS = LANES + 4;

  logic              free_clock;
  logic [GROUPS-1:0] group_clock;
  logic [GROUPS-1:0] group_enable;
  logic              core_reset_n;
  logic              ring_clock;
  logic              ring_reset_n;

  logic              accept_enable;
  logic              datapath_clock_enable;
  logic              output_clock_enable;
  logic              muted;
  logic              datapath_busy;
  logic              output_empty;
  logic              output_room;

  logic              settings_strobe;
  logic              settings_adapt;
  logic [3:0]        settings_hold;
  logic [15:0]       settings_mu;
  logic [2:0]        settings_beta;
  logic [15:0]       settings_delta;
  logic              settings_pending;
  logic              settings_seen;
  logic              settings_apply;

  logic              slot_ready;
  logic              slot_start;
  logic              padding;
  logic [5:0]        expected_bin;
  logic              slot_active;
  logic [4:0]        slot_cycle;
  logic [5:0]        slot_bin;
  logic [15:0]       slot_block;
  logic [15:0]       next_block;
  logic              slot_parity;
  logic              slot_apply;
  logic [3:0]        applied_hold;
  logic              next_mature;
  logic              any_slot;
  logic              next_present;

  logic [15:0]       applied_mu;
  logic [2:0]        applied_beta;
  logic [15:0]       applied_delta;
  logic [15:0]       applied_block;

  logic              init_active;
  logic [8:0]        init_address;
  logic              core_ready;

  logic [95:0]       transmit_samples;
  logic [95:0]       history_samples;
  logic [95:0]       partition_samples;
  logic [95:0]       error_samples;
  logic [127:0]      gain_i;
  logic [127:0]      gain_q;
  logic [39:0]       gain_exponent;

  logic [LANES-1:0]             estimate_valid;
  logic [2*LANES-1:0]           estimate_receive;
  logic [32*LANES-1:0]          estimate_i;
  logic [32*LANES-1:0]          estimate_q;
  logic [LANES-1:0]             result_valid;
  logic [2*LANES-1:0]           result_bank;
  logic [LANES-1:0]             result_tail;
  logic [2*LANES-1:0]           result_index;
  logic [64*LANES-1:0]          result_data;
  logic [LANES-1:0]             clamp_valid;
  logic [LANES-1:0]             clamp_parity;

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][8:0]   bank_address;
  logic [3:0][63:0]  bank_write_data;
  logic [3:0][63:0]  bank_read_data;
  logic [255:0]      bank_data;

  logic              history_enable;
  logic              history_write;
  logic [7:0]        history_address;
  logic [1:0][47:0]  history_write_data;
  logic [1:0][47:0]  history_read_data;

  logic              power_enable;
  logic              power_write;
  logic [7:0]        power_address;
  logic [31:0]       power_write_data;
  logic [31:0]       power_read_data;

  logic              error_enable;
  logic              error_write;
  logic [7:0]        error_address;
  logic [31:0]       error_write_data;
  logic [31:0]       error_read_data;

  logic [15:0]       tx_framing_count;
  logic [15:0]       err_framing_count;
  logic [15:0]       skip_count;
  logic [15:0]       late_count;
  logic [15:0]       coef_sat_count;
  logic [15:0]       est_sat_count;
  logic              block_zero_sent;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Clocks and resets
  core_clocks #(
    .GROUPS(GROUPS)
  ) u_core_clocks (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .group_enable(group_enable),
    .free_clock  (free_clock),
    .group_clock (group_clock)
  );

  reset_sync u_core_reset (
    .clock     (free_clock),
    .reset_n_in(core_rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  clock_mux u_ring_clock (
    .functional_clock(ring_clk),
    .test_clock      (scan_clk),
    .test_mode       (test_mode),
    .clock           (ring_clock)
  );

  reset_sync u_ring_reset (
    .clock     (ring_clock),
    .reset_n_in(ring_rst_n),
    .test_mode (test_mode),
    .reset_n   (ring_reset_n)
  );

  // Mute gates
  mute_control u_mute (
    .clock                (free_clock),
    .reset_n              (core_reset_n),
    .mute                 (mute),
    .datapath_busy        (datapath_busy),
    .output_empty         (output_empty),
    .accept_enable        (accept_enable),
    .datapath_clock_enable(datapath_clock_enable),
    .output_clock_enable  (output_clock_enable),
    .muted                (muted)
  );

  assign group_enable[OUTPUT_GROUP] = output_clock_enable;
  assign group_enable[OUTPUT_GROUP-1:0] = {(GROUPS - 1){datapath_clock_enable}};

  // Register ring
  register_ring u_ring (
    .ring_clock          (ring_clock),
    .ring_reset_n        (ring_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (ring_in_ready),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_ready      (ring_out_ready),
    .core_clock          (free_clock),
    .core_reset_n        (core_reset_n),
    .settings_strobe     (settings_strobe),
    .settings_adapt      (settings_adapt),
    .settings_hold       (settings_hold),
    .settings_mu         (settings_mu),
    .settings_beta       (settings_beta),
    .settings_delta      (settings_delta),
    .status_applied_block(applied_block),
    .status_ready        (core_ready),
    .status_muted        (muted),
    .status_block_count  (slot_block),
    .count_tx_framing    (tx_framing_count),
    .count_err_framing   (err_framing_count),
    .count_skip          (skip_count),
    .count_late          (late_count),
    .count_coef_sat      (coef_sat_count),
    .count_est_sat       (est_sat_count)
  );

  settings_tracker u_settings (
    .clock           (free_clock),
    .reset_n         (core_reset_n),
    .settings_strobe (settings_strobe),
    .settings_apply  (settings_apply),
    .settings_pending(settings_pending),
    .settings_seen   (settings_seen)
  );

  // Sequencer, input stage and coefficient banks
  bin_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clock           (group_clock[SEQUENCER_GROUP]),
    .reset_n         (core_reset_n),
    .slot_start      (slot_start),
    .slot_ready      (slot_ready),
    .expected_bin    (expected_bin),
    .accept_enable   (accept_enable),
    .output_room     (output_room),
    .settings_seen   (settings_seen),
    .settings_pending(settings_pending),
    .settings_adapt  (settings_adapt),
    .settings_hold   (settings_hold),
    .settings_mu     (settings_mu),
    .settings_beta   (settings_beta),
    .settings_delta  (settings_delta),
    .settings_apply  (settings_apply),
    .next_present    (next_present),
    .slot_active     (slot_active),
    .slot_cycle      (slot_cycle),
    .slot_bin        (slot_bin),
    .slot_block      (slot_block),
    .next_block      (next_block),
    .slot_parity     (slot_parity),
    .slot_apply      (slot_apply),
    .applied_hold    (applied_hold),
    .next_mature     (next_mature),
    .any_slot        (any_slot),
    .applied_mu      (applied_mu),
    .applied_beta    (applied_beta),
    .applied_delta   (applied_delta),
    .applied_block   (applied_block),
    .init_active     (init_active),
    .init_address    (init_address),
    .core_ready      (core_ready),
    .clamp_valid     (clamp_valid),
    .clamp_parity    (clamp_parity),
    .datapath_busy   (datapath_busy),
    .skip_count      (skip_count),
    .coef_sat_count  (coef_sat_count)
  );

  input_stage u_input (
    .clock           (group_clock[SEQUENCER_GROUP]),
    .reset_n         (core_reset_n),
    .tx_valid        (tx_valid),
    .tx_first        (tx_first),
    .tx_data         (tx_data),
    .tx_ready        (tx_ready),
    .slot_ready      (slot_ready),
    .expected_bin    (expected_bin),
    .slot_start      (slot_start),
    .padding         (padding),
    .transmit_samples(transmit_samples),
    .framing_count   (tx_framing_count)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : u_bank_port
    bank_port #(
      .LANES(LANES),
      .BANK (bank)
    ) port (
      .clock            (group_clock[SEQUENCER_GROUP]),
      .reset_n          (core_reset_n),
      .slot_active      (slot_active),
      .slot_cycle       (slot_cycle),
      .slot_bin         (slot_bin),
      .slot_apply       (slot_apply),
      .hold             (applied_hold[bank]),
      .init_active      (init_active),
      .init_address     (init_address),
      .result_valid     (result_valid),
      .result_bank      (result_bank),
      .result_tail      (result_tail),
      .result_index     (result_index),
      .result_data      (result_data),
      .memory_enable    (bank_enable[bank]),
      .memory_write     (bank_write[bank]),
      .memory_address   (bank_address[bank]),
      .memory_write_data(bank_write_data[bank]),
      .memory_read_data (bank_read_data[bank]),
      .read_data        (bank_data[64 * bank +: 64])
    );
  end

  sram_512x64 u_bank_0 (
    .clock     (group_clock[SEQUENCER_GROUP]),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data (bank_read_data[0])
  );

  sram_512x64 u_bank_1 (
    .clock     (group_clock[SEQUENCER_GROUP]),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data (bank_read_data[1])
  );

  sram_512x64 u_bank_2 (
    .clock     (group_clock[SEQUENCER_GROUP]),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data (bank_read_data[2])
  );

  sram_512x64 u_bank_3 (
    .clock     (group_clock[SEQUENCER_GROUP]),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data (bank_read_data[3])
  );

  // History and error stage
  history_port #(
    .LANES(LANES)
  ) u_history_port (
    .clock            (group_clock[HISTORY_GROUP]),
    .reset_n          (core_reset_n),
    .slot_active      (slot_active),
    .slot_cycle       (slot_cycle),
    .slot_bin         (slot_bin),
    .slot_block       (slot_block[1:0]),
    .expected_bin     (expected_bin),
    .next_block       (next_block[1:0]),
    .transmit_samples (transmit_samples),
    .init_active      (init_active),
    .init_address     (init_address[7:0]),
    .history_samples  (history_samples),
    .partition_samples(partition_samples),
    .memory_enable    (history_enable),
    .memory_write     (history_write),
    .memory_address   (history_address),
    .memory_write_data(history_write_data),
    .memory_read_data (history_read_data)
  );

  sram_256x48 u_history_0 (
    .clock     (group_clock[HISTORY_GROUP]),
    .enable    (history_enable),
    .write     (history_write),
    .address   (history_address),
    .write_data(history_write_data[0]),
    .read_data (history_read_data[0])
  );

  sram_256x48 u_history_1 (
    .clock     (group_clock[HISTORY_GROUP]),
    .enable    (history_enable),
    .write     (history_write),
    .address   (history_address),
    .write_data(history_write_data[1]),
    .read_data (history_read_data[1])
  );

  error_stage #(
    .LANES(LANES)
  ) u_error_stage (
    .clock            (group_clock[HISTORY_GROUP]),
    .reset_n          (core_reset_n),
    .err_valid        (err_valid),
    .err_first        (err_first),
    .err_data         (err_data),
    .err_ready        (err_ready),
    .accept_enable    (accept_enable),
    .padding          (padding),
    .block_zero_sent  (block_zero_sent),
    .init_active      (init_active),
    .init_address     (init_address[7:0]),
    .slot_start       (slot_start),
    .slot_active      (slot_active),
    .slot_cycle       (slot_cycle),
    .slot_bin         (slot_bin),
    .slot_block       (slot_block),
    .any_slot         (any_slot),
    .expected_bin     (expected_bin),
    .next_block       (next_block),
    .next_mature      (next_mature),
    .next_present     (next_present),
    .error_samples    (error_samples),
    .memory_enable    (error_enable),
    .memory_write     (error_write),
    .memory_address   (error_address),
    .memory_write_data(error_write_data),
    .memory_read_data (error_read_data),
    .framing_count    (err_framing_count),
    .late_count       (late_count)
  );

  sram_256x32 u_error (
    .clock     (group_clock[HISTORY_GROUP]),
    .enable    (error_enable),
    .write     (error_write),
    .address   (error_address),
    .write_data(error_write_data),
    .read_data (error_read_data)
  );

  // Normalization
  normalization_unit #(
    .LANES(LANES)
  ) u_normalization (
    .clock            (group_clock[NORMALIZATION_GROUP]),
    .reset_n          (core_reset_n),
    .slot_active      (slot_active),
    .slot_cycle       (slot_cycle),
    .slot_bin         (slot_bin),
    .expected_bin     (expected_bin),
    .transmit_samples (transmit_samples),
    .history_samples  (history_samples),
    .mu               (applied_mu),
    .beta             (applied_beta),
    .delta            (applied_delta),
    .init_active      (init_active),
    .init_address     (init_address[7:0]),
    .gain_i           (gain_i),
    .gain_q           (gain_q),
    .gain_exponent    (gain_exponent),
    .memory_enable    (power_enable),
    .memory_write     (power_write),
    .memory_address   (power_address),
    .memory_write_data(power_write_data),
    .memory_read_data (power_read_data)
  );

  sram_256x32 u_power (
    .clock     (group_clock[NORMALIZATION_GROUP]),
    .enable    (power_enable),
    .write     (power_write),
    .address   (power_address),
    .write_data(power_write_data),
    .read_data (power_read_data)
  );

  // Lanes
  for (genvar index = 0; index < LANES; index++) begin : u_lane
    lane #(
      .LANES(LANES),
      .LANE (index)
    ) unit (
      .clock            (group_clock[index]),
      .reset_n          (core_reset_n),
      .slot_active      (slot_active),
      .slot_cycle       (slot_cycle),
      .slot_apply       (slot_apply),
      .hold             (applied_hold),
      .slot_parity      (slot_parity),
      .bank_data        (bank_data),
      .transmit_samples (transmit_samples),
      .partition_samples(partition_samples),
      .gain_i           (gain_i),
      .gain_q           (gain_q),
      .gain_exponent    (gain_exponent),
      .error_samples    (error_samples),
      .estimate_valid   (estimate_valid[index]),
      .estimate_receive (estimate_receive[2 * index +: 2]),
      .estimate_i       (estimate_i[32 * index +: 32]),
      .estimate_q       (estimate_q[32 * index +: 32]),
      .result_valid     (result_valid[index]),
      .result_bank      (result_bank[2 * index +: 2]),
      .result_tail      (result_tail[index]),
      .result_index     (result_index[2 * index +: 2]),
      .result_data      (result_data[64 * index +: 64]),
      .clamp_valid      (clamp_valid[index]),
      .clamp_parity     (clamp_parity[index])
    );
  end

  // Output stage
  output_stage #(
    .LANES(LANES)
  ) u_output (
    .clock           (group_clock[OUTPUT_GROUP]),
    .reset_n         (core_reset_n),
    .slot_active     (slot_active),
    .slot_cycle      (slot_cycle),
    .slot_bin        (slot_bin),
    .slot_block      (slot_block),
    .estimate_valid  (estimate_valid),
    .estimate_receive(estimate_receive),
    .estimate_i      (estimate_i),
    .estimate_q      (estimate_q),
    .est_valid       (est_valid),
    .est_first       (est_first),
    .est_data        (est_data),
    .est_ready       (est_ready),
    .output_room     (output_room),
    .output_empty    (output_empty),
    .block_zero_sent (block_zero_sent),
    .est_sat_count   (est_sat_count)
  );

endmodule
