// Tralee-ICS top-level testbench

`timescale 1ns / 1ps

module tralee_ics_tb;

  import tralee_ics_model_pkg::*;

  localparam int MAX_RING = 4096;
  localparam longint COUNTER_SLACK = 96;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_DRIVE_NS = 2.0;
  localparam int INIT_CYCLES = 512;
  localparam int READY_CYCLES = 1040;
  localparam int LATENCY_LIMIT = 16;
  localparam int INTERVAL_LIMIT = 24;
  localparam int SLOT_CYCLES = 24;

  // Step sizes of the reciprocal sweep, one block each. Blocks 0 to 2 adapt nothing, so they keep the first.
  // They are large enough that one step of the 8-bit step mantissa moves an estimate by about one LSB
  // under full-scale error bins.
  localparam int SWEEP_BLOCKS = 18;
  localparam logic [15:0] SWEEP_MU[SWEEP_BLOCKS] = '{
    16'h1100, 16'h1100, 16'h1100, 16'h1300, 16'h1500, 16'h1700, 16'h1900, 16'h1B00, 16'h1D00,
    16'h1F00, 16'h2100, 16'h2300, 16'h2500, 16'h2700, 16'h2900, 16'h2B00, 16'h2D00, 16'h2F00
  };

  // Error spectra: the closed loop, full-scale random bins, or full-scale bins on some receive antennas
  localparam int ERRORS_CLOSED_LOOP = 0;
  localparam int ERRORS_FULL_SCALE = 1;
  localparam int ERRORS_MASKED = 2;

  // Transmit data patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_FULL = 1;
  localparam int PATTERN_LOW = 2;
  localparam int PATTERN_CRAFTED = 3;
  localparam int PATTERN_CONSTANT = 4;
  localparam int PATTERN_RECIPROCAL = 5;

  // Estimate sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;

  // Placement of an error bin against the transmit bin of its deadline
  localparam int LINK_NONE = 0;
  localparam int LINK_ERROR_FIRST = 1;
  localparam int LINK_SAME_CYCLE = 2;
  localparam int LINK_TRANSMIT_FIRST = 3;

  // Ring flit kinds
  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] READ_RESPONSE = 2'd2;
  localparam logic [1:0] WRITE_RESPONSE = 2'd3;

  // Ring addresses
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_MU = 'h02;
  localparam int ADDRESS_BETA = 'h03;
  localparam int ADDRESS_DELTA = 'h04;
  localparam int ADDRESS_APPLIED_BLOCK = 'h05;
  localparam int ADDRESS_STATUS = 'h06;
  localparam int ADDRESS_BLOCK_COUNT = 'h07;
  localparam logic [15:0] BLOCK_ID = 16'h7A1C;
  localparam logic [15:0] CONTROL_MASK = 16'h001F;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic tx_valid;
  logic tx_first;
  logic [95:0] tx_data;
  logic tx_ready;
  logic err_valid;
  logic err_first;
  logic [95:0] err_data;
  logic err_ready;
  logic est_valid;
  logic est_first;
  logic [127:0] est_data;
  logic est_ready;
  logic mute;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic ring_out_ready;

  tralee_ics dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_valid(tx_valid),
    .tx_first(tx_first),
    .tx_data(tx_data),
    .tx_ready(tx_ready),
    .err_valid(err_valid),
    .err_first(err_first),
    .err_data(err_data),
    .err_ready(err_ready),
    .est_valid(est_valid),
    .est_first(est_first),
    .est_data(est_data),
    .est_ready(est_ready),
    .mute(mute),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready)
  );

  // Run settings
  string test_list;
  string test_name;
  string second_name;
  bit paired;
  int test_number;
  int seed;
  int second_seed;
  longint first_latency;
  real period_ns;
  real ring_phase_ns;
  longint watchdog_cycles;
  bit trace;
  tralee_ics_model model;

  // Results
  int error_count;
  string first_error;
  bit measure_latency;
  longint max_latency;
  int latency_samples;

  // Core side
  longint edge_count;
  bit core_in_reset;
  bit core_reset_pulse;
  bit check_reset_outputs;
  longint release_edge;
  bit tx_ready_seen;
  logic [2:0] mute_history;
  bit mute_level;
  int reported_block;

  // Transmit source
  bit tx_enable;
  int tx_spacing;
  int tx_gap_percent;
  longint tx_allow;
  logic [96:0] tx_queue[$];
  int source_block;
  int source_bin;
  int tx_short_block;
  int tx_short_bin;
  int tx_long_block;
  int tx_long_extra;
  int block_pattern[256];
  int tx_amplitude;
  int reciprocal_points[$];
  int reciprocal_next;
  int reciprocal_block;
  bit tx_busy;
  logic [96:0] tx_item;
  longint tx_offer_edge;
  bit tx_offer_seen;
  longint tx_accepts;
  longint tx_last_accept;
  int tx_spacing_low;
  int tx_spacing_high;
  int tx_idle_percent;
  int tx_spacings[8];

  // Error source
  bit err_enable;
  int err_pattern;
  int err_lead;
  int err_gap_percent;
  logic [96:0] err_queue[$];
  int error_block;
  int error_bin;
  int err_short_block;
  int err_short_bin;
  int err_shorts[$];
  int err_long_block;
  int err_long_extra;
  int err_hold_block;
  int err_hold_bin;
  bit err_release;
  bit err_busy;
  logic [96:0] err_item;
  int err_last_outcome;
  int err_outcomes[4];
  bit err_burst;
  longint err_accept_edges[$];
  int err_accept_outcomes[$];
  longint err_excused_edge;
  int err_pending_slot;
  logic [3:0] err_masks[256];

  // Receive path that returns each error block a fixed time after its last estimate, with bursts of bins
  // that carry err_first inserted at chosen positions
  typedef struct {
    int block;
    int bin;
    int count;
    int after_slot;
  } first_burst_t;
  int err_return_cycles;
  int err_spacing;
  longint err_last_accept;
  longint block_left[MAX_SLOTS / BINS];
  first_burst_t first_bursts[$];

  // Error bins taken into an entry, and the check that none comes before the slot that retires the block
  // four behind it
  bit flow_check;
  int early_offers;
  int flow_faults;
  int flow_fault_block;
  int taken_block[$];
  int taken_bin[$];
  longint taken_edge[$];

  // Leakage channel, in the coefficient scale of 2^14
  longint channel_i[2][4][4][64];
  longint channel_q[2][4][4][64];
  longint error_energy;
  longint block_energy;
  longint leakage_power;
  longint block_power_last;
  int error_energy_bins;

  // Estimate sink and scoreboard
  int est_mode;
  int est_ready_percent;
  int est_hold_left;
  int est_low_accepts;
  logic [127:0] observed[MAX_SLOTS];
  bit observed_first[MAX_SLOTS];
  int observed_count;
  int compared;
  bit est_presenting;
  longint est_present_edge;
  bit est_waiting;
  logic [128:0] est_waiting_word;

  // Strict output check (+strict_output, the extra bench only): what est_data shows while est_valid is low
  bit strict_output;
  bit est_switching;
  logic [127:0] est_data_before;
  logic [31:0] est_fill_seen[4][$];
  logic [127:0] est_history[$];

  // Deadline placement
  int link_mode;
  bit link_done;
  longint link_error_edge;
  longint link_transmit_edge;
  int link_outcome;
  bit link_error_offered;
  bit link_transmit_offered;

  // Vector files
  bit vector_mode;
  logic [96:0] vector_tx[$];
  logic [96:0] vector_err[$];
  logic [128:0] vector_est[$];

  // Ring side
  longint ring_edge;
  logic [31:0] ring_queue[$];
  bit ring_busy;
  logic [31:0] ring_item;
  int ring_out_percent;
  int ring_tickets;
  int ring_accepted;
  int ring_paired;
  logic [31:0] ring_in_flit[MAX_RING];
  longint ring_in_edge[MAX_RING];
  longint ring_in_ring_edge[MAX_RING];
  bit ring_in_core_reset[MAX_RING];
  bit ring_check_data[MAX_RING];
  logic [15:0] ring_expect_data[MAX_RING];
  logic [31:0] ring_result[MAX_RING];
  bit ring_result_valid[MAX_RING];
  longint ring_result_edge[MAX_RING];
  longint ring_result_ring_edge[MAX_RING];
  bit ring_out_waiting;
  logic [31:0] ring_out_waiting_flit;
  bit ring_in_reset;
  bit ring_held_at_release;
  bit ring_reset_after_capture;
  logic [15:0] ring_registers[5];
  int reads_kept;
  int reads_cleared;

  // Reporting

  function automatic void report(string text);
    error_count++;
    if (first_error == "") first_error = text;
    $display("ERROR %s at cycle %0d: %s", test_name, edge_count, text);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %s: %0d errors, first: %s", test_name, error_count, first_error);
      $finish;
    end
  endfunction

  task automatic bench_fail(string reason);
    $display("BENCH FAIL: %s: %s", test_name, reason);
    $finish;
    #1;
  endtask

  // Random numbers

  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic longint random_range(longint low, longint high);
    longint span;
    span = high - low + 1;
    return low + longint'(random32()) % span;
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Transmit data

  function automatic logic [95:0] random_bin(longint amplitude);
    logic [95:0] word;
    word = '0;
    for (int a = 0; a < 4; a++)
      word = pack_sample(word, a, random_range(-amplitude, amplitude), random_range(-amplitude, amplitude));
    return word;
  endfunction

  function automatic logic [95:0] full_scale_bin();
    logic [95:0] word;
    longint value_i;
    longint value_q;
    word = '0;
    for (int a = 0; a < 4; a++) begin
      value_i = chance(70) ? (chance(50) ? 2047 : -2048) : random_range(-2048, 2047);
      value_q = chance(70) ? (chance(50) ? 2047 : -2048) : random_range(-2048, 2047);
      word = pack_sample(word, a, value_i, value_q);
    end
    return word;
  endfunction

  // Draw four-phase samples of one magnitude, as a constant-envelope channel gives
  function automatic logic [95:0] constant_bin(longint amplitude);
    logic [95:0] word;
    word = '0;
    for (int a = 0; a < 4; a++)
      word = pack_sample(word, a, chance(50) ? amplitude : -amplitude, chance(50) ? amplitude : -amplitude);
    return word;
  endfunction

  // Choose full-scale samples whose products with the partition 0 coefficients of receive antenna 0 add up
  function automatic logic [95:0] crafted_bin(int k);
    logic [95:0] word;
    longint w_i;
    longint w_q;
    word = '0;
    for (int t = 0; t < 4; t++) begin
      w_i = model.coef_i[0][0][t][k] >>> 16;
      w_q = model.coef_q[0][0][t][k] >>> 16;
      word = pack_sample(word, t, (w_i >= 0) ? 2047 : -2048, (w_q >= 0) ? -2048 : 2047);
    end
    return word;
  endfunction

  function automatic longint square_root(longint value);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = 4097;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= value) low = middle;
      else high = middle;
    end
    return low;
  endfunction

  // Take the 8-bit mantissa of MU x q, a product of at least 8 bits here
  function automatic longint step_mantissa(longint mu, longint q);
    longint product;
    product = mu * q;
    return product >>> ($clog2(product + 1) - 8);
  endfunction

  // Keep every d at which an error of one in q = floor(2^31 / d) would change the step mantissa. Those at which
  // q - 1 would, a reciprocal one short, come first: a block takes 256 of them, and there are about 270.
  function automatic void collect_reciprocal_points(longint mu);
    longint q;
    longint mantissa;
    int over[$];
    reciprocal_points.delete();
    reciprocal_next = 0;
    for (longint d = 32768; d < 65536; d++) begin
      q = (longint'(1) <<< 31) / d;
      mantissa = step_mantissa(mu, q);
      if (step_mantissa(mu, q - 1) != mantissa) reciprocal_points.push_back(int'(d));
      else if (step_mantissa(mu, q + 1) != mantissa) over.push_back(int'(d));
    end
    foreach (over[j]) reciprocal_points.push_back(over[j]);
    $display("%s: MU 0x%04h with %0d reciprocal points, %0d where a reciprocal one short turns the step", test_name,
             mu, reciprocal_points.size(), reciprocal_points.size() - over.size());
  endfunction

  // Find a sample whose power starts with the 16 bits d, as large as the 12-bit range allows.
  // With BETA 0 and DELTA 0 the normalized divisor of the step is then exactly d.
  function automatic void reciprocal_sample(longint d, output longint value_i, output longint value_q);
    longint low;
    longint high;
    longint first;
    longint last;
    longint start;
    longint magnitude;
    longint root;
    longint swap;
    for (int shift = 7; shift >= 0; shift--) begin
      low = d <<< shift;
      high = ((d + 1) <<< shift) - 1;

      // Try the magnitudes for which the other sample still fits in 12 bits, from a random one on
      last = square_root(high);
      if (last > 2047) last = 2047;
      first = (low > 2047 * 2047) ? square_root(low - 2047 * 2047) : 1;
      if (first > last) continue;
      start = random_range(0, last - first);
      for (longint j = 0; j <= last - first; j++) begin
        magnitude = first + (start + j) % (last - first + 1);
        root = square_root(high - magnitude * magnitude);
        if (root > 2047 || magnitude * magnitude + root * root < low) continue;
        value_i = chance(50) ? magnitude : -magnitude;
        value_q = chance(50) ? root : -root;
        if (chance(50)) begin
          swap = value_i;
          value_i = value_q;
          value_q = swap;
        end
        return;
      end
    end
    report($sformatf("no sample has a power that starts with %0d", d));
    value_i = 0;
    value_q = 0;
  endfunction

  // Drive the points of the block's own MU, which the sweep writes so that it applies from that block
  function automatic logic [95:0] reciprocal_bin(int block);
    logic [95:0] word;
    longint value_i;
    longint value_q;
    if (block != reciprocal_block) begin
      collect_reciprocal_points(SWEEP_MU[(block < SWEEP_BLOCKS) ? block : SWEEP_BLOCKS - 1]);
      reciprocal_block = block;
    end
    word = '0;
    for (int t = 0; t < 4; t++) begin
      reciprocal_sample(reciprocal_points[reciprocal_next % reciprocal_points.size()], value_i, value_q);
      reciprocal_next++;
      word = pack_sample(word, t, value_i, value_q);
    end
    return word;
  endfunction

  function automatic logic [95:0] transmit_bin(int block, int k);
    int pattern;
    pattern = block_pattern[block % 256];
    case (pattern)
      PATTERN_FULL: return full_scale_bin();
      PATTERN_CONSTANT: return constant_bin(tx_amplitude);
      PATTERN_RECIPROCAL: return reciprocal_bin(block);
      PATTERN_LOW: begin
        case (k % 4)
          0: return random_bin(1);
          1: return random_bin(3);
          2: return random_bin(16);
          default: return random_bin(65);
        endcase
      end
      PATTERN_CRAFTED: begin
        // The coefficients are known once the last slot of this bin has been modelled
        if (block >= 1 && model.done > (block - 1) * BINS + k) return crafted_bin(k);
        return full_scale_bin();
      end
      default: return random_bin(tx_amplitude);
    endcase
  endfunction

  function automatic logic [96:0] next_transmit();
    logic [96:0] item;
    if (tx_queue.size() > 0) return tx_queue.pop_front();

    // Cut a block short or add bins after it
    if (source_block == tx_short_block && source_bin == tx_short_bin) begin
      source_block++;
      source_bin = 0;
    end
    if (source_bin == 0 && source_block == tx_long_block + 1 && tx_long_extra > 0) begin
      tx_long_extra--;
      return {1'b0, random_bin(tx_amplitude)};
    end

    item = {source_bin == 0, transmit_bin(source_block, source_bin)};
    source_bin++;
    if (source_bin == BINS) begin
      source_bin = 0;
      source_block++;
    end
    return item;
  endfunction

  function automatic bit transmit_may_offer();
    if (!tx_enable && tx_queue.size() == 0) return 1'b0;
    if (tx_accepts >= tx_allow) return 1'b0;
    if (edge_count + 1 - tx_last_accept < tx_spacing) return 1'b0;
    if (tx_gap_percent > 0 && chance(tx_gap_percent)) return 1'b0;
    return 1'b1;
  endfunction

  // Form the error from the leakage channel, less the estimate that the block sent
  function automatic logic [95:0] closed_loop_error(int m, int k);
    logic [95:0] word;
    logic [95:0] current;
    logic [95:0] previous;
    logic [127:0] estimate;
    longint total_i;
    longint total_q;
    longint x_i;
    longint x_q;
    longint e_i;
    longint e_q;
    int s;
    s = m * BINS + k;
    current = model.slot_data[s];
    previous = (m >= 1) ? model.slot_data[s - BINS] : '0;
    estimate = observed[s];
    word = '0;
    for (int r = 0; r < 4; r++) begin
      total_i = 0;
      total_q = 0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) begin
          x_i = (p == 0) ? sample_i(current, t) : sample_i(previous, t);
          x_q = (p == 0) ? sample_q(current, t) : sample_q(previous, t);
          total_i += channel_i[p][r][t][k] * x_i - channel_q[p][r][t][k] * x_q;
          total_q += channel_i[p][r][t][k] * x_q + channel_q[p][r][t][k] * x_i;
        end
      e_i = saturate(((total_i + (1 << 13)) >>> 14) - estimate_i(estimate, r), 12);
      e_q = saturate(((total_q + (1 << 13)) >>> 14) - estimate_q(estimate, r), 12);
      word = pack_sample(word, r, e_i, e_q);
    end
    return word;
  endfunction

  // Draw full-scale error samples for the receive antennas of the mask, zero for the others
  function automatic logic [95:0] masked_error_bin(logic [3:0] mask);
    logic [95:0] word;
    word = '0;
    for (int r = 0; r < 4; r++)
      if (mask[r]) word = pack_sample(word, r, random_range(-2048, 2047), random_range(-2048, 2047));
    return word;
  endfunction

  function automatic void add_error_energy(logic [95:0] word);
    for (int r = 0; r < 4; r++)
      block_energy += sample_i(word, r) * sample_i(word, r) + sample_q(word, r) * sample_q(word, r);
  endfunction

  // Apply the framing hooks to the error generator position
  function automatic void error_position();
    if (error_block == err_short_block && error_bin == err_short_bin) begin
      error_block++;
      error_bin = 0;
    end
    foreach (err_shorts[j])
      if (err_shorts[j] == error_block * BINS + error_bin && error_bin != 0) begin
        error_block++;
        error_bin = 0;
      end
  endfunction

  function automatic bit burst_due();
    return first_bursts.size() > 0 && first_bursts[0].block == error_block && first_bursts[0].bin == error_bin;
  endfunction

  // Offer the returning receive path's next bin err_spacing cycles after the last one taken. A block returns
  // err_return_cycles after the estimate of its bin 63 has left, and a burst can wait for a slot.
  function automatic bit return_may_offer();
    if (edge_count + 1 - err_last_accept < err_spacing) return 1'b0;
    if (burst_due()) return model.opened > first_bursts[0].after_slot;
    if (observed_count < (error_block + 1) * BINS) return 1'b0;
    return edge_count + 1 >= block_left[error_block] + err_return_cycles;
  endfunction

  function automatic bit error_may_offer();
    int s;
    if (err_queue.size() > 0) return 1'b1;
    if (!err_enable) return 1'b0;
    error_position();
    if (error_block == err_hold_block && error_bin == err_hold_bin && !err_release) return 1'b0;
    if (err_gap_percent > 0 && chance(err_gap_percent)) return 1'b0;
    s = error_block * BINS + error_bin;
    if (vector_mode && s >= vector_err.size()) return 1'b0;
    if (err_return_cycles > 0) return return_may_offer();
    if (model.opened <= (err_burst ? error_block * BINS : s) + err_lead) return 1'b0;
    if (!vector_mode && observed_count <= s) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [96:0] next_error();
    logic [96:0] item;
    logic [95:0] word;
    int s;
    if (err_queue.size() > 0) return err_queue.pop_front();

    // Insert the next bin of a burst, which the generator does not count
    if (burst_due()) begin
      first_bursts[0].count--;
      if (first_bursts[0].count <= 0) void'(first_bursts.pop_front());
      return {1'b1, random_bin(2047)};
    end
    if (error_bin == 0 && error_block == err_long_block + 1 && err_long_extra > 0) begin
      err_long_extra--;
      return {1'b0, random_bin(2047)};
    end
    if (error_block == err_hold_block && error_bin == err_hold_bin) begin
      err_hold_block = -1;
      err_release = 1'b0;
    end
    s = error_block * BINS + error_bin;
    if (vector_mode) begin
      item = vector_err[s];
    end else begin
      if (err_pattern == ERRORS_MASKED) word = masked_error_bin(err_masks[error_block % 256]);
      else word = (err_pattern == ERRORS_FULL_SCALE) ? random_bin(2047) : closed_loop_error(error_block, error_bin);
      add_error_energy(word);
      item = {error_bin == 0, word};
    end
    error_bin++;
    if (error_bin == BINS) begin
      if (!vector_mode)
        $display("%s: error block %0d sent, mean power %0d per antenna", test_name, error_block, block_energy / (4 * BINS));
      if (error_block == 1) leakage_power = block_energy / (4 * BINS);
      block_power_last = block_energy / (4 * BINS);
      error_energy += block_energy;
      error_energy_bins += BINS;
      block_energy = 0;
      error_bin = 0;
      error_block++;
    end
    return item;
  endfunction

  // Core port events

  function automatic string estimate_difference(logic [127:0] got, logic [127:0] want);
    string text;
    text = "";
    for (int r = 0; r < 4; r++) begin
      if (estimate_i(got, r) != estimate_i(want, r))
        text = {text, $sformatf(" Y%0d.I got %0d expected %0d", r, estimate_i(got, r), estimate_i(want, r))};
      if (estimate_q(got, r) != estimate_q(want, r))
        text = {text, $sformatf(" Y%0d.Q got %0d expected %0d", r, estimate_q(got, r), estimate_q(want, r))};
    end
    return text;
  endfunction

  function automatic void compare_estimates();
    int n;
    int k;
    while (compared < observed_count && compared < model.done) begin
      n = compared / BINS;
      k = compared % BINS;
      if (observed[compared] !== model.expected[compared])
        report($sformatf("estimate of block %0d bin %0d differs from the model:%s", n, k,
                         estimate_difference(observed[compared], model.expected[compared])));
      if (observed_first[compared] != (k == 0))
        report($sformatf("estimate of block %0d bin %0d has est_first %0b", n, k, observed_first[compared]));
      compared++;
    end
  endfunction

  function automatic void enter_core_reset(longint e);
    core_in_reset = 1'b1;
    model.process();
    compare_estimates();
    if (model.pending) report("core reset while a settings change was still unresolved by the bench");
    $display("%s: core reset at cycle %0d, %0d slots opened, %0d estimates lost", test_name, e,
             model.opened, model.opened - observed_count);
    if (trace) $display("TRACE reset %0d", e);
    model.core_reset();
    observed_count = 0;
    compared = 0;
    est_presenting = 1'b0;
    est_waiting = 1'b0;
    reported_block = -1;
    error_block = 0;
    error_bin = 0;
    block_energy = 0;
    release_edge = -1;
    tx_ready_seen = 1'b0;
  endfunction

  function automatic void leave_core_reset(longint e);
    core_in_reset = 1'b0;
    release_edge = e;
    tx_ready_seen = 1'b0;
    tx_offer_seen = 1'b0;
    model.current = model.written;
    model.current_hold = model.written_hold;
    if (trace)
      $display("TRACE settings %0d %0d %0d %0d 0", model.current.adapt, model.current.mu, model.current.beta,
               model.current.delta);
  endfunction

  function automatic void transmit_accepted(longint e);
    if (core_in_reset) report("transmit bin accepted during core reset");
    if (release_edge >= 0 && e < release_edge + INIT_CYCLES)
      report($sformatf("transmit bin accepted %0d cycles after core reset release", e - release_edge));
    if (trace) $display("TRACE tx %0d %0d %h", e, tx_item[96], tx_item[95:0]);
    model.transmit(tx_item[96], tx_item[95:0], tx_offer_edge, e);
    tx_busy = 1'b0;
    tx_offer_seen = 1'b0;
    tx_accepts++;
    if (e - tx_last_accept >= 24 && e - tx_last_accept < 32) tx_spacings[e - tx_last_accept - 24]++;
    tx_last_accept = e;

    // Draw the spacing to the next bin
    if (tx_spacing_high > 0) begin
      if (chance(tx_idle_percent)) tx_spacing = int'(random_range(tx_spacing_high + 1, 4 * tx_spacing_high));
      else tx_spacing = int'(random_range(tx_spacing_low, tx_spacing_high));
    end
    if (link_mode != LINK_NONE && link_transmit_edge < 0) begin
      link_transmit_edge = e;
      if (link_mode == LINK_TRANSMIT_FIRST) err_release = 1'b1;
    end
    if (model.opened / BINS > reported_block && model.opened % BINS != 0) begin
      reported_block = model.opened / BINS;
      $display("%s: block %0d opened at cycle %0d, %0d estimates checked, %0d updates applied", test_name,
               reported_block, e, compared, model.adapted_slots);
    end
  endfunction

  // Record a bin taken into its entry. Its 2-bit tag equals that of block m-4, which the slot of bin k of block
  // m-1 retires, so the bin may only be taken once that slot has opened.
  function automatic void note_taken(longint e);
    int m;
    int k;
    m = model.err_block_now;
    k = (model.err_expected + BINS - 1) % BINS;
    taken_block.push_back(m);
    taken_bin.push_back(k);
    taken_edge.push_back(e);
    if (flow_check && m >= 1 && model.opened <= (m - 1) * BINS + k) begin
      flow_faults++;

      // Report the first such bin of each error block only, so that the checks of the outcome still show
      if (m != flow_fault_block)
        report($sformatf("error bin %0d of block %0d taken in %s, before the slot of bin %0d of block %0d that retires block %0d with the same tag",
                         k, m, slot_name(e), k, m - 1, m - 4));
      flow_fault_block = m;
    end
  endfunction

  function automatic void error_accepted(longint e);
    if (core_in_reset) report("error bin accepted during core reset");
    if (release_edge >= 0 && e < release_edge + INIT_CYCLES)
      report($sformatf("error bin accepted %0d cycles after core reset release", e - release_edge));
    if (trace) $display("TRACE err %0d %0d %h", e, err_item[96], err_item[95:0]);
    err_last_outcome = model.error(err_item[96], err_item[95:0], e);
    err_outcomes[err_last_outcome]++;
    err_accept_edges.push_back(e);
    err_accept_outcomes.push_back(err_last_outcome);
    err_busy = 1'b0;
    err_last_accept = e;
    if (err_last_outcome == TAKEN) note_taken(e);
    if (link_mode != LINK_NONE && link_error_edge < 0) begin
      link_error_edge = e;
      link_outcome = err_last_outcome;
    end
  endfunction

  function automatic void estimate_accepted(longint e);
    int s;
    s = observed_count;
    if (core_in_reset) report("estimate transfer during core reset");
    if (s >= model.opened) begin
      report("estimate transfer with no transmit bin waiting for one");
      return;
    end
    if (trace) $display("TRACE est %0d %0d %h", e, est_first, est_data);
    observed[s] = est_data;
    observed_first[s] = est_first;
    observed_count++;
    if (s % BINS == BINS - 1) block_left[s / BINS] = e;
    model.estimate_left(s);

    // Count latency from the accept to the edge that raised est_valid
    if (!model.slot_inserted[s]) begin
      if (est_present_edge - 1 - model.slot_accept[s] > max_latency)
        max_latency = est_present_edge - 1 - model.slot_accept[s];
      latency_samples++;
    end

    if (vector_mode) begin
      if (s >= vector_est.size()) report($sformatf("estimate %0d beyond the vector file", s));
      else if (vector_est[s] !== {est_first, est_data})
        report($sformatf("estimate of block %0d bin %0d differs from the vector file:%s first %0b/%0b", s / BINS,
                         s % BINS, estimate_difference(est_data, vector_est[s][127:0]), est_first,
                         vector_est[s][128]));
    end
  endfunction

  // Release the held error bin and the deadline transmit bin so that they meet the next edges as planned.
  // The ready outputs seen here are those of the next edge, since they do not depend on valid.
  function automatic void place_link();
    case (link_mode)
      LINK_ERROR_FIRST: begin
        if (!link_error_offered && err_ready) begin
          err_release = 1'b1;
          link_error_offered = 1'b1;
          if (!tx_ready) begin
            tx_allow = tx_accepts + 1;
            link_transmit_offered = 1'b1;
          end
        end else if (link_error_edge >= 0 && !link_transmit_offered) begin
          tx_allow = tx_accepts + 1;
          link_transmit_offered = 1'b1;
        end
      end
      LINK_SAME_CYCLE: begin
        if (!link_transmit_offered && !(tx_ready && !err_ready)) begin
          tx_allow = tx_accepts + 1;
          link_transmit_offered = 1'b1;
          if (tx_ready) begin
            err_release = 1'b1;
            link_error_offered = 1'b1;
          end
        end else if (link_transmit_offered && !link_error_offered && tx_ready) begin
          err_release = 1'b1;
          link_error_offered = 1'b1;
        end
      end
      LINK_TRANSMIT_FIRST: begin
        if (!link_transmit_offered) begin
          tx_allow = tx_accepts + 1;
          link_transmit_offered = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  // Tell whether the next error bin would be taken before the slot that retires the block four behind it. Ready
  // does not depend on err_first, so either kind of bin counts: one with err_first opens bin 0 of the next block
  // unless entry 0 still waits and drops it, one without continues the current block.
  function automatic bit error_too_early();
    int m;
    int k;
    bit dropped;
    m = model.err_block_now;
    k = model.err_expected;
    dropped = k != 0 && model.last_taken[0] >= 0 && (model.last_taken[0] + 3) * BINS >= model.opened;
    if (!dropped && model.opened <= m * BINS) return 1'b1;
    return k != 0 && model.opened <= (m - 1) * BINS + k;
  endfunction

  // Give the reasons for which err_ready may be low: a taken bin waiting for the next slot to write it,
  // the entry of the expected bin still waiting for its slot, a next bin that has not opened, inserted bins,
  // mute, reset and the discard
  function automatic bit err_ready_excused();
    int k;
    if (!core_rst_n || core_in_reset || !tx_ready_seen || model.err_discard) return 1'b1;
    if (mute_level || mute_history != 3'b000) return 1'b1;
    if (model.opened > 0 && model.slot_inserted[model.opened - 1]) return 1'b1;
    if (err_pending_slot >= 0 && model.opened <= err_pending_slot) return 1'b1;
    k = model.err_expected;
    if (error_too_early()) return 1'b1;
    return model.last_taken[k] >= 0 && (model.last_taken[k] + 3) * BINS + k >= model.opened;
  endfunction

  // Drive the core inputs for the next edge
  function automatic void core_drive();
    if (!link_done) place_link();

    if (!tx_busy && transmit_may_offer()) begin
      tx_item = next_transmit();
      tx_busy = 1'b1;
      tx_offer_edge = edge_count + 1;
    end
    tx_valid = tx_busy;
    tx_first = tx_busy ? tx_item[96] : 1'b0;
    tx_data = tx_busy ? tx_item[95:0] : '0;

    if (!err_busy && error_may_offer()) begin
      err_item = next_error();
      err_busy = 1'b1;
    end
    err_valid = err_busy;
    err_first = err_busy ? err_item[96] : 1'b0;
    err_data = err_busy ? err_item[95:0] : '0;

    case (est_mode)
      SINK_HOLD: est_ready = 1'b0;
      SINK_RANDOM: begin
        if (est_hold_left > 0) begin
          est_hold_left--;
          est_ready = 1'b0;
        end else if (chance(2)) begin
          est_hold_left = int'(random_range(20, 120));
          est_ready = 1'b0;
        end else begin
          est_ready = chance(est_ready_percent);
        end
      end
      default: est_ready = 1'b1;
    endcase

    mute = mute_level;
  endfunction

  // While est_valid is low est_data shows the entry being filled. The interface leaves it undefined, but in
  // this design a field only ever moves to its own antenna's value of the next estimate, or back to that of a
  // recent one when the output switches entries after a transfer. A field that shows another antenna's sum
  // on the way is a fault that a later write happens to hide.
  function automatic void output_fill_sample(bit resetting);
    if (!strict_output) return;
    if (!est_valid && !resetting && !est_switching)
      for (int r = 0; r < 4; r++)
        if (est_data[32 * r +: 32] !== est_data_before[32 * r +: 32]) est_fill_seen[r].push_back(est_data[32 * r +: 32]);
    est_data_before = est_data;
    est_switching = 1'b0;
  endfunction

  function automatic void output_fill_check(logic [127:0] word);
    bit known;
    if (!strict_output) return;
    for (int r = 0; r < 4; r++) begin
      foreach (est_fill_seen[r][j]) begin
        known = est_fill_seen[r][j] === word[32 * r +: 32];
        foreach (est_history[h])
          if (est_fill_seen[r][j] === est_history[h][32 * r +: 32]) known = 1'b1;
        if (!known)
          report($sformatf("est_data field %0d showed 0x%08h while est_valid was low, a value of no estimate of that antenna; the next estimate has 0x%08h",
                           r, est_fill_seen[r][j], word[32 * r +: 32]));
      end
      est_fill_seen[r].delete();
    end
    est_history.push_back(word);
    if (est_history.size() > 4) void'(est_history.pop_front());
  endfunction

  // Sample what the next edge will see and act on it
  function automatic void core_sample();
    longint e;
    bit error_transfer;
    bit transmit_transfer;
    bit estimate_transfer;
    e = edge_count + 1;
    mute_history = {mute_history[1:0], mute};

    // Check reset and initialization. A pulse that began and ended since the last sample counts too, and ends
    // at the next one.
    if (!core_rst_n) begin
      if (check_reset_outputs && (tx_ready || err_ready || est_valid))
        report($sformatf("tx_ready %0b err_ready %0b est_valid %0b during core reset", tx_ready, err_ready,
                         est_valid));
      if (!core_in_reset) enter_core_reset(e);
    end else if (core_in_reset) begin
      leave_core_reset(e);
    end else if (core_reset_pulse) begin
      enter_core_reset(e);
    end
    core_reset_pulse = 1'b0;
    if (!core_in_reset && release_edge >= 0) begin
      if (e < release_edge + INIT_CYCLES && (tx_ready || err_ready))
        report($sformatf("tx_ready %0b err_ready %0b %0d cycles after core reset release", tx_ready, err_ready,
                         e - release_edge));
      if (tx_ready && ring_held_at_release && !ring_rst_n)
        report($sformatf("tx_ready rose %0d cycles after core reset release, before the ring could send settings",
                         e - release_edge));
      if (tx_ready) tx_ready_seen = 1'b1;
      if (e == release_edge + READY_CYCLES && !tx_ready_seen && ring_rst_n && !mute_level)
        report($sformatf("tx_ready still low %0d cycles after core reset release", READY_CYCLES));
    end

    // Check that mute closes both inputs from the second edge
    if (mute_history == 3'b111 && (tx_ready || err_ready))
      report($sformatf("tx_ready %0b err_ready %0b two edges after mute", tx_ready, err_ready));

    // Check that an estimate is held until it is taken
    if (est_waiting && core_rst_n && (!est_valid || {est_first, est_data} !== est_waiting_word))
      report("est_valid or est_data changed before the estimate was taken");
    output_fill_sample(!core_rst_n || core_in_reset || release_edge == e);
    if (est_valid && !est_presenting) output_fill_check(est_data);
    if (est_valid && !est_presenting) begin
      est_presenting = 1'b1;
      est_present_edge = e;
    end

    error_transfer = err_valid && err_ready;
    transmit_transfer = tx_valid && tx_ready;
    estimate_transfer = est_valid && est_ready;

    // Check that est_ready low lets at most two more bins in, since two estimates fill the output
    if (est_ready) begin
      est_low_accepts = 0;
    end else if (transmit_transfer) begin
      est_low_accepts++;
      if (est_low_accepts == 3) report("third transmit bin accepted while est_ready stayed low");
    end

    // Take error bins first, then transmit bins, then estimates
    if (error_transfer) error_accepted(e);

    // Complete a short block once the bin with tx_first is offered, which can be before it is accepted
    if (tx_valid && core_rst_n && !core_in_reset && !tx_offer_seen) begin
      tx_offer_seen = 1'b1;
      model.transmit_offered(tx_item[96], tx_offer_edge);
    end
    if (transmit_transfer) transmit_accepted(e);

    // Check that err_ready is low only for a reason the interface gives, or within one slot after it ends
    if (err_ready) err_pending_slot = -1;
    if (error_transfer && err_last_outcome == TAKEN) err_pending_slot = model.opened;
    if (err_ready_excused()) err_excused_edge = e;
    if (err_valid && !err_ready && error_too_early()) early_offers++;
    else if (err_valid && !err_ready && e - err_excused_edge == SLOT_CYCLES + 1)
      report($sformatf("err_ready low for %0d cycles with no entry waiting and no bin to write", SLOT_CYCLES + 1));
    if (estimate_transfer) begin
      estimate_accepted(e);
      est_presenting = 1'b0;
      est_switching = 1'b1;
    end
    est_waiting = est_valid && !est_ready && core_rst_n;
    est_waiting_word = {est_first, est_data};

    if (link_mode != LINK_NONE && link_error_edge >= 0 && link_transmit_edge >= 0) link_done = 1'b1;

    model.process();
    compare_estimates();
    if (model.fault != "") begin
      report(model.fault);
      model.fault = "";
    end
  endfunction

  // Note every assertion of the core reset, however short
  task automatic core_reset_watch();
    forever begin
      @(negedge core_rst_n);
      core_reset_pulse = 1'b1;
    end
  endtask

  task automatic core_agent();
    forever begin
      @(posedge core_clk);
      edge_count++;
      #(DRIVE_NS);
      core_drive();
      @(negedge core_clk);
      core_sample();
    end
  endtask

  // Ring side

  function automatic settings_t settings_of_registers();
    settings_t values;
    values.adapt = ring_registers[ADDRESS_CONTROL][0];
    values.mu = ring_registers[ADDRESS_MU];
    values.beta = ring_registers[ADDRESS_BETA][2:0];
    values.delta = ring_registers[ADDRESS_DELTA];
    return values;
  endfunction

  function automatic logic [3:0] hold_of_registers();
    return ring_registers[ADDRESS_CONTROL][4:1];
  endfunction

  function automatic void default_ring_registers();
    ring_registers[ADDRESS_ID] = BLOCK_ID;
    ring_registers[ADDRESS_CONTROL] = 16'h0001;
    ring_registers[ADDRESS_MU] = 16'h1000;
    ring_registers[ADDRESS_BETA] = 16'h0004;
    ring_registers[ADDRESS_DELTA] = 16'h0100;
  endfunction

  function automatic logic [15:0] register_mask(int address);
    case (address)
      ADDRESS_CONTROL: return CONTROL_MASK;
      ADDRESS_BETA: return 16'h0007;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic void ring_flit_accepted(logic [31:0] flit);
    int ticket;
    int address;
    ticket = ring_accepted;
    ring_accepted++;
    ring_busy = 1'b0;
    ring_in_flit[ticket] = flit;
    ring_in_edge[ticket] = edge_count;
    ring_in_ring_edge[ticket] = ring_edge + 1;
    ring_in_core_reset[ticket] = !core_rst_n;
    ring_check_data[ticket] = 1'b0;
    ring_expect_data[ticket] = 16'h0000;
    address = flit[23:16];
    if (flit[29:24] != 0 || flit[31]) return;

    // Work out the answer of a request for this node
    if (flit[31:30] == WRITE_REQUEST) begin
      if (address >= ADDRESS_CONTROL && address <= ADDRESS_DELTA) begin
        ring_registers[address] = flit[15:0] & register_mask(address);
        model.settings_written(settings_of_registers(), hold_of_registers(), edge_count, !core_rst_n);
        if (trace && core_rst_n && model.opened == 0 && !model.pending)
          $display("TRACE settings %0d %0d %0d %0d 0", model.current.adapt, model.current.mu, model.current.beta,
                   model.current.delta);
        if ((flit[15:0] & register_mask(address)) == flit[15:0]) begin
          ring_check_data[ticket] = 1'b1;
          ring_expect_data[ticket] = flit[15:0];
        end
      end
    end else if (address <= ADDRESS_DELTA) begin
      ring_check_data[ticket] = 1'b1;
      ring_expect_data[ticket] = ring_registers[address];
    end else if (address > 'h0D) begin
      ring_check_data[ticket] = 1'b1;
      ring_expect_data[ticket] = 16'h0000;
    end else if (!core_rst_n) begin
      ring_check_data[ticket] = 1'b1;
      ring_expect_data[ticket] = 16'h0000;
    end
  endfunction

  function automatic void ring_flit_sent(logic [31:0] flit);
    int ticket;
    logic [31:0] request;
    logic [31:0] want;
    ticket = ring_paired;
    if (ticket >= ring_accepted) begin
      report($sformatf("ring flit %h sent with no flit accepted", flit));
      return;
    end
    ring_paired++;
    request = ring_in_flit[ticket];
    ring_result[ticket] = flit;
    ring_result_edge[ticket] = edge_count;
    ring_result_ring_edge[ticket] = ring_edge + 1;
    ring_result_valid[ticket] = 1'b1;

    // Responses pass unchanged, requests for later nodes lose one hop
    if (request[31]) begin
      want = request;
    end else if (request[29:24] != 0) begin
      want = {request[31:30], request[29:24] - 6'd1, request[23:0]};
    end else begin
      want = {(request[31:30] == READ_REQUEST) ? READ_RESPONSE : WRITE_RESPONSE, 6'd0, request[23:16],
              ring_check_data[ticket] ? ring_expect_data[ticket] : flit[15:0]};
    end
    if (flit !== want) report($sformatf("ring flit %h answered with %h, expected %h", request, flit, want));

    // A read of a core register during core reset is answered at once with zero
    if (request[31:30] == READ_REQUEST && request[29:24] == 0 && request[23:16] >= ADDRESS_APPLIED_BLOCK &&
        request[23:16] <= 'h0D && ring_in_core_reset[ticket] && ring_edge + 1 - ring_in_ring_edge[ticket] > 4)
      report($sformatf("ring read of %h during core reset took %0d ring cycles", request[23:16],
                       ring_edge + 1 - ring_in_ring_edge[ticket]));
  endfunction

  function automatic void ring_drive();
    if (!ring_busy && ring_queue.size() > 0) begin
      ring_item = ring_queue.pop_front();
      ring_busy = 1'b1;
    end
    ring_in_valid = ring_busy;
    ring_in_data = ring_busy ? ring_item : '0;
    ring_out_ready = (ring_out_percent >= 100) ? 1'b1 : chance(ring_out_percent);
  endfunction

  function automatic void ring_sample();
    if (!ring_rst_n) begin
      if (ring_edge > 2 && (ring_in_ready || ring_out_valid))
        report($sformatf("ring_in_ready %0b ring_out_valid %0b during ring reset", ring_in_ready, ring_out_valid));
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_paired = ring_accepted;
        ring_out_waiting = 1'b0;
        default_ring_registers();
        if (ring_reset_after_capture)
          model.settings_after(settings_of_registers(), hold_of_registers(), edge_count);
        else
          model.settings_written(settings_of_registers(), hold_of_registers(), edge_count, !core_rst_n);
        ring_reset_after_capture = 1'b0;
      end
      return;
    end
    ring_in_reset = 1'b0;
    if (ring_out_waiting && (!ring_out_valid || ring_out_data !== ring_out_waiting_flit))
      report("ring_out_valid or ring_out_data changed before the flit was taken");
    if (ring_in_valid && ring_in_ready) ring_flit_accepted(ring_in_data);
    if (ring_out_valid && ring_out_ready) ring_flit_sent(ring_out_data);
    ring_out_waiting = ring_out_valid && !ring_out_ready;
    ring_out_waiting_flit = ring_out_data;
  endfunction

  task automatic ring_agent();
    forever begin
      @(posedge ring_clk);
      ring_edge++;
      #(RING_DRIVE_NS);
      ring_drive();
      @(negedge ring_clk);
      ring_sample();
    end
  endtask

  // Clocks

  task automatic core_clock();
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  endtask

  task automatic ring_clock();
    #(ring_phase_ns);
    forever #25.0 ring_clk = ~ring_clk;
  endtask

  task automatic scan_clock();
    forever #20.0 scan_clk = ~scan_clk;
  endtask

  // A second test starts a new watchdog, and the first test's watchdog then expires without effect
  task automatic watchdog(int number);
    #(real'(watchdog_cycles) * period_ns);
    if (number == test_number) bench_fail($sformatf("watchdog after %0d cycles", edge_count));
  endtask

  // Waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_slots(int count);
    longint start;
    int seen;
    start = edge_count;
    seen = model.opened;
    while (model.opened < count) begin
      @(posedge core_clk);
      if (model.opened != seen) begin
        seen = model.opened;
        start = edge_count;
      end
      if (edge_count - start > 6000)
        bench_fail($sformatf("slot %0d not opened, traffic stopped at %0d slots", count, model.opened));
    end
  endtask

  task automatic wait_model(longint response);
    longint start;
    start = edge_count;
    while (model.done < model.opened && model.slot_offer[model.done] <= response) begin
      @(posedge core_clk);
      if (edge_count - start > 4000) bench_fail("the bench model stopped at an unresolved settings change");
    end
  endtask

  task automatic wait_transmit_idle();
    longint start;
    start = edge_count;
    while (tx_busy || tx_queue.size() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > 20000) bench_fail("transmit source never drained, tx_ready stays low");
    end
  endtask

  // Ring accesses

  function automatic int ring_push(logic [1:0] kind, int hop, int address, logic [15:0] data);
    ring_queue.push_back({kind, 6'(hop), 8'(address), data});
    ring_tickets++;
    return ring_tickets - 1;
  endfunction

  task automatic ring_wait(int ticket);
    longint start;
    start = ring_edge;
    while (!ring_result_valid[ticket]) begin
      @(posedge ring_clk);
      if (ring_edge - start > 300) bench_fail($sformatf("no ring response to flit %h", ring_in_flit[ticket]));
    end
  endtask

  task automatic ring_read(int address, output logic [15:0] value, output longint request, output longint response);
    int ticket;
    ticket = ring_push(READ_REQUEST, 0, address, 16'h0000);
    ring_wait(ticket);
    value = ring_result[ticket][15:0];
    request = ring_in_edge[ticket];
    response = ring_result_edge[ticket];
  endtask

  task automatic ring_write(int address, logic [15:0] value, output longint response);
    int ticket;
    ticket = ring_push(WRITE_REQUEST, 0, address, value);
    ring_wait(ticket);
    response = ring_result_edge[ticket];
  endtask

  task automatic read_expect(int address, logic [15:0] value, string name);
    logic [15:0] got;
    longint request;
    longint response;
    ring_read(address, got, request, response);
    if (got !== value) report($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", name, address, got, value));
  endtask

  task automatic check_counter(int id);
    logic [15:0] got;
    longint request;
    longint response;
    longint low;
    longint high;
    ring_read(counter_address(id), got, request, response);
    wait_model(response);
    model.counter_bounds(id, request, response, COUNTER_SLACK, low, high);
    if (longint'(got) < low || longint'(got) > high)
      report($sformatf("%s reads %0d, model gives %0d to %0d", counter_name(id), got, low, high));
  endtask

  task automatic check_block_count();
    logic [15:0] got;
    longint request;
    longint response;
    longint low;
    longint high;
    ring_read(ADDRESS_BLOCK_COUNT, got, request, response);
    wait_model(response);
    model.block_bounds(request, response, COUNTER_SLACK, low, high);
    if (longint'(got) < (low & 'hFFFF) || longint'(got) > (high & 'hFFFF))
      report($sformatf("BLOCK_COUNT reads %0d, model gives %0d to %0d", got, low, high));
  endtask

  task automatic check_counters();
    check_block_count();
    for (int id = 0; id < COUNTERS; id++) check_counter(id);
  endtask

  // Wait for APPLIED_BLOCK to move and give the block to the model
  task automatic resolve_settings(longint response);
    logic [15:0] got;
    longint request;
    longint reply;
    int block;
    int low;
    int high;
    if (!model.pending) return;
    repeat (400) begin
      ring_read(ADDRESS_APPLIED_BLOCK, got, request, reply);
      if (int'(got) != (model.applied_block & 'hFFFF)) begin
        block = model.full_block(got);
        low = model.first_block_after(model.pending_issued - 32);
        high = (response >= 0) ? model.first_block_after(response + 1) : block;
        if (block < low || block > high)
          report($sformatf("APPLIED_BLOCK reads %0d, settings must apply from block %0d to %0d", block, low, high));
        $display("%s: settings apply from block %0d (blocks %0d to %0d possible)", test_name, block, low, high);
        model.settings_applied(block);
        if (trace)
          $display("TRACE settings %0d %0d %0d %0d %0d", model.pending_values.adapt, model.pending_values.mu,
                   model.pending_values.beta, model.pending_values.delta, block);
        return;
      end
    end
    bench_fail("APPLIED_BLOCK never moved after a settings change");
  endtask

  task automatic write_settings(settings_t values, bit hold_traffic);
    longint response;
    longint last_response;
    if (hold_traffic) begin
      tx_allow = tx_accepts + (tx_busy ? 1 : 0);
      wait_transmit_idle();
    end
    last_response = -1;
    if (values.adapt != ring_registers[ADDRESS_CONTROL][0]) begin
      ring_write(ADDRESS_CONTROL, {11'd0, hold_of_registers(), values.adapt}, response);
      last_response = response;
    end
    if (values.mu != ring_registers[ADDRESS_MU]) begin
      ring_write(ADDRESS_MU, values.mu, response);
      last_response = response;
    end
    if (values.beta != ring_registers[ADDRESS_BETA][2:0]) begin
      ring_write(ADDRESS_BETA, {13'd0, values.beta}, response);
      last_response = response;
    end
    if (values.delta != ring_registers[ADDRESS_DELTA]) begin
      ring_write(ADDRESS_DELTA, values.delta, response);
      last_response = response;
    end
    tx_allow = 64'h7FFF_FFFF_FFFF_FFFF;
    if (core_rst_n) resolve_settings(last_response);
  endtask

  // Run steps

  task automatic start_block(settings_t values, logic [3:0] hold = 4'd0);
    longint response;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(4);
    check_reset_outputs = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Settings written during core reset apply from block 0
    if (values.adapt != 1'b1 || hold != 4'd0) ring_write(ADDRESS_CONTROL, {11'd0, hold, values.adapt}, response);
    if (values.mu != 16'h1000) ring_write(ADDRESS_MU, values.mu, response);
    if (values.beta != 3'd4) ring_write(ADDRESS_BETA, {13'd0, values.beta}, response);
    if (values.delta != 16'h0100) ring_write(ADDRESS_DELTA, values.delta, response);

    @(posedge core_clk);
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
    $display("%s: core reset released at cycle %0d", test_name, edge_count);
    while (!tx_ready_seen) begin
      @(posedge core_clk);
      if (edge_count - release_edge > READY_CYCLES + 10) bench_fail("tx_ready never rose after reset");
    end
    $display("%s: block ready at cycle %0d", test_name, edge_count);
  endtask

  // Release the core while the ring stays in reset, then write MU in the first ring cycle after the ring reset
  task automatic start_block_ring_late(logic [15:0] mu);
    int ticket;
    longint ring_release;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(4);
    check_reset_outputs = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
    ring_held_at_release = 1'b1;
    $display("%s: core reset released at cycle %0d with the ring in reset", test_name, edge_count);

    // The core has no settings, so tx_ready stays low
    core_cycles(READY_CYCLES + 500);
    if (tx_ready_seen) report("tx_ready rose while the ring was in reset");
    ticket = ring_push(WRITE_REQUEST, 0, ADDRESS_MU, mu);
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
    ring_release = edge_count;
    $display("%s: ring reset released at cycle %0d", test_name, ring_release);
    ring_wait(ticket);

    while (!tx_ready_seen) begin
      @(posedge core_clk);
      if (edge_count - ring_release > READY_CYCLES) bench_fail("tx_ready never rose after the ring reset");
    end
    ring_held_at_release = 1'b0;
    $display("%s: block ready %0d cycles after the ring reset release", test_name, edge_count - ring_release);
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after the ring reset");
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after the ring reset");
    read_expect(ADDRESS_MU, mu, "MU written after the ring reset");
  endtask

  task automatic start_traffic(int spacing);
    tx_spacing = spacing;
    tx_enable = 1'b1;
    err_enable = 1'b1;
  endtask

  task automatic finish_run();
    longint start;
    $display("%s: draining", test_name);
    tx_enable = 1'b0;
    err_enable = 1'b0;
    mute_level = 1'b0;
    tx_allow = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_transmit_idle();
    est_mode = SINK_READY;
    start = edge_count;
    while (observed_count < model.opened || compared < model.opened) begin
      @(posedge core_clk);
      if (edge_count - start > 4000)
        bench_fail($sformatf("%0d of %0d estimates arrived, %0d modelled", observed_count, model.opened, model.done));
    end
    core_cycles(200);
    if (observed_count != model.opened) report("estimates after the last transmit bin");

    // Compare every counter and register at rest
    check_counters();
    read_expect(ADDRESS_APPLIED_BLOCK, 16'(model.applied_block), "APPLIED_BLOCK");
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS");
    read_expect(ADDRESS_ID, BLOCK_ID, "ID");
    $display("%s: %0d estimates checked, %0d updates applied, error bins taken %0d late %0d framing %0d discarded %0d",
             test_name, compared, model.adapted_slots, err_outcomes[TAKEN], err_outcomes[LATE_BIN],
             err_outcomes[FRAMING_BIN], err_outcomes[DISCARDED]);
    for (int id = 0; id < COUNTERS; id++) $display("%s: %s %0d", test_name, counter_name(id), model.events[id]);
    if (trace)
      $display("TRACE counters %0d %0d %0d %0d %0d %0d %0d", (model.opened - 1) / BINS, model.events[TX_FRAMING],
               model.events[ERR_FRAMING], model.events[SKIP], model.events[LATE], model.events[COEF_SAT],
               model.events[EST_SAT]);
    if (error_energy_bins > 0)
      $display("%s: mean error power %0d per antenna over %0d error bins", test_name,
               error_energy / (4 * error_energy_bins), error_energy_bins);
    if (measure_latency) begin
      $display("FIGURE latency_cycles %0d", max_latency);
      if (latency_samples == 0) report("no latency measured");
      if (max_latency > LATENCY_LIMIT)
        report($sformatf("latency %0d cycles exceeds %0d", max_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic conclude();
    if (error_count > 0) begin
      bench_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Check a model count that the stimulus was built to give
  function automatic void expect_events(int id, int count);
    if (model.events[id] != count)
      report($sformatf("stimulus gave %0d %s events where %0d were planned", model.events[id], counter_name(id),
                       count));
  endfunction

  task automatic mute_block(bit level);
    mute_level = level;
    $display("%s: mute %0b at cycle %0d", test_name, level, edge_count);
  endtask

  // Runs

  task automatic run_workload();
    real sustained_start;
    real sustained_end;
    real muted_start;
    real muted_end;

    // Constant-envelope spectra and fast power smoothing, so that the loop converges from reset
    for (int b = 0; b < 256; b++) block_pattern[b] = PATTERN_CONSTANT;
    tx_amplitude = 424;
    start_block('{adapt: 1'b1, mu: 16'h1000, beta: 3'd1, delta: 16'h0100});
    measure_latency = 1'b1;
    start_traffic(30);

    // Full load once updates run, from block 3
    wait_slots(3 * BINS + 1);
    sustained_start = $realtime;
    wait_slots(5 * BINS + 1);
    sustained_end = $realtime;

    // Mute in mid-block for more than two blocks
    wait_slots(6 * BINS + 20);
    mute_block(1'b1);
    core_cycles(100);
    read_expect(ADDRESS_STATUS, 16'h0003, "STATUS while muted");
    muted_start = $realtime;
    core_cycles(4000);
    muted_end = $realtime;
    mute_block(1'b0);

    wait_slots(16 * BINS);
    finish_run();
    if (leakage_power == 0 || 10 * block_power_last > 6 * leakage_power)
      report($sformatf("error power fell only from %0d to %0d, the canceller does not adapt", leakage_power,
                       block_power_last));
    $display("FIGURE sustained_start_ns %0d", longint'(sustained_start));
    $display("FIGURE sustained_end_ns %0d", longint'(sustained_end));
    $display("FIGURE muted_start_ns %0d", longint'(muted_start));
    $display("FIGURE muted_end_ns %0d", longint'(muted_end));
  endtask

  task automatic run_saturated();
    longint first_accept;
    longint last_accept;
    longint interval;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;

    // A fast receive path: each error bin is offered about one block after its estimate, while the entry of
    // the same bin still holds the previous error block, so err_ready holds it back until that entry retires
    err_lead = BINS + 8;
    start_traffic(1);

    // Measure over blocks 3 to 6, with updates active
    wait_slots(7 * BINS + 1);
    first_accept = model.slot_accept[3 * BINS];
    last_accept = model.slot_accept[7 * BINS];
    interval = (last_accept - first_accept + 4 * BINS - 1) / (4 * BINS);
    $display("saturated: %0d bins accepted in %0d cycles", 4 * BINS, last_accept - first_accept);
    $display("FIGURE bin_interval_cycles %0d", interval);
    if (interval > INTERVAL_LIMIT) report($sformatf("bin interval %0d cycles exceeds %0d", interval, INTERVAL_LIMIT));
    finish_run();
    if (model.adapted_slots < 4 * BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
  endtask

  task automatic run_backpressure();
    start_block(DEFAULT_SETTINGS);
    tx_gap_percent = 40;
    err_gap_percent = 30;
    est_mode = SINK_RANDOM;
    est_ready_percent = 60;
    start_traffic(1);
    wait_slots(3 * BINS + 10);
    check_counters();
    wait_slots(7 * BINS);

    // Space transmit bins 24 to 31 cycles apart, with an idle gap now and then
    $display("backpressure: irregular transmit spacing from slot %0d", model.opened);
    tx_gap_percent = 0;
    est_mode = SINK_READY;
    tx_spacing_low = 24;
    tx_spacing_high = 31;
    tx_idle_percent = 10;
    wait_slots(11 * BINS);
    finish_run();
    if (model.adapted_slots < BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
    for (int j = 0; j < 8; j++) begin
      $display("backpressure: %0d bins accepted %0d cycles after the previous one", tx_spacings[j], 24 + j);
      if (tx_spacings[j] == 0)
        report($sformatf("no transmit bin was accepted %0d cycles after the previous one", 24 + j));
    end
  endtask

  function automatic string outcome_name(int outcome);
    case (outcome)
      TAKEN: return "on time";
      LATE_BIN: return "late";
      FRAMING_BIN: return "dropped";
      default: return "discarded";
    endcase
  endfunction

  // Place error bin k of block m against transmit slot reference (by default the transmit bin of its deadline).
  // outcomes gives the model's judgement planned for the placed bin and for the bins that must follow it on
  // the next cycles, with the generator's next positions. The judgements of the next cycle are made before
  // the ports move, so these bins test the error stage's registered deadline flags.
  task automatic place_error_at(int m, int k, int reference, int mode, int offset, int outcomes[$]);
    longint start;
    int first;
    err_hold_block = m;
    err_hold_bin = k;
    err_release = 1'b0;
    tx_allow = reference;
    start = edge_count;
    while (model.opened < reference || tx_busy || err_busy || error_block != m || error_bin != k) begin
      @(posedge core_clk);
      if (edge_count - start > 20000) bench_fail($sformatf("could not hold error bin %0d of block %0d", k, m));
    end
    core_cycles(30);
    first = err_accept_edges.size();
    link_error_edge = -1;
    link_transmit_edge = -1;
    link_error_offered = 1'b0;
    link_transmit_offered = 1'b0;
    link_done = 1'b0;
    link_mode = mode;
    start = edge_count;
    while (!link_done) begin
      @(posedge core_clk);
      if (edge_count - start > 2000) bench_fail($sformatf("error bin %0d of block %0d not placed", k, m));
    end
    link_mode = LINK_NONE;
    tx_allow = 64'h7FFF_FFFF_FFFF_FFFF;
    core_cycles(outcomes.size() + 2);
    $display("deadline: error bin %0d of block %0d accepted at cycle %0d, transmit slot %0d (block %0d bin %0d) at %0d, outcome %0s",
             k, m, link_error_edge, reference, reference / BINS, reference % BINS, link_transmit_edge,
             outcome_name(link_outcome));
    if (link_error_edge - link_transmit_edge != offset)
      report($sformatf("error bin %0d of block %0d landed %0d cycles from transmit slot %0d instead of %0d", k, m,
                       link_error_edge - link_transmit_edge, reference, offset));
    foreach (outcomes[j]) begin
      if (err_accept_edges.size() <= first + j || err_accept_edges[first + j] != link_error_edge + j) begin
        report($sformatf("error bin %0d after bin %0d of block %0d was not accepted %0d cycles after it", j, k, m, j));
        break;
      end
      if (j > 0)
        $display("deadline: next error bin accepted at cycle %0d, outcome %0s", err_accept_edges[first + j],
                 outcome_name(err_accept_outcomes[first + j]));
      if (err_accept_outcomes[first + j] != outcomes[j])
        report($sformatf("error bin %0d from bin %0d of block %0d was judged %0s by the model, the stimulus planned %0s",
                         j, k, m, outcome_name(err_accept_outcomes[first + j]), outcome_name(outcomes[j])));
    end
  endtask

  task automatic place_error(int m, int k, int mode, int offset, int outcome);
    place_error_at(m, k, (m + 3) * BINS + k - 1, mode, offset, '{outcome});
  endtask

  task automatic run_deadline();
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;
    start_traffic(1);

    // Around the deadline: one cycle before, at and after the transmit bin of the deadline
    place_error(0, 20, LINK_ERROR_FIRST, -1, TAKEN);
    place_error(1, 20, LINK_SAME_CYCLE, 0, TAKEN);
    place_error(2, 20, LINK_TRANSMIT_FIRST, 1, LATE_BIN);
    place_error(3, 0, LINK_TRANSMIT_FIRST, 1, LATE_BIN);
    place_error(4, 0, LINK_SAME_CYCLE, 0, TAKEN);
    check_counter(LATE);

    // Error blocks 4 and 5 end at bin 40, so the error bins come well ahead of their deadlines again
    err_shorts = '{4 * BINS + 40, 5 * BINS + 40};

    // On time, in the cycle after the transmit bin one slot before the deadline, so that the judgement is made
    // against the slot that starts in the cycle before: bin 20 of block 5, then bin 0 of block 6
    place_error_at(5, 20, 8 * BINS + 18, LINK_TRANSMIT_FIRST, 1, '{TAKEN});
    place_error_at(6, 0, 8 * BINS + 62, LINK_TRANSMIT_FIRST, 1, '{TAKEN});

    // Two bins with err_first on consecutive cycles: bin 0 of block 7, late, then bin 0 of block 8, on time by
    // one slot. The first comes with transmit slot 62 of block 10, so the second is judged against the slot that
    // starts with it. Error block 7 is the one bin.
    err_shorts.push_back(7 * BINS + 1);
    place_error_at(7, 0, 10 * BINS + 62, LINK_SAME_CYCLE, 0, '{LATE_BIN, TAKEN});

    // The same one cycle after transmit slot 61 of block 13, judged against the slot held, on time by two slots
    err_shorts.push_back(10 * BINS + 1);
    place_error_at(10, 0, 13 * BINS + 61, LINK_TRANSMIT_FIRST, 1, '{LATE_BIN, TAKEN});

    // Bin 63 of block 14 late at its deadline, then bin 0 of block 15 on time by one slot
    place_error_at(14, 63, 17 * BINS + 62, LINK_TRANSMIT_FIRST, 1, '{LATE_BIN, TAKEN});

    // Bin 30 of block 16 with the transmit bin of its deadline, late; bin 31 in the next cycle, late at its
    // deadline against the slot that started with bin 30; bin 32 after it, on time by one slot
    place_error_at(16, 30, 19 * BINS + 30, LINK_SAME_CYCLE, 0, '{LATE_BIN, LATE_BIN, TAKEN});
    check_counter(LATE);
    check_counter(SKIP);

    // Bin 30 of block 18 late with the transmit bin of its deadline, then bin 0 of block 19 in the next cycle,
    // on time: error block 18 ends at bin 31. The error source now offers each bin from 100 slots after its
    // transmit bin on, rather than 160, so that bin 0 of block 19 is ready.
    err_lead = 100;
    err_shorts.push_back(18 * BINS + 31);
    place_error_at(18, 30, 21 * BINS + 30, LINK_SAME_CYCLE, 0, '{LATE_BIN, TAKEN});

    // Error block 20 is its bin 0 alone, and bin 0 of block 21 comes with a transmit bin while the entry of bin 0
    // still holds block 20: it is dropped, and bin 1 of block 21 follows in the next cycle, on time
    err_shorts.push_back(20 * BINS + 1);
    place_error_at(21, 0, 22 * BINS + 44, LINK_SAME_CYCLE, 0, '{FRAMING_BIN, TAKEN});

    // On-time blocks follow, and updates resume
    wait_slots(26 * BINS);
    finish_run();
    expect_events(LATE, 8);
    expect_events(SKIP, 279);
    expect_events(ERR_FRAMING, 6);
    if (model.adapted_slots < 17 * BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
  endtask

  task automatic run_framing();
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;

    // Bins before the first block are dropped and not counted
    for (int j = 0; j < 5; j++) tx_queue.push_back({1'b0, random_bin(tx_amplitude)});

    // Short and long transmit blocks, short and long error blocks
    tx_short_block = 2;
    tx_short_bin = 41;
    tx_long_block = 4;
    tx_long_extra = 3;
    err_short_block = 1;
    err_short_bin = 50;
    err_long_block = 3;
    err_long_extra = 2;

    // Offer each error block in one burst, so that its bins wait on err_ready for their entries
    err_burst = 1'b1;
    err_lead = 2 * BINS + 2;
    start_traffic(1);
    wait_slots(6 * BINS);
    check_counter(TX_FRAMING);
    check_counter(ERR_FRAMING);
    wait_slots(9 * BINS);
    finish_run();
    expect_events(TX_FRAMING, 4);
    expect_events(ERR_FRAMING, 3);
    expect_events(SKIP, 14);
    expect_events(LATE, 0);
  endtask

  task automatic run_core_reset();
    settings_t values;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;
    start_traffic(1);

    // Program the ring in mid-traffic
    wait_slots(BINS + 10);
    values = '{adapt: 1'b1, mu: 16'h2000, beta: 3'd3, delta: 16'h0080};
    write_settings(values, 1'b1);

    // Reset the core alone with an error bin offered and more of its block to come
    wait_slots(4 * BINS + 8);
    err_enable = 1'b0;
    while (error_bin != 0 && error_bin < BINS && observed_count > error_block * BINS + error_bin) begin
      err_queue.push_back({1'b0, closed_loop_error(error_block, error_bin)});
      error_bin++;
    end
    if (err_queue.size() == 0) err_queue.push_back({1'b0, random_bin(2047)});
    $display("core_reset: %0d error bins in flight", err_queue.size() + int'(err_busy));

    // Assert the reset in a cycle in which an error bin is offered
    do begin
      @(posedge core_clk);
      #(DRIVE_NS * 1.5);
    end while (!err_busy);
    core_rst_n = 1'b0;
    source_block = 0;
    source_bin = 0;
    core_cycles(20);

    // Core registers read as zero during core reset
    read_expect(ADDRESS_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT during core reset");
    read_expect(counter_address(SKIP), 16'h0000, "SKIP_COUNT during core reset");

    // Offer transfers from the first cycle after the reset
    @(posedge core_clk);
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
    err_enable = 1'b1;
    $display("core_reset: released at cycle %0d", edge_count);
    while (!tx_ready_seen) @(posedge core_clk);

    // The core keeps the settings from the ring
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after core reset");
    read_expect(ADDRESS_MU, 16'h2000, "MU after core reset");
    read_expect(ADDRESS_BETA, 16'h0003, "BETA after core reset");
    read_expect(ADDRESS_DELTA, 16'h0080, "DELTA after core reset");
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after core reset");

    wait_slots(6 * BINS);
    measure_latency = 1'b0;
    finish_run();
    expect_events(ERR_FRAMING, 0);
    expect_events(TX_FRAMING, 0);
    if (model.adapted_slots < 2 * BINS) report($sformatf("only %0d updates applied after reset", model.adapted_slots));

    // Pulse the core reset just after a ring clock edge and for less than one core cycle, so that the ring
    // clock cannot sample it. The core must still ask the ring for its settings.
    @(posedge ring_clk);
    #0.5;
    core_rst_n = 1'b0;
    source_block = 0;
    source_bin = 0;
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    $display("core_reset: reset pulse ended at cycle %0d", edge_count);
    measure_latency = 1'b1;
    start_traffic(1);
    wait_slots(5 * BINS);
    finish_run();
    expect_events(ERR_FRAMING, 0);
    expect_events(TX_FRAMING, 0);
    if (model.adapted_slots < 2 * BINS)
      report($sformatf("only %0d updates applied after the pulse", model.adapted_slots));

    // A short core reset just after the core end has acknowledged a read of a core register
    status_read_reset_sweep();
    finish_run();
  endtask

  // Read a core register while a short core reset falls just after the core end has acknowledged the read.
  // The ring's request is then still high when the reset ends, and the core end takes its snapshot again a few
  // core cycles later (integration notes). The answer must be the value before the reset or the cleared one,
  // never a mixture, the handshake must not hang, and the reads after it must be right.
  task automatic status_read_reset(int address, logic [15:0] old_value, real delay_ns, real width_ns);
    int ticket;
    logic [15:0] got;
    ticket = ring_push(READ_REQUEST, 0, address, 16'h0000);
    while (ring_accepted <= ticket) @(negedge ring_clk);
    @(posedge ring_clk);
    #(delay_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
    source_block = 0;
    source_bin = 0;

    // Let the core side of the bench take the reset before anything waits for readiness
    repeat (2) @(posedge core_clk);
    ring_wait(ticket);
    got = ring_result[ticket][15:0];
    if (got !== old_value && got !== 16'h0000)
      report($sformatf("%s read with a core reset %.2f ns after the flit was taken answers 0x%04h, neither 0x%04h before nor 0",
                       address == ADDRESS_STATUS ? "STATUS" : counter_name(address - 'h08), delay_ns, got, old_value));
    if (trace) $display("TRACE status_read_reset %.2f %.2f %h", delay_ns, width_ns, got);
    while (!tx_ready_seen) begin
      @(posedge core_clk);
      if (edge_count - release_edge > READY_CYCLES + 10) bench_fail("tx_ready never rose after the reset");
    end
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after the reset");
    read_expect(ADDRESS_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT after the reset");
    read_expect(counter_address(TX_FRAMING), 16'h0000, "TX_FRAMING_COUNT after the reset");
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after the reset");
  endtask

  // Give TX_FRAMING_COUNT a value: one transmit block, then count bins without tx_first, all dropped and counted
  task automatic framing_count_set(int count);
    longint start;
    tx_queue.push_back({1'b1, random_bin(tx_amplitude)});
    for (int j = 1; j < BINS + count; j++) tx_queue.push_back({1'b0, random_bin(tx_amplitude)});
    wait_transmit_idle();
    start = edge_count;
    while (observed_count < model.opened) begin
      @(posedge core_clk);
      if (edge_count - start > 2000) bench_fail("estimates of the framing block never left");
    end
    core_cycles(40);
    if (model.events[TX_FRAMING] != count)
      report($sformatf("stimulus gave %0d transmit framing events where %0d were planned", model.events[TX_FRAMING],
                       count));
  endtask

  // Sweep a short core reset over the read of a core register: first STATUS, from before the core end takes the
  // request to well after the ring has its answer, then TX_FRAMING_COUNT with a value of several bits across the
  // window in which the core end has acknowledged and the ring has not yet taken the snapshot
  task automatic status_read_reset_sweep();
    real widths[5] = '{2.0, 7.0, 12.0, 22.0, 42.0};
    int count;
    int reads;
    reads = 0;
    $display("%s: reads with a short core reset after the core end's acknowledge", test_name);
    tx_enable = 1'b0;
    err_enable = 1'b0;
    tx_spacing = 1;
    wait_transmit_idle();
    for (int j = 0; j < 120; j++) begin
      status_read_reset(ADDRESS_STATUS, 16'h0001, 40.0 + 2.17 * j, widths[j % 5]);
      reads++;
    end
    for (int j = 0; j < 48; j++) begin
      count = (j % 2 == 0) ? 'h55 : 'h2A;
      framing_count_set(count);
      status_read_reset(counter_address(TX_FRAMING), 16'(count), 60.0 + 2.17 * j, widths[j % 5]);
      reads++;
    end
    $display("%s: %0d reads answered across a short core reset", test_name, reads);
  endtask

  task automatic run_status_reset();
    start_block(DEFAULT_SETTINGS);
    status_read_reset_sweep();
    finish_run();
  endtask

  task automatic run_ring_reset();
    settings_t values;
    int ticket;
    longint start;
    start_block_ring_late(16'h1800);
    measure_latency = 1'b1;
    start_traffic(1);
    wait_slots(BINS + 10);
    values = '{adapt: 1'b1, mu: 16'h3000, beta: 3'd2, delta: 16'h0200};
    write_settings(values, 1'b1);

    // Reset the ring while it handles a read of the core
    wait_slots(3 * BINS + 30);
    ticket = ring_push(READ_REQUEST, 0, ADDRESS_BLOCK_COUNT, 16'h0000);
    while (ring_accepted <= ticket) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b0;
    $display("ring_reset: ring reset at cycle %0d", edge_count);
    repeat (4) @(posedge ring_clk);

    // Offer a read in the first ring cycle after the reset
    ticket = ring_push(READ_REQUEST, 0, ADDRESS_ID, 16'h0000);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
    start = ring_edge;
    ring_wait(ticket);
    $display("ring_reset: first read accepted %0d ring cycles after the reset, answered %0d cycles later",
             ring_in_ring_edge[ticket] - start, ring_result_ring_edge[ticket] - ring_in_ring_edge[ticket]);

    // Defaults return to the core at a block boundary, counters stay
    resolve_settings(-1);
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after ring reset");
    read_expect(ADDRESS_MU, 16'h1000, "MU after ring reset");
    read_expect(ADDRESS_BETA, 16'h0004, "BETA after ring reset");
    read_expect(ADDRESS_DELTA, 16'h0100, "DELTA after ring reset");
    check_counters();
    wait_slots(7 * BINS);
    finish_run();
  endtask

  task automatic run_mute();
    start_block(DEFAULT_SETTINGS);
    start_traffic(1);

    // Mute in mid-block with the estimate taken
    wait_slots(3 * BINS + 20);
    mute_block(1'b1);
    core_cycles(150);
    read_expect(ADDRESS_STATUS, 16'h0003, "STATUS while muted");
    check_counters();
    core_cycles(100);
    mute_block(1'b0);
    core_cycles(60);
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after mute");

    // Mute while est_ready is held low
    wait_slots(4 * BINS + 40);
    est_mode = SINK_HOLD;
    core_cycles(100);
    mute_block(1'b1);
    core_cycles(40);
    check_counter(SKIP);
    check_block_count();
    est_mode = SINK_READY;
    core_cycles(100);
    read_expect(ADDRESS_STATUS, 16'h0003, "STATUS while muted after the output drained");
    mute_block(1'b0);

    wait_slots(7 * BINS);
    finish_run();
  endtask

  task automatic run_ring();
    longint write_latency;
    longint interval;
    longint target;
    int ticket;
    int offsets[4];
    longint response;
    logic [1:0] kind;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;

    // Every register after reset
    read_expect(ADDRESS_ID, BLOCK_ID, "ID");
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL");
    read_expect(ADDRESS_MU, 16'h1000, "MU");
    read_expect(ADDRESS_BETA, 16'h0004, "BETA");
    read_expect(ADDRESS_DELTA, 16'h0100, "DELTA");
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK");
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS");
    read_expect(ADDRESS_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT");
    for (int id = 0; id < COUNTERS; id++) read_expect(counter_address(id), 16'h0000, counter_name(id));
    read_expect('h0E, 16'h0000, "unknown address");
    read_expect('h40, 16'h0000, "unknown address");
    read_expect('hFF, 16'h0000, "unknown address");

    // Writes to read-only and unknown addresses change nothing
    ring_write(ADDRESS_ID, 16'h1234, response);
    ring_write(ADDRESS_STATUS, 16'h0003, response);
    ring_write(counter_address(SKIP), 16'h0009, response);
    ring_write('h21, 16'hBEEF, response);
    read_expect(ADDRESS_ID, BLOCK_ID, "ID after a write");
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after a write");
    read_expect(counter_address(SKIP), 16'h0000, "SKIP_COUNT after a write");
    read_expect('h21, 16'h0000, "unknown address after a write");

    // Unused bits read as zero
    ring_write(ADDRESS_CONTROL, 16'hFFFE, response);
    read_expect(ADDRESS_CONTROL, 16'hFFFE & CONTROL_MASK, "CONTROL");
    ring_write(ADDRESS_BETA, 16'hFFF9, response);
    read_expect(ADDRESS_BETA, 16'h0001, "BETA");
    ring_write(ADDRESS_CONTROL, 16'h0003, response);
    read_expect(ADDRESS_CONTROL, 16'h0003 & CONTROL_MASK, "CONTROL");
    ring_write(ADDRESS_BETA, 16'h0005, response);
    ring_write(ADDRESS_MU, 16'h0C00, response);
    write_latency = response - ring_in_edge[ring_accepted - 1];
    $display("ring: a settings write takes %0d cycles", write_latency);
    ring_write(ADDRESS_DELTA, 16'h0040, response);

    // Flits for other nodes, with back-pressure on ring_out_ready
    ring_out_percent = 50;
    for (int j = 0; j < 24; j++) begin
      kind = 2'(random32());
      ticket = ring_push(kind, (kind < 2) ? int'(random_range(1, 63)) : int'(random_range(0, 63)),
                         int'(random_range(0, 255)), 16'(random32()));
    end
    ring_wait(ticket);
    read_expect(ADDRESS_MU, 16'h0C00, "MU after flits for other nodes");
    ring_out_percent = 100;

    // Settings written so that their capture meets a block boundary
    start_traffic(1);
    offsets = '{-20, 0, 15, 30};
    for (int j = 0; j < 4; j++) begin
      wait_slots((2 + j) * BINS - 3);
      interval = (model.slot_accept[model.opened - 1] - model.slot_accept[model.opened - 11]) / 10;
      target = model.slot_accept[model.opened - 1] + ((2 + j) * BINS - model.opened + 1) * interval -
               write_latency + offsets[j];
      while (edge_count < target) @(posedge core_clk);
      ring_write(ADDRESS_MU, 16'(16'h0400 * (j + 1)), response);
      resolve_settings(response);
      check_counter(SKIP);
    end

    // A write request for another node is passed on, not executed
    ticket = ring_push(WRITE_REQUEST, 1, ADDRESS_MU, 16'h7777);
    ring_wait(ticket);
    read_expect(ADDRESS_MU, 16'h1000, "MU after a write for another node");
    check_block_count();
    check_counter(EST_SAT);

    // Stop adaptation for two blocks while error bins keep arriving, then resume
    ring_write(ADDRESS_CONTROL, 16'h0000, response);
    resolve_settings(response);
    wait_slots((model.applied_block + 2) * BINS + 10);
    ring_write(ADDRESS_CONTROL, 16'h0001, response);
    resolve_settings(response);
    check_counter(SKIP);
    wait_slots((model.applied_block + 2) * BINS);
    finish_run();
    if (model.events[SKIP] > 0) report($sformatf("%0d updates skipped, so ADAPT was not tested on every bin",
                                                 model.events[SKIP]));
  endtask

  task automatic run_fullscale();
    settings_t values;
    values = '{adapt: 1'b1, mu: 16'hFFFF, beta: 3'd0, delta: 16'h0000};
    block_pattern[0] = PATTERN_FULL;
    block_pattern[1] = PATTERN_LOW;
    block_pattern[2] = PATTERN_FULL;
    block_pattern[3] = PATTERN_LOW;
    block_pattern[4] = PATTERN_FULL;
    block_pattern[5] = PATTERN_LOW;
    block_pattern[6] = PATTERN_CRAFTED;
    block_pattern[7] = PATTERN_CRAFTED;
    for (int b = 8; b < 256; b++) block_pattern[b] = PATTERN_LOW;
    start_block(values);
    measure_latency = 1'b1;
    start_traffic(1);
    wait_slots(6 * BINS);
    check_counter(COEF_SAT);
    check_counter(EST_SAT);

    // Low-level spectra with the slowest smoothing
    wait_slots(8 * BINS + 5);
    values = '{adapt: 1'b1, mu: 16'h1000, beta: 3'd7, delta: 16'h0001};
    write_settings(values, 1'b1);
    wait_slots(12 * BINS);
    measure_latency = 1'b0;
    finish_run();
    if (model.events[COEF_SAT] == 0) report("no coefficient saturated");
    if (model.events[EST_SAT] == 0) report("no estimate saturated");

    // Restart from zero coefficients. Each block takes its own MU and drives the d at which its step mantissa turns.
    // Full-scale error bins keep every update large, so a step one mantissa LSB off shows in the estimates.
    for (int b = 0; b < 256; b++) block_pattern[b] = (b < SWEEP_BLOCKS) ? PATTERN_RECIPROCAL : PATTERN_FULL;
    err_pattern = ERRORS_FULL_SCALE;
    source_block = 0;
    source_bin = 0;
    values = '{adapt: 1'b1, mu: SWEEP_MU[0], beta: 3'd0, delta: 16'h0000};
    reciprocal_block = -1;
    start_block(values);
    measure_latency = 1'b1;
    start_traffic(1);
    for (int b = 1; b < SWEEP_BLOCKS; b++) begin
      wait_slots((b - 1) * BINS + 5);
      values.mu = SWEEP_MU[b];
      write_settings(values, 1'b1);
      if (SWEEP_MU[b] != SWEEP_MU[b - 1] && model.applied_block != b)
        report($sformatf("MU 0x%04h applies from block %0d, not from block %0d", values.mu, model.applied_block, b));
    end

    // Zero the step through MU and through a large divisor, then take MU and DELTA at full scale
    wait_slots((SWEEP_BLOCKS - 1) * BINS + 5);
    values.mu = 16'h0000;
    write_settings(values, 1'b1);
    wait_slots(SWEEP_BLOCKS * BINS + 5);
    values = '{adapt: 1'b1, mu: 16'h0001, beta: 3'd0, delta: 16'hFFFF};
    write_settings(values, 1'b1);
    wait_slots((SWEEP_BLOCKS + 1) * BINS + 5);
    values = '{adapt: 1'b1, mu: 16'hFFFF, beta: 3'd0, delta: 16'hFFFF};
    write_settings(values, 1'b1);
    wait_slots((SWEEP_BLOCKS + 3) * BINS);
    finish_run();
  endtask

  task automatic read_vectors(string path, int target);
    int file;
    int status;
    string line;
    logic [128:0] word;
    file = $fopen(path, "r");
    if (file == 0) bench_fail($sformatf("cannot read %s", path));
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      word = '0;
      status = $sscanf(line, "%h", word);
      if (status != 1) bench_fail($sformatf("unreadable line in %s: %s", path, line));
      case (target)
        0: vector_tx.push_back(word[96:0]);
        1: vector_err.push_back(word[96:0]);
        default: vector_est.push_back(word);
      endcase
    end
    $fclose(file);
  endtask

  // Compare the counters listed in the scenario notes with the bench model
  task automatic check_vector_counters(string path);
    int file;
    int status;
    int value;
    int found;
    string line;
    string name;
    bit listing;
    found = 0;
    listing = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) bench_fail($sformatf("cannot read %s", path));
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (line.len() > 9 && line.substr(0, 8) == "Counters ") begin
        listing = 1'b1;
        continue;
      end
      if (!listing || line.len() < 4) continue;
      status = $sscanf(line, "%s %d", name, value);
      if (status != 2) bench_fail($sformatf("unreadable counter line in %s: %s", path, line));
      found++;
      if (name == "BLOCK_COUNT") begin
        if (value != (model.opened - 1) / BINS) report($sformatf("notes give BLOCK_COUNT %0d, bench model %0d", value,
                                                               (model.opened - 1) / BINS));
        continue;
      end
      for (int id = 0; id < COUNTERS; id++)
        if (name == counter_name(id) && value != model.events[id])
          report($sformatf("notes give %s %0d, bench model %0d", name, value, model.events[id]));
    end
    $fclose(file);
    if (found != COUNTERS + 1) report($sformatf("%0d counters listed in %s", found, path));
  endtask

  task automatic run_vectors();
    string prefix;
    if (!$value$plusargs("vectors=%s", prefix)) prefix = "tests/cases/open_loop";
    read_vectors({prefix, "_tx.hex"}, 0);
    read_vectors({prefix, "_err.hex"}, 1);
    read_vectors({prefix, "_est.hex"}, 2);
    $display("vectors: %0d transmit, %0d error and %0d estimate words", vector_tx.size(), vector_err.size(),
             vector_est.size());
    if (vector_tx.size() == 0 || vector_est.size() != vector_tx.size() || vector_err.size() == 0)
      bench_fail("vector files are empty or do not match");
    vector_mode = 1'b1;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;
    foreach (vector_tx[j]) tx_queue.push_back(vector_tx[j]);
    tx_spacing = 1;
    err_enable = 1'b1;
    wait_transmit_idle();
    finish_run();
    if (observed_count != vector_est.size())
      report($sformatf("%0d estimates for %0d vector words", observed_count, vector_est.size()));
    check_vector_counters({prefix, ".txt"});
  endtask

  // Hold bits

  function automatic void report_holds();
    $display("%s: updates held per receive antenna %0d %0d %0d %0d, %0d slots in which only a held coefficient would have saturated",
             test_name, model.held_slots[0], model.held_slots[1], model.held_slots[2], model.held_slots[3],
             model.held_saturations);
  endfunction

  // Check a held update count that the stimulus was built to give
  function automatic void expect_held(int antenna, int count);
    if (model.held_slots[antenna] != count)
      report($sformatf("stimulus held %0d updates of receive antenna %0d where %0d were planned",
                       model.held_slots[antenna], antenna, count));
  endfunction

  // Write CONTROL, read it back and give the model the block from which it applies
  task automatic write_control(logic [15:0] value, bit hold_traffic);
    longint response;
    if (hold_traffic) begin
      tx_allow = tx_accepts + (tx_busy ? 1 : 0);
      wait_transmit_idle();
    end
    ring_write(ADDRESS_CONTROL, value, response);
    tx_allow = 64'h7FFF_FFFF_FFFF_FFFF;
    read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, "CONTROL");
    if (core_rst_n) resolve_settings(response);
  endtask

  // Write CONTROL early in the block before the one from which it must apply
  task automatic control_from_block(int block, logic [15:0] value);
    wait_slots((block - 1) * BINS + 5);
    $display("%s: CONTROL 0x%04h written in block %0d", test_name, value, block - 1);
    write_control(value, 1'b1);
    if (model.applied_block != block)
      report($sformatf("CONTROL 0x%04h applies from block %0d, not from block %0d", value, model.applied_block,
                       block));
  endtask

  // Write CONTROL with traffic running and check that it applies from the bin 0 after the block in progress
  task automatic control_mid_block(logic [15:0] value, output longint latency);
    longint response;
    int block;
    int first_bin;
    int last_bin;
    block = (model.opened - 1) / BINS;
    first_bin = (model.opened - 1) % BINS;
    ring_write(ADDRESS_CONTROL, value, response);
    latency = response - ring_in_edge[ring_accepted - 1];
    last_bin = model.opened - 1 - block * BINS;
    $display("%s: CONTROL 0x%04h written from bin %0d to bin %0d of block %0d", test_name, value, first_bin,
             last_bin, block);
    if (first_bin < 2 || last_bin >= BINS - 2) bench_fail("the CONTROL write did not fall inside one block");
    resolve_settings(response);
    if (model.applied_block != block + 1)
      report($sformatf("CONTROL 0x%04h written in block %0d applies from block %0d, not from the next block", value,
                       block, model.applied_block));
    read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, "CONTROL");
  endtask

  task automatic run_hold_antennas();
    logic [15:0] controls[6];
    controls = '{16'h0003, 16'h0005, 16'h0009, 16'h0011, 16'h001F, 16'h0001};
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;
    start_traffic(1);

    // Hold each receive antenna alone for one block from block 3, then all four, then none
    for (int j = 0; j < 6; j++) control_from_block(3 + j, controls[j]);
    wait_slots(10 * BINS);
    finish_run();
    report_holds();
    for (int r = 0; r < 4; r++) expect_held(r, 2 * BINS);
    expect_events(SKIP, 0);
    if (model.adapted_slots < 6 * BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
  endtask

  task automatic run_hold_change();
    longint write_latency;
    longint interval;
    longint target;
    longint response;
    int boundary_block;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;
    start_traffic(1);

    // Hold receive antenna 3 from a write in the middle of block 4, and release it from one in block 6. Block 4 is
    // the first whose partition 1 updates are not zero, so the held bank 3 still owes the write-back of bin 63.
    wait_slots(4 * BINS + 16);
    control_mid_block(16'h0011, write_latency);
    wait_slots(6 * BINS + 30);
    control_mid_block(16'h0001, write_latency);

    // Hold antennas 0 and 1 with a write whose capture meets the start of block 8. Either block may take it.
    wait_slots(8 * BINS - 3);
    interval = (model.slot_accept[model.opened - 1] - model.slot_accept[model.opened - 11]) / 10;
    target = model.slot_accept[model.opened - 1] + (8 * BINS - model.opened + 1) * interval - write_latency;
    while (edge_count < target) @(posedge core_clk);
    ring_write(ADDRESS_CONTROL, 16'h0007, response);
    resolve_settings(response);
    boundary_block = model.applied_block;
    read_expect(ADDRESS_CONTROL, 16'h0007, "CONTROL");

    // Release them in the middle of block 9
    wait_slots(9 * BINS + 20);
    control_mid_block(16'h0001, write_latency);
    wait_slots(11 * BINS);
    finish_run();
    report_holds();
    expect_held(0, (10 - boundary_block) * BINS);
    expect_held(1, (10 - boundary_block) * BINS);
    expect_held(2, 0);
    expect_held(3, 2 * BINS);
    expect_events(SKIP, 0);
  endtask

  task automatic run_hold_adapt();
    settings_t values;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;
    start_traffic(1);

    // Hold antennas 1 and 3 with ADAPT clear, so that nothing adapts in block 3
    control_from_block(3, 16'h0014);

    // Set ADAPT again: antennas 0 and 2 adapt in block 4
    control_from_block(4, 16'h0015);

    // Change MU alone, which carries the hold bits into block 5
    wait_slots(4 * BINS + 5);
    values = '{adapt: 1'b1, mu: 16'h1800, beta: 3'd4, delta: 16'h0100};
    write_settings(values, 1'b1);
    if (model.applied_block != 5) report($sformatf("MU applies from block %0d, not from block 5", model.applied_block));
    read_expect(ADDRESS_CONTROL, 16'h0015, "CONTROL after a write of MU");

    // Clear the hold bits, so that every antenna adapts from block 6
    control_from_block(6, 16'h0001);
    wait_slots(8 * BINS);
    finish_run();
    report_holds();
    expect_held(0, 0);
    expect_held(1, 2 * BINS);
    expect_held(2, 0);
    expect_held(3, 2 * BINS);
    expect_events(SKIP, 0);
    if (model.adapted_slots < 4 * BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
  endtask

  task automatic run_hold_core_reset();
    int ticket;
    longint response;
    start_block(DEFAULT_SETTINGS, 4'b0011);
    read_expect(ADDRESS_CONTROL, 16'h0007, "CONTROL");
    start_traffic(1);

    // Reset the core alone in block 4, with an error bin offered, once block 3 has held antennas 0 and 1
    wait_slots(4 * BINS + 40);
    report_holds();
    expect_held(0, BINS + 40);
    expect_held(1, BINS + 40);
    do begin
      @(posedge core_clk);
      #(DRIVE_NS * 1.5);
    end while (!err_busy);
    core_rst_n = 1'b0;
    source_block = 0;
    source_bin = 0;
    core_cycles(20);

    // Hold antennas 2 and 3 instead, written while the core is in reset
    ring_write(ADDRESS_CONTROL, 16'h0019, response);
    read_expect(ADDRESS_CONTROL, 16'h0019, "CONTROL during core reset");

    // Read CONTROL as the first ring access after the release, with transfers offered from its first cycle
    @(posedge core_clk);
    #(DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
    ticket = ring_push(READ_REQUEST, 0, ADDRESS_CONTROL, 16'h0000);
    $display("%s: core reset released at cycle %0d", test_name, edge_count);
    ring_wait(ticket);
    if (ring_result[ticket][15:0] !== 16'h0019)
      report($sformatf("CONTROL reads 0x%04h in the first access after core reset, expected 0x0019",
                       ring_result[ticket][15:0]));
    while (!tx_ready_seen) @(posedge core_clk);
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after core reset");
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after core reset");

    // Let the ring's bits apply from block 0
    wait_slots(6 * BINS);
    finish_run();
    report_holds();
    expect_held(0, 0);
    expect_held(1, 0);
    if (model.held_slots[2] < 3 * BINS || model.held_slots[3] != model.held_slots[2])
      report($sformatf("antennas 2 and 3 were held in %0d and %0d slots after the reset, planned %0d each",
                       model.held_slots[2], model.held_slots[3], 3 * BINS));
  endtask

  // Return the slot in progress at a cycle, the last one whose transmit bin was accepted by then
  function automatic int slot_at(longint cycle);
    int s;
    s = model.opened - 1;
    while (s > 0 && model.slot_accept[s] > cycle) s--;
    return s;
  endfunction

  function automatic string slot_name(longint cycle);
    int s;
    s = slot_at(cycle);
    return $sformatf("bin %0d of block %0d", s % BINS, s / BINS);
  endfunction

  // Check the updates held per receive antenna since a snapshot, the same count for all four
  function automatic void expect_held_since(int snapshot[4], int count, string stage);
    for (int r = 0; r < 4; r++)
      if (model.held_slots[r] - snapshot[r] != count)
        report($sformatf("%s: %0d updates of receive antenna %0d held, planned %0d", stage,
                         model.held_slots[r] - snapshot[r], r, count));
  endfunction

  task automatic wait_modelled(int slots);
    longint start;
    start = edge_count;
    while (model.done < slots) begin
      @(posedge core_clk);
      if (edge_count - start > 6000)
        bench_fail($sformatf("the bench model stopped at slot %0d of %0d", model.done, slots));
    end
  endtask

  // Reset the ring after the core has captured a CONTROL write of every hold bit in bin 62 or 63 of a block, and
  // before the ring answers it. The write still applies from the next block, and the defaults only from the block
  // after, because they reach the core once that bin 0 slot has started.
  task automatic hold_reset_after_capture(int block);
    longint write_latency;
    int latency;
    int write_ticket;
    int read_ticket;
    longint reset_cycle;
    longint release_cycle;
    int held_at[4];
    int adapted_at;

    // Time a CONTROL write under traffic, in ring cycles from its acceptance to its answer
    wait_slots((block - 1) * BINS + 10);
    write_ticket = ring_tickets;
    control_mid_block(16'h0001, write_latency);
    latency = int'(ring_result_ring_edge[write_ticket] - ring_in_ring_edge[write_ticket]);
    $display("%s: a CONTROL write is answered %0d ring cycles after the ring takes it", test_name, latency);
    held_at = model.held_slots;

    // Offer the write once bin 62 is accepted, and assert the reset in the ring cycle before its answer. The ring
    // answers a write only once the core has captured it, so the reset falls between the two.
    wait_slots(block * BINS + 63);
    @(posedge ring_clk);
    write_ticket = ring_push(WRITE_REQUEST, 0, ADDRESS_CONTROL, 16'h001F);
    do begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end while (ring_accepted <= write_ticket || ring_edge < ring_in_ring_edge[write_ticket] + latency - 2);
    ring_reset_after_capture = 1'b1;
    ring_rst_n = 1'b0;
    reset_cycle = edge_count;
    $display("%s: CONTROL 0x001F taken by the ring at cycle %0d in %s, ring reset at cycle %0d in %s", test_name,
             ring_in_edge[write_ticket], slot_name(ring_in_edge[write_ticket]), reset_cycle, slot_name(reset_cycle));
    if (slot_at(ring_in_edge[write_ticket]) != block * BINS + 62 || slot_at(reset_cycle) > block * BINS + 63)
      bench_fail("the CONTROL write and the ring reset missed bins 62 and 63");
    repeat (3) @(posedge ring_clk);

    // Read CONTROL in the first ring cycle after the reset
    read_ticket = ring_push(READ_REQUEST, 0, ADDRESS_CONTROL, 16'h0000);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
    release_cycle = edge_count;
    $display("%s: ring reset released at cycle %0d, %0d cycles after it was asserted", test_name, release_cycle,
             release_cycle - reset_cycle);
    if (ring_result_valid[write_ticket]) bench_fail("the CONTROL write was answered before the ring reset");
    ring_wait(read_ticket);
    if (ring_result[read_ticket][15:0] !== 16'h0001)
      report($sformatf("CONTROL reads 0x%04h in the first access after ring reset, expected 0x0001",
                       ring_result[read_ticket][15:0]));

    // Check that the captured write holds every antenna in the next block
    resolve_settings(-1);
    $display("%s: bin 0 of block %0d accepted %0d cycles after the release", test_name, block + 1,
             model.slot_accept[(block + 1) * BINS] - release_cycle);
    if (model.applied_block != block + 1)
      report($sformatf("CONTROL 0x001F captured before the ring reset applies from block %0d, not from block %0d",
                       model.applied_block, block + 1));
    expect_held_since(held_at, 0, "before the captured write");
    held_at = model.held_slots;
    adapted_at = model.adapted_slots;
    wait_modelled((block + 1) * BINS + 1);

    // Check that the defaults follow one block later, so that APPLIED_BLOCK moves a second time
    resolve_settings(-1);
    if (model.applied_block != block + 2)
      report($sformatf("defaults after the ring reset apply from block %0d, not from block %0d", model.applied_block,
                       block + 2));
    expect_held_since(held_at, BINS, $sformatf("block %0d", block + 1));
    if (model.adapted_slots != adapted_at)
      report($sformatf("%0d updates applied in block %0d, which is held", model.adapted_slots - adapted_at,
                       block + 1));
    held_at = model.held_slots;
    adapted_at = model.adapted_slots;
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after the ring reset");

    wait_modelled((block + 3) * BINS);
    expect_held_since(held_at, 0, $sformatf("block %0d", block + 2));
    if (model.adapted_slots - adapted_at < BINS)
      report($sformatf("only %0d updates applied in block %0d, with the defaults", model.adapted_slots - adapted_at,
                       block + 2));
  endtask

  // Hold every antenna from a block, and release a ring reset a few tens of cycles before the bin 0 slot of the
  // next. The defaults reach the core within about 40 cycles of the release and apply from the first bin 0 slot
  // after that, so either block may take them, and every block before it runs held.
  task automatic hold_reset_before_block(int block);
    longint interval;
    longint target;
    longint release_cycle;
    longint lead;
    int ticket;
    int first;
    int last;
    int held_at[4];
    int adapted_at;

    control_from_block(block, 16'h001F);
    held_at = model.held_slots;
    adapted_at = model.adapted_slots;

    // Aim the release 23 cycles before the bin 0 expected from the recent transmit spacing
    wait_slots(block * BINS + 62);
    interval = (model.slot_accept[model.opened - 1] - model.slot_accept[model.opened - 11]) / 10;
    target = model.slot_accept[model.opened - 1] + 3 * interval - 23;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b0;
    $display("%s: ring reset at cycle %0d in %s", test_name, edge_count, slot_name(edge_count));
    while (edge_count + 3 < target) @(posedge core_clk);

    // Read CONTROL in the first ring cycle after the reset
    ticket = ring_push(READ_REQUEST, 0, ADDRESS_CONTROL, 16'h0000);
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
    release_cycle = edge_count;
    $display("%s: ring reset released at cycle %0d in %s", test_name, release_cycle, slot_name(release_cycle));
    ring_wait(ticket);
    if (ring_result[ticket][15:0] !== 16'h0001)
      report($sformatf("CONTROL reads 0x%04h in the first access after ring reset, expected 0x0001",
                       ring_result[ticket][15:0]));

    // Check the block of the defaults against the first bin 0 slots after the release and 40 cycles after it
    resolve_settings(-1);
    lead = model.slot_accept[(block + 1) * BINS] - release_cycle;
    $display("%s: released %0d cycles before bin 0 of block %0d, defaults apply from block %0d", test_name, lead,
             block + 1, model.applied_block);
    if (lead < 10 || lead > 40) bench_fail("the ring reset release missed the cycles before bin 0");
    first = model.first_block_after(release_cycle);
    last = model.first_block_after(release_cycle + 40);
    if (model.applied_block < first || model.applied_block > last)
      report($sformatf("defaults after a release %0d cycles before bin 0 apply from block %0d, not from block %0d to %0d",
                       lead, model.applied_block, first, last));
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after the ring reset");

    // Every antenna is held up to that block and adapts from it
    wait_modelled((model.applied_block + 1) * BINS);
    expect_held_since(held_at, (model.applied_block - block) * BINS,
                      $sformatf("blocks %0d to %0d", block, model.applied_block - 1));
    if (model.adapted_slots - adapted_at < BINS)
      report($sformatf("only %0d updates applied from block %0d, with the defaults", model.adapted_slots - adapted_at,
                       model.applied_block));
  endtask

  task automatic run_hold_ring_reset();
    int ticket;
    int block;
    int release_bin;
    start_block(DEFAULT_SETTINGS, 4'hF);
    measure_latency = 1'b1;
    start_traffic(1);

    // Reset the ring in block 3, with every antenna held, while it handles a read of the core
    wait_slots(3 * BINS + 24);
    ticket = ring_push(READ_REQUEST, 0, ADDRESS_BLOCK_COUNT, 16'h0000);
    while (ring_accepted <= ticket) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b0;
    $display("%s: ring reset at cycle %0d", test_name, edge_count);
    repeat (4) @(posedge ring_clk);

    // Read CONTROL in the first ring cycle after the reset
    ticket = ring_push(READ_REQUEST, 0, ADDRESS_CONTROL, 16'h0000);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
    block = (model.opened - 1) / BINS;
    release_bin = (model.opened - 1) % BINS;
    $display("%s: ring reset released at cycle %0d, in bin %0d of block %0d", test_name, edge_count, release_bin,
             block);
    if (release_bin > 48) bench_fail("the ring reset ended too late in its block to tell the next bin 0");
    ring_wait(ticket);
    if (ring_result[ticket][15:0] !== 16'h0001)
      report($sformatf("CONTROL reads 0x%04h in the first access after ring reset, expected 0x0001",
                       ring_result[ticket][15:0]));

    // Check that the defaults apply from the next bin 0
    resolve_settings(-1);
    if (model.applied_block != block + 1)
      report($sformatf("defaults after ring reset apply from block %0d, not from block %0d", model.applied_block,
                       block + 1));
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after ring reset");
    check_counters();
    wait_slots(7 * BINS);
    finish_run();
    report_holds();
    for (int r = 0; r < 4; r++) expect_held(r, (model.applied_block - 3) * BINS);
    if (model.adapted_slots < (7 - model.applied_block) * BINS)
      report($sformatf("only %0d updates applied after the ring reset", model.adapted_slots));

    // Resume traffic for two more ring resets near a bin 0
    start_traffic(1);
    block = model.opened / BINS + 1;
    hold_reset_after_capture(block);
    hold_reset_before_block(block + 4);
    finish_run();
    report_holds();
    expect_events(SKIP, 0);
  endtask

  task automatic run_hold_register();
    longint response;
    logic [15:0] value;
    start_block(DEFAULT_SETTINGS);
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after reset");

    // Write each bit alone, every bit, the unused bits and random words
    for (int b = 0; b < 16; b++) begin
      value = 16'h0001 << b;
      ring_write(ADDRESS_CONTROL, value, response);
      read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, $sformatf("CONTROL after 0x%04h", value));
    end
    ring_write(ADDRESS_CONTROL, 16'hFFFF, response);
    read_expect(ADDRESS_CONTROL, 16'h001F, "CONTROL after 0xFFFF");
    ring_write(ADDRESS_CONTROL, 16'hFFE0, response);
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL after 0xFFE0");
    for (int j = 0; j < 16; j++) begin
      value = 16'(random32());
      ring_write(ADDRESS_CONTROL, value, response);
      read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, $sformatf("CONTROL after 0x%04h", value));
    end

    // Hold antenna 2 with every unused bit set, and check that the core takes exactly that
    ring_write(ADDRESS_CONTROL, 16'hFFE9, response);
    read_expect(ADDRESS_CONTROL, 16'h0009, "CONTROL after 0xFFE9");
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK");
    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS");
    measure_latency = 1'b1;
    start_traffic(1);
    wait_slots(5 * BINS);
    finish_run();
    report_holds();
    expect_held(0, 0);
    expect_held(1, 0);
    expect_held(3, 0);
    if (model.held_slots[2] < 2 * BINS)
      report($sformatf("antenna 2 held in %0d slots, planned %0d or more", model.held_slots[2], 2 * BINS));
  endtask

  task automatic run_hold_counters();
    // Drive antennas 0 and 1 alone in error blocks 0 to 2 and all four later, and end error block 3 at bin 40.
    // The largest step makes nearly every update of a driven antenna saturate.
    err_pattern = ERRORS_MASKED;
    for (int m = 0; m < 3; m++) err_masks[m] = 4'b0011;
    err_shorts = '{3 * BINS + 40};
    start_block('{adapt: 1'b1, mu: 16'hFFFF, beta: 3'd0, delta: 16'h0000}, 4'b0011);
    measure_latency = 1'b1;
    start_traffic(1);

    // Hold the two driven antennas in blocks 3 and 4, so that no coefficient may saturate
    wait_slots(4 * BINS + 20);
    check_counter(COEF_SAT);
    check_counter(SKIP);
    if (model.events[COEF_SAT] != 0) report("the model saturated a coefficient while every driven antenna was held");

    // Hold the other two in block 5, where every update saturates, and all four in block 6, which skips 24 bins
    control_from_block(5, 16'h0019);
    control_from_block(6, 16'h001F);
    control_from_block(7, 16'h0001);
    wait_slots(6 * BINS + 50);
    check_counter(COEF_SAT);
    check_counter(SKIP);
    wait_slots(8 * BINS);
    finish_run();
    report_holds();
    expect_events(SKIP, 24);
    expect_events(ERR_FRAMING, 1);
    if (model.held_saturations < 2 * BINS)
      report($sformatf("only %0d slots in which only held coefficients would have saturated", model.held_saturations));
    if (model.events[COEF_SAT] < BINS)
      report($sformatf("only %0d slots saturated a coefficient", model.events[COEF_SAT]));
  endtask

  // Run the open-loop vectors of release 1.1 after every hold bit has been set and cleared again
  task automatic run_hold_clear();
    string prefix;
    longint response;
    if (!$value$plusargs("vectors=%s", prefix)) prefix = "tests/cases/open_loop";
    read_vectors({prefix, "_tx.hex"}, 0);
    read_vectors({prefix, "_err.hex"}, 1);
    read_vectors({prefix, "_est.hex"}, 2);
    if (vector_tx.size() == 0 || vector_est.size() != vector_tx.size() || vector_err.size() == 0)
      bench_fail("vector files are empty or do not match");
    vector_mode = 1'b1;
    start_block(DEFAULT_SETTINGS);
    measure_latency = 1'b1;

    // Set and clear the bits before the first transmit bin, so that the last write applies from block 0
    ring_write(ADDRESS_CONTROL, 16'h001F, response);
    read_expect(ADDRESS_CONTROL, 16'h001F, "CONTROL with every hold bit");
    ring_write(ADDRESS_CONTROL, 16'h0001, response);
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL with the hold bits cleared");
    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK");

    foreach (vector_tx[j]) tx_queue.push_back(vector_tx[j]);
    tx_spacing = 1;
    err_enable = 1'b1;
    wait_transmit_idle();
    finish_run();
    if (observed_count != vector_est.size())
      report($sformatf("%0d estimates for %0d vector words", observed_count, vector_est.size()));
    check_vector_counters({prefix, ".txt"});
  endtask

  // Error block tags

  // Count the skipped updates up to slot s, for a case in which every slot from first to last skips
  function automatic longint planned_skips(int s, int first, int last);
    if (s < first) return 0;
    if (s > last) return last - first + 1;
    return s - first + 1;
  endfunction

  task automatic check_planned_skips(int first, int last);
    logic [15:0] got;
    longint request;
    longint response;
    longint low;
    longint high;
    ring_read(counter_address(SKIP), got, request, response);
    low = planned_skips(slot_at(request - COUNTER_SLACK), first, last);
    high = planned_skips(slot_at(response), first, last);
    $display("%s: SKIP_COUNT reads %0d in %s, planned %0d to %0d", test_name, got, slot_name(response), low, high);
    if (longint'(got) < low || longint'(got) > high)
      report($sformatf("SKIP_COUNT reads %0d in %s, planned %0d to %0d", got, slot_name(response), low, high));
  endtask

  // Return the index of the taken bin k of block m, or -1
  function automatic int taken_index(int m, int k);
    foreach (taken_block[j])
      if (taken_block[j] == m && taken_bin[j] == k) return j;
    return -1;
  endfunction

  // Check that bin k of block m was taken, and not before slot earliest opened
  function automatic void expect_taken(int m, int k, int earliest);
    int j;
    j = taken_index(m, k);
    if (j < 0) begin
      report($sformatf("error bin %0d of block %0d was never taken", k, m));
      return;
    end
    $display("%s: error bin %0d of block %0d taken at cycle %0d in %s", test_name, k, m, taken_edge[j],
             slot_name(taken_edge[j]));
    if (slot_at(taken_edge[j]) < earliest)
      report($sformatf("error bin %0d of block %0d taken in %s, before the slot of bin %0d of block %0d retired the entry",
                       k, m, slot_name(taken_edge[j]), earliest % BINS, earliest / BINS));
  endfunction

  function automatic void clear_tag_state();
    first_bursts.delete();
    err_shorts.delete();
    taken_block.delete();
    taken_bin.delete();
    taken_edge.delete();
    flow_fault_block = -1;
    early_offers = 0;
    err_last_accept = -1000;
    source_block = 0;
    source_bin = 0;
  endfunction

  task automatic run_tag_alias();
    int cut;
    flow_check = 1'b1;
    err_pattern = ERRORS_FULL_SCALE;
    err_return_cycles = 960;

    // Return error block 5 as bin 0, four bins with err_first and bins 1 to 63 without it. Entry 0 holds block 5,
    // so the four are dropped as blocks 6 to 8 and 9, and the 63 bins are bins 1 to 63 of block 9, due in block
    // 12. Every slot from bin 1 of block 8 to bin 0 of block 12 then skips.
    $display("%s: error block 5 followed by four bins with err_first, transmit bins 30 cycles apart", test_name);
    clear_tag_state();
    first_bursts.push_back('{block: 5, bin: 1, count: 4, after_slot: -1});
    start_block(DEFAULT_SETTINGS);
    err_spacing = 30;
    start_traffic(30);
    wait_slots(7 * BINS + 40);
    check_planned_skips(8 * BINS + 1, 12 * BINS);
    wait_slots(8 * BINS + 40);
    check_planned_skips(8 * BINS + 1, 12 * BINS);
    check_counter(ERR_FRAMING);
    wait_slots(10 * BINS + 20);
    check_planned_skips(8 * BINS + 1, 12 * BINS);
    wait_slots(13 * BINS + 30);
    check_planned_skips(8 * BINS + 1, 12 * BINS);
    wait_slots(14 * BINS + 8);
    finish_run();
    expect_taken(5, 0, 7 * BINS);
    expect_taken(9, 1, 8 * BINS + 1);
    expect_taken(10, 0, 9 * BINS);
    expect_taken(10, 1, 12 * BINS + 1);
    check_planned_skips(8 * BINS + 1, 12 * BINS);
    expect_events(ERR_FRAMING, 4);
    expect_events(SKIP, 4 * BINS);
    expect_events(LATE, 0);

    // Return error block 3 as bin 0 and four bins with err_first, all dropped while entry 0 holds block 3. A fifth
    // follows two bins after the slot of bin 0 of block 6 has retired block 3, and finds entry 0 empty: it opens
    // block 8, whose tag is that of block 4, which the bin 0 slot of block 7 expects. Block 8 is due in block 11.
    $display("%s: error block 3 followed by four bins with err_first and one more after its slot", test_name);
    clear_tag_state();
    first_bursts.push_back('{block: 3, bin: 1, count: 4, after_slot: -1});
    first_bursts.push_back('{block: 3, bin: 1, count: 1, after_slot: 6 * BINS + 2});
    start_block(DEFAULT_SETTINGS);
    err_spacing = 24;
    start_traffic(1);
    wait_slots(7 * BINS + 30);
    check_planned_skips(6 * BINS + 1, 11 * BINS - 1);
    wait_slots(12 * BINS + 8);
    finish_run();
    expect_taken(3, 0, 5 * BINS);
    expect_taken(8, 0, 7 * BINS);
    expect_taken(8, 1, 7 * BINS + 1);
    expect_taken(9, 0, 11 * BINS);
    check_planned_skips(6 * BINS + 1, 11 * BINS - 1);
    expect_events(ERR_FRAMING, 5);
    expect_events(SKIP, 5 * BINS - 1);

    // Cut error blocks short and insert bursts of one to five bins with err_first at random places. Each block
    // returns 100 slots after its last estimate, so that its bins find their entries free and a burst carries the
    // rest of the block ahead of its opening.
    $display("%s: random short error blocks and bursts of err_first", test_name);
    clear_tag_state();
    err_return_cycles = 100 * SLOT_CYCLES;
    for (int b = 3; b < 14; b++) begin
      cut = chance(40) ? int'(random_range(2, BINS - 1)) : BINS;
      if (cut < BINS) err_shorts.push_back(b * BINS + cut);
      if (chance(60))
        first_bursts.push_back('{block: b, bin: int'(random_range(0, cut - 1)), count: int'(random_range(1, 5)),
                                 after_slot: -1});
    end
    start_block(DEFAULT_SETTINGS);
    start_traffic(1);
    wait_slots(14 * BINS);
    finish_run();
    $display("%s: %0d error bins taken, %0d framing events, %0d updates skipped, %0d cycles with a bin offered before it opened",
             test_name, taken_block.size(), model.events[ERR_FRAMING], model.events[SKIP], early_offers);
    if (early_offers == 0) report("the random bursts never offered a bin before it opened");
    if (flow_faults > 0) report($sformatf("%0d error bins taken before their entries opened", flow_faults));
    if (model.events[ERR_FRAMING] < 5) report("the random bursts gave fewer than five framing events");
  endtask

  // Snapshot reads across a core reset

  function automatic string register_name(int address);
    case (address)
      ADDRESS_APPLIED_BLOCK: return "APPLIED_BLOCK";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_BLOCK_COUNT: return "BLOCK_COUNT";
      default: return counter_name(address - 'h08);
    endcase
  endfunction

  // Give the value of a core register at rest, from the model
  function automatic logic [15:0] register_model(int address);
    case (address)
      ADDRESS_APPLIED_BLOCK: return 16'(model.applied_block);
      ADDRESS_STATUS: return 16'h0001;
      ADDRESS_BLOCK_COUNT: return 16'((model.opened - 1) / BINS);
      default: return 16'((model.events[address - 'h08] > 'hFFFF) ? 'hFFFF : model.events[address - 'h08]);
    endcase
  endfunction

  task automatic wait_core_ready();
    while (!tx_ready_seen) begin
      @(posedge core_clk);
      if (release_edge >= 0 && edge_count - release_edge > READY_CYCLES + 10)
        bench_fail("tx_ready never rose after the reset");
    end
  endtask

  // Keep a reset edge at least 0.05 ns from the core clock's edges, where the agents drive and sample. A check
  // would otherwise see outputs that the reset has not reached yet.
  task automatic off_core_edges();
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = $realtime - $floor($realtime / half) * half;
    if (phase < 0.05) #(0.05 - phase);
    else if (phase > half - 0.05) #(half - phase + 0.05);
  endtask

  // Read a core register with a short core reset against the read. fall_ns counts from the ring edge that takes
  // the flit: the node raises its request at the next ring edge and samples the core end's acknowledge at the
  // one after. The answer must be the value before the reset or zero.
  task automatic read_across_reset(int address, logic [15:0] old_value, real fall_ns, real width_ns);
    int ticket;
    logic [15:0] got;
    ticket = ring_push(READ_REQUEST, 0, address, 16'h0000);
    while (ring_accepted <= ticket) @(negedge ring_clk);
    @(posedge ring_clk);
    #(fall_ns);
    off_core_edges();
    core_rst_n = 1'b0;
    #(width_ns);
    off_core_edges();
    core_rst_n = 1'b1;
    source_block = 0;
    source_bin = 0;

    // Let the core side of the bench take the reset before anything waits for readiness
    repeat (2) @(posedge core_clk);
    ring_wait(ticket);
    got = ring_result[ticket][15:0];
    if (got !== old_value && got !== 16'h0000)
      report($sformatf("%s read with a core reset from %.1f ns for %.1f ns answers 0x%04h, neither 0x%04h before nor 0",
                       register_name(address), fall_ns, width_ns, got, old_value));
    if (got === old_value) reads_kept++;
    else reads_cleared++;
    if (trace) $display("TRACE read_across_reset %h %.2f %.2f %h", address, fall_ns, width_ns, got);
    wait_core_ready();
    read_expect(address, (address == ADDRESS_STATUS) ? 16'h0001 : 16'h0000,
                {register_name(address), " after the reset"});
  endtask

  // Read a register at rest, check it against the model and that the stimulus made it nonzero
  task automatic register_at_rest(int address, output logic [15:0] value);
    value = register_model(address);
    read_expect(address, value, register_name(address));
    if (value == 16'h0000) report($sformatf("the stimulus left %s at zero", register_name(address)));
  endtask

  // Set APPLIED_BLOCK, BLOCK_COUNT and both framing counters: block 0 with a change of MU, a transmit bin without
  // tx_first after it, bin 0 of block 1, and an error bin without err_first once the discard has ended
  task automatic set_block_registers(logic [15:0] mu);
    settings_t values;
    longint start;
    tx_long_block = 0;
    tx_long_extra = 1;
    start_traffic(1);
    err_enable = 1'b0;
    wait_slots(8);
    values = settings_of_registers();
    values.mu = mu;
    write_settings(values, 1'b0);
    tx_enable = 1'b0;
    start = edge_count;
    while (observed_count < BINS) begin
      @(posedge core_clk);
      if (edge_count - start > 4000) bench_fail("the estimates of block 0 never left");
    end
    core_cycles(2);
    err_queue.push_back({1'b0, random_bin(2047)});
    finish_run();
  endtask

  // Give one of SKIP_COUNT, LATE_COUNT, COEF_SAT_COUNT and EST_SAT_COUNT a value, with the largest step and
  // full-scale spectra. A low-level block makes the steps of the next block huge, so its updates saturate: block 2
  // for partition 0 in block 3, and block 3 for both partitions in block 4. Block 5 then drives the saturated
  // partition 0 coefficients of receive antenna 0 in phase.
  task automatic set_update_registers(int address);
    int last;
    for (int b = 0; b < 256; b++) block_pattern[b] = PATTERN_FULL;
    last = 3 * BINS + 16;
    err_lead = (address == counter_address(LATE)) ? 200 : 160;
    if (address == counter_address(COEF_SAT)) block_pattern[2] = PATTERN_LOW;
    if (address == counter_address(EST_SAT)) begin
      block_pattern[2] = PATTERN_LOW;
      block_pattern[3] = PATTERN_LOW;
      block_pattern[5] = PATTERN_CRAFTED;
      last = 5 * BINS + 16;
    end
    start_traffic(1);

    // Leave every error bin out for SKIP_COUNT
    if (address == counter_address(SKIP)) err_enable = 1'b0;
    wait_slots(last);
    finish_run();
    err_lead = 160;
  endtask

  task automatic run_core_reset_read();
    real falls[10] = '{86.0, 96.0, 104.0, 112.0, 122.0, 132.0, 142.0, 152.0, 162.0, 172.0};
    int widths[7] = '{1, 2, 3, 4, 6, 8, 10};
    int block_addresses[4] = '{ADDRESS_APPLIED_BLOCK, ADDRESS_BLOCK_COUNT, 'h08, 'h09};
    int update_addresses[4] = '{'h0A, 'h0B, 'h0C, 'h0D};
    real write_falls[8] = '{55.0, 70.0, 80.0, 90.0, 104.0, 118.0, 135.0, 160.0};
    logic [15:0] old_value;
    logic [15:0] mu;
    longint response;
    int ticket;
    int count;
    start_block(DEFAULT_SETTINGS);

    // Sweep STATUS, which reads 1 whenever the core is ready and needs no traffic between resets
    $display("%s: STATUS reads across core resets of 1 to 10 cycles", test_name);
    count = 0;
    foreach (falls[j])
      for (int w = 0; w < 4; w++) begin
        read_across_reset(ADDRESS_STATUS, 16'h0001, falls[j] + 0.01 * real'(random_range(0, 868)),
                          real'(widths[(j + w) % 7]) * period_ns + 0.01 * real'(random_range(-200, 200)));
        count++;
      end
    $display("%s: %0d STATUS reads, %0d answered before the reset and %0d after", test_name, count, reads_kept,
             reads_cleared);

    // Read the registers that one block of traffic sets, each after its own traffic
    foreach (block_addresses[j])
      for (int w = 0; w < 2; w++) begin
        set_block_registers(16'(16'h1000 + 16'h0200 * (2 * j + w + 1)));
        register_at_rest(block_addresses[j], old_value);
        read_across_reset(block_addresses[j], old_value, falls[2 + 3 * w + j % 3] + 0.01 * real'(random_range(0, 868)),
                          real'(widths[(j + 3 * w) % 7]) * period_ns);
      end

    // Read the registers that need updates, with the largest step on full-scale spectra
    ring_write(ADDRESS_MU, 16'hFFFF, response);
    ring_write(ADDRESS_BETA, 16'h0000, response);
    ring_write(ADDRESS_DELTA, 16'h0000, response);
    err_pattern = ERRORS_FULL_SCALE;
    foreach (update_addresses[j]) begin
      set_update_registers(update_addresses[j]);
      register_at_rest(update_addresses[j], old_value);
      read_across_reset(update_addresses[j], old_value, falls[2 + 2 * j] + 0.01 * real'(random_range(0, 868)),
                        real'(widths[j + 1]) * period_ns);
    end
    $display("%s: %0d reads of core registers, %0d answered before the reset and %0d after", test_name,
             reads_kept + reads_cleared, reads_kept, reads_cleared);

    // Write MU with a short core reset against the write. The core must still take the new value after the reset.
    foreach (write_falls[j]) begin
      mu = 16'(16'h2000 + 16'h0100 * j);
      ticket = ring_push(WRITE_REQUEST, 0, ADDRESS_MU, mu);
      while (ring_accepted <= ticket) @(negedge ring_clk);
      @(posedge ring_clk);
      #(write_falls[j]);
      off_core_edges();
      core_rst_n = 1'b0;
      #(real'(widths[j % 7]) * period_ns);
      off_core_edges();
      core_rst_n = 1'b1;
      source_block = 0;
      source_bin = 0;
      repeat (2) @(posedge core_clk);
      ring_wait(ticket);
      wait_core_ready();
      read_expect(ADDRESS_MU, mu, "MU written across a core reset");
      read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after the reset");
    end
    $display("%s: %0d MU writes answered across a core reset", test_name, $size(write_falls));

    // Run with the last MU, which the model takes from the ring
    start_traffic(1);
    wait_slots(4 * BINS + 16);
    finish_run();
  endtask

  // Bench state

  // Clear everything but the clocks and ports
  function automatic void clear_bench();
    model = new();
    error_count = 0;
    first_error = "";
    measure_latency = 1'b0;
    max_latency = 0;
    latency_samples = 0;
    edge_count = 0;
    core_in_reset = 1'b0;
    core_reset_pulse = 1'b0;
    check_reset_outputs = 1'b0;
    release_edge = -1;
    tx_ready_seen = 1'b0;
    mute_history = 3'b000;
    mute_level = 1'b0;
    reported_block = -1;

    tx_enable = 1'b0;
    tx_spacing = 1;
    tx_gap_percent = 0;
    tx_allow = 64'h7FFF_FFFF_FFFF_FFFF;
    source_block = 0;
    source_bin = 0;
    tx_short_block = -1;
    tx_short_bin = 0;
    tx_long_block = -10;
    tx_long_extra = 0;
    for (int b = 0; b < 256; b++) block_pattern[b] = PATTERN_RANDOM;
    tx_amplitude = 600;
    tx_busy = 1'b0;
    tx_item = '0;
    tx_offer_edge = 0;
    tx_offer_seen = 1'b0;
    tx_accepts = 0;
    tx_last_accept = -1000;
    tx_queue.delete();
    tx_spacing_low = 0;
    tx_spacing_high = 0;
    tx_idle_percent = 0;
    for (int j = 0; j < 8; j++) tx_spacings[j] = 0;
    reciprocal_points.delete();
    reciprocal_next = 0;
    reciprocal_block = -1;

    err_enable = 1'b0;
    err_pattern = ERRORS_CLOSED_LOOP;
    err_lead = 160;
    err_gap_percent = 0;
    error_block = 0;
    error_bin = 0;
    err_short_block = -1;
    err_short_bin = 0;
    err_shorts.delete();
    err_accept_edges.delete();
    err_accept_outcomes.delete();
    err_long_block = -10;
    err_long_extra = 0;
    err_hold_block = -1;
    err_hold_bin = 0;
    err_release = 1'b0;
    err_busy = 1'b0;
    err_item = '0;
    err_queue.delete();
    err_last_outcome = TAKEN;
    err_burst = 1'b0;
    err_excused_edge = 0;
    err_pending_slot = -1;
    for (int b = 0; b < 256; b++) err_masks[b] = 4'hF;
    err_return_cycles = 0;
    err_spacing = 1;
    err_last_accept = -1000;
    first_bursts.delete();
    flow_check = 1'b0;
    early_offers = 0;
    flow_faults = 0;
    flow_fault_block = -1;
    taken_block.delete();
    taken_bin.delete();
    taken_edge.delete();
    for (int j = 0; j < 4; j++) err_outcomes[j] = 0;
    error_energy = 0;
    block_energy = 0;
    error_energy_bins = 0;
    leakage_power = 0;
    block_power_last = 0;

    est_mode = SINK_READY;
    est_ready_percent = 100;
    est_hold_left = 0;
    est_low_accepts = 0;
    observed_count = 0;
    compared = 0;
    est_presenting = 1'b0;
    est_present_edge = 0;
    est_waiting = 1'b0;
    est_waiting_word = '0;
    est_switching = 1'b0;
    est_data_before = '0;
    for (int r = 0; r < 4; r++) est_fill_seen[r].delete();
    est_history.delete();

    link_mode = LINK_NONE;
    link_done = 1'b0;
    link_error_edge = -1;
    link_transmit_edge = -1;
    link_outcome = TAKEN;
    link_error_offered = 1'b0;
    link_transmit_offered = 1'b0;
    vector_mode = 1'b0;
    vector_tx.delete();
    vector_err.delete();
    vector_est.delete();

    ring_edge = 0;
    ring_busy = 1'b0;
    ring_item = '0;
    ring_queue.delete();
    ring_out_percent = 100;
    ring_tickets = 0;
    ring_accepted = 0;
    ring_paired = 0;
    for (int j = 0; j < MAX_RING; j++) ring_result_valid[j] = 1'b0;
    ring_out_waiting = 1'b0;
    ring_out_waiting_flit = '0;
    ring_in_reset = 1'b0;
    ring_held_at_release = 1'b0;
    ring_reset_after_capture = 1'b0;
    reads_kept = 0;
    reads_cleared = 0;
    default_ring_registers();

    // Draw leakage paths of about -20 dB
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 4; r++)
        for (int t = 0; t < 4; t++)
          for (int k = 0; k < BINS; k++) begin
            channel_i[p][r][t][k] = random_range(-2000, 2000);
            channel_q[p][r][t][k] = random_range(-2000, 2000);
          end
  endfunction

  task automatic initialize();
    clear_bench();
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tx_valid = 1'b0;
    tx_first = 1'b0;
    tx_data = '0;
    err_valid = 1'b0;
    err_first = 1'b0;
    err_data = '0;
    est_ready = 1'b1;
    mute = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
  endtask

  // Split "A,B" into the two tests of a run
  function automatic void split_tests(string list);
    test_name = list;
    second_name = "";
    paired = 1'b0;
    for (int j = 0; j < list.len() && !paired; j++)
      if (list[j] == ",") begin
        test_name = list.substr(0, j - 1);
        second_name = list.substr(j + 1, list.len() - 1);
        paired = 1'b1;
      end
  endfunction

  function automatic longint watchdog_limit(string name);
    case (name)
      "workload": return 50000;
      "ring": return 30000;
      "vectors": return 60000;
      "backpressure": return 40000;
      "fullscale": return 90000;
      "core_reset": return 300000;
      "deadline": return 60000;
      "status_reset": return 250000;
      "hold_antennas", "hold_change", "hold_adapt", "hold_core_reset", "hold_ring_reset", "hold_register",
      "hold_counters", "hold_clear": return 50000;
      "tag_alias": return 150000;
      "core_reset_read": return 250000;
      default: return 25000;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "saturated": run_saturated();
      "backpressure": run_backpressure();
      "deadline": run_deadline();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "mute": run_mute();
      "ring": run_ring();
      "fullscale": run_fullscale();
      "vectors": run_vectors();
      "status_reset": run_status_reset();
      "hold_antennas": run_hold_antennas();
      "hold_change": run_hold_change();
      "hold_adapt": run_hold_adapt();
      "hold_core_reset": run_hold_core_reset();
      "hold_ring_reset": run_hold_ring_reset();
      "hold_register": run_hold_register();
      "hold_counters": run_hold_counters();
      "hold_clear": run_hold_clear();
      "tag_alias": run_tag_alias();
      "core_reset_read": run_core_reset_read();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Reset both domains after the first test of a run, then clear the bench for the second
  task automatic start_second_test();
    // Change the resets away from the edges at which the agents sample. A check would otherwise see outputs
    // that the reset has not reached yet, or the short release at the start of start_block.
    @(posedge core_clk);
    #(DRIVE_NS * 1.5);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("%s: core and ring reset at cycle %0d", test_name, edge_count);
    repeat (2) @(posedge ring_clk);
    @(negedge core_clk);
    #(DRIVE_NS);
    if (error_count > 0) conclude();
    $display("%s: passed", test_name);

    // Start the second test with its seed and watchdog, as a separate run would
    test_name = second_name;
    seed = second_seed;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    clear_bench();
    $display("%s: seed %0d, second test of the run from %.0f ns", test_name, seed, $realtime);
    watchdog_cycles = watchdog_limit(test_name);
    test_number = 2;
    fork
      watchdog(2);
    join_none
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    split_tests(test_list);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("seed2=%d", second_seed)) second_seed = seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns)) ring_phase_ns = 11.0;
    trace = $test$plusargs("trace");
    strict_output = $test$plusargs("strict_output");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    initialize();
    $display("%s: seed %0d, core_clk %.3f ns, ring_clk 50 ns from %.1f ns", test_name, seed, period_ns, ring_phase_ns);

    watchdog_cycles = watchdog_limit(test_name);
    test_number = 1;
    fork
      core_clock();
      ring_clock();
      scan_clock();
      core_agent();
      core_reset_watch();
      ring_agent();
      watchdog(1);
    join_none

    run_test();
    if (paired) begin
      first_latency = measure_latency ? max_latency : -1;
      start_second_test();
      run_test();

      // Sign-off keeps the last FIGURE line of each name. End with the larger latency of the two tests.
      if (measure_latency && first_latency > max_latency) $display("FIGURE latency_cycles %0d", first_latency);
    end
    conclude();
  end

endmodule
