// Slot schedule with an early write-back
// Bank 0 writes partition 0 back in window 2, a window before lane 0 has the
// result, so python3 scripts/schedule.py --check --package on this file must fail.

package schedule_pkg;

  localparam int SLOT_CYCLES = 24;
  localparam int WINDOW_CYCLES = 4;
  localparam int WINDOWS = 6;

  // Latencies the cycles below were planned with
  localparam int PLANNED_POWER_LATENCY = 4;
  localparam int PLANNED_STEP_LATENCY = 9;
  localparam int PLANNED_GAIN_LATENCY = 2;

  typedef struct packed {
    logic access;
    logic write;
    logic tail;
    logic update;
    logic partition;
    logic next_bin;
  } bank_command_t;

  typedef struct packed {
    logic       estimate;
    logic       update;
    logic       partition;
    logic [1:0] bank;
    logic       from_partial;
    logic       to_partial;
    logic       tail;
  } lane_command_t;

  // Bank commands
  localparam bank_command_t BANK_IDLE = 6'b000000;
  localparam bank_command_t READ_ESTIMATE_0 = 6'b100000;
  localparam bank_command_t READ_ESTIMATE_1 = 6'b100011;
  localparam bank_command_t READ_UPDATE_0 = 6'b100100;
  localparam bank_command_t READ_UPDATE_1 = 6'b100110;
  localparam bank_command_t WRITE_UPDATE_0 = 6'b110100;
  localparam bank_command_t WRITE_UPDATE_1 = 6'b110110;
  localparam bank_command_t TAIL_UPDATE_0 = 6'b111100;
  localparam bank_command_t TAIL_UPDATE_1 = 6'b111110;

  // Lane commands
  localparam lane_command_t LANE_IDLE = '0;

  function automatic lane_command_t lane_estimate(logic partition, logic [1:0] bank,
                                                  logic from_partial, logic to_partial);
    lane_command_t command;
    command = '0;
    command.estimate = 1'b1;
    command.partition = partition;
    command.bank = bank;
    command.from_partial = from_partial;
    command.to_partial = to_partial;
    return command;
  endfunction

  function automatic lane_command_t lane_update(logic partition, logic [1:0] bank, logic tail);
    lane_command_t command;
    command = '0;
    command.update = 1'b1;
    command.partition = partition;
    command.bank = bank;
    command.tail = tail;
    return command;
  endfunction

  // Bank command in a window, for LANES = 4
  function automatic bank_command_t bank_plan(logic [2:0] lanes, logic [1:0] bank, logic [2:0] window);
    bank_plan = BANK_IDLE;
    case ({lanes, bank, window})
      {3'd4, 2'd0, 3'd0}: bank_plan = READ_ESTIMATE_0;
      {3'd4, 2'd0, 3'd1}: bank_plan = READ_UPDATE_0;
      {3'd4, 2'd0, 3'd2}: bank_plan = WRITE_UPDATE_0;
      {3'd4, 2'd0, 3'd3}: bank_plan = READ_UPDATE_1;
      {3'd4, 2'd0, 3'd4}: bank_plan = WRITE_UPDATE_1;
      {3'd4, 2'd0, 3'd5}: bank_plan = READ_ESTIMATE_1;
      {3'd4, 2'd1, 3'd0}: bank_plan = READ_ESTIMATE_0;
      {3'd4, 2'd1, 3'd1}: bank_plan = READ_UPDATE_0;
      {3'd4, 2'd1, 3'd2}: bank_plan = READ_UPDATE_1;
      {3'd4, 2'd1, 3'd3}: bank_plan = WRITE_UPDATE_0;
      {3'd4, 2'd1, 3'd4}: bank_plan = WRITE_UPDATE_1;
      {3'd4, 2'd1, 3'd5}: bank_plan = READ_ESTIMATE_1;
      {3'd4, 2'd2, 3'd0}: bank_plan = READ_ESTIMATE_0;
      {3'd4, 2'd2, 3'd1}: bank_plan = READ_UPDATE_0;
      {3'd4, 2'd2, 3'd2}: bank_plan = READ_UPDATE_1;
      {3'd4, 2'd2, 3'd3}: bank_plan = WRITE_UPDATE_0;
      {3'd4, 2'd2, 3'd4}: bank_plan = WRITE_UPDATE_1;
      {3'd4, 2'd2, 3'd5}: bank_plan = READ_ESTIMATE_1;
      {3'd4, 2'd3, 3'd0}: bank_plan = READ_ESTIMATE_0;
      {3'd4, 2'd3, 3'd1}: bank_plan = READ_UPDATE_0;
      {3'd4, 2'd3, 3'd2}: bank_plan = READ_UPDATE_1;
      {3'd4, 2'd3, 3'd3}: bank_plan = WRITE_UPDATE_0;
      {3'd4, 2'd3, 3'd4}: bank_plan = WRITE_UPDATE_1;
      {3'd4, 2'd3, 3'd5}: bank_plan = READ_ESTIMATE_1;
      default: bank_plan = BANK_IDLE;
    endcase
  endfunction

  // Lane command in a window, for LANES = 4
  function automatic lane_command_t lane_plan(logic [2:0] lanes, logic [2:0] lane, logic [2:0] window);
    lane_plan = LANE_IDLE;
    case ({lanes, lane, window})
      {3'd4, 3'd0, 3'd0}: lane_plan = lane_estimate(0, 0, 0, 0);
      {3'd4, 3'd0, 3'd1}: lane_plan = lane_update(0, 0, 0);
      {3'd4, 3'd0, 3'd3}: lane_plan = lane_update(1, 0, 0);
      {3'd4, 3'd0, 3'd5}: lane_plan = lane_estimate(1, 0, 0, 0);
      {3'd4, 3'd1, 3'd0}: lane_plan = lane_estimate(0, 1, 0, 0);
      {3'd4, 3'd1, 3'd1}: lane_plan = lane_update(0, 1, 0);
      {3'd4, 3'd1, 3'd2}: lane_plan = lane_update(1, 1, 0);
      {3'd4, 3'd1, 3'd5}: lane_plan = lane_estimate(1, 1, 0, 0);
      {3'd4, 3'd2, 3'd0}: lane_plan = lane_estimate(0, 2, 0, 0);
      {3'd4, 3'd2, 3'd1}: lane_plan = lane_update(0, 2, 0);
      {3'd4, 3'd2, 3'd2}: lane_plan = lane_update(1, 2, 0);
      {3'd4, 3'd2, 3'd5}: lane_plan = lane_estimate(1, 2, 0, 0);
      {3'd4, 3'd3, 3'd0}: lane_plan = lane_estimate(0, 3, 0, 0);
      {3'd4, 3'd3, 3'd1}: lane_plan = lane_update(0, 3, 0);
      {3'd4, 3'd3, 3'd2}: lane_plan = lane_update(1, 3, 0);
      {3'd4, 3'd3, 3'd5}: lane_plan = lane_estimate(1, 3, 0, 0);
      default: lane_plan = LANE_IDLE;
    endcase
  endfunction

  // Banks whose last write-back of a slot trails into the next slot
  function automatic logic bank_tail(logic [2:0] lanes, logic [1:0] bank);
    bank_tail = 1'b0;
    case ({lanes, bank})
      default: bank_tail = 1'b0;
    endcase
  endfunction

  // Receive antennas whose partition 1 sum a lane holds in a register
  function automatic logic [3:0] lane_partials(logic [2:0] lanes, logic [2:0] lane);
    lane_partials = '0;
    case ({lanes, lane})
      default: lane_partials = '0;
    endcase
  endfunction

  // Banks that a lane reads
  function automatic logic [3:0] lane_banks(logic [2:0] lanes, logic [2:0] lane);
    lane_banks = '0;
    case ({lanes, lane})
      {3'd4, 3'd0}: lane_banks = 4'b0001;
      {3'd4, 3'd1}: lane_banks = 4'b0010;
      {3'd4, 3'd2}: lane_banks = 4'b0100;
      {3'd4, 3'd3}: lane_banks = 4'b1000;
      default: lane_banks = '0;
    endcase
  endfunction

  function automatic int error_write_cycle(logic [2:0] lanes);
    error_write_cycle = 0;
    case (lanes)
      3'd4: error_write_cycle = 1;
      default: error_write_cycle = 0;
    endcase
  endfunction

  function automatic int error_presence_cycle(logic [2:0] lanes);
    error_presence_cycle = 0;
    case (lanes)
      3'd4: error_presence_cycle = 5;
      default: error_presence_cycle = 0;
    endcase
  endfunction

  function automatic int error_read_cycle(logic [2:0] lanes);
    error_read_cycle = 0;
    case (lanes)
      3'd4: error_read_cycle = 11;
      default: error_read_cycle = 0;
    endcase
  endfunction

  function automatic int history_write_cycle(logic [2:0] lanes);
    history_write_cycle = 0;
    case (lanes)
      3'd4: history_write_cycle = 1;
      default: history_write_cycle = 0;
    endcase
  endfunction

  function automatic int history_gain_0_cycle(logic [2:0] lanes);
    history_gain_0_cycle = 0;
    case (lanes)
      3'd4: history_gain_0_cycle = 2;
      default: history_gain_0_cycle = 0;
    endcase
  endfunction

  function automatic int history_gain_1_cycle(logic [2:0] lanes);
    history_gain_1_cycle = 0;
    case (lanes)
      3'd4: history_gain_1_cycle = 6;
      default: history_gain_1_cycle = 0;
    endcase
  endfunction

  function automatic int history_partition_cycle(logic [2:0] lanes);
    history_partition_cycle = 0;
    case (lanes)
      3'd4: history_partition_cycle = 0;
      default: history_partition_cycle = 0;
    endcase
  endfunction

  function automatic int power_feed_cycle(logic [2:0] lanes);
    power_feed_cycle = 0;
    case (lanes)
      3'd4: power_feed_cycle = 0;
      default: power_feed_cycle = 0;
    endcase
  endfunction

  function automatic int power_read_cycle(logic [2:0] lanes);
    power_read_cycle = 0;
    case (lanes)
      3'd4: power_read_cycle = 0;
      default: power_read_cycle = 0;
    endcase
  endfunction

  function automatic int drain_cycles(logic [2:0] lanes);
    drain_cycles = 0;
    case (lanes)
      3'd4: drain_cycles = 31;
      default: drain_cycles = 0;
    endcase
  endfunction

  function automatic int estimate_latency(logic [2:0] lanes);
    estimate_latency = 0;
    case (lanes)
      3'd4: estimate_latency = 11;
      default: estimate_latency = 0;
    endcase
  endfunction

endpackage
