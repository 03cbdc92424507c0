// Tralee-ICS bench reference model

package tralee_ics_model_pkg;

  localparam int BINS = 64;
  localparam int ANTENNAS = 4;
  localparam int MAX_SLOTS = 32768;
  localparam int MAX_EVENTS = 16384;
  localparam int STEP_ZERO = 31 << 7;
  localparam longint COUNTER_MAX = 64'hFFFF;

  // Counters, in ring address order from 0x08
  localparam int TX_FRAMING = 0;
  localparam int ERR_FRAMING = 1;
  localparam int SKIP = 2;
  localparam int LATE = 3;
  localparam int COEF_SAT = 4;
  localparam int EST_SAT = 5;
  localparam int COUNTERS = 6;

  // Error bin outcomes
  localparam int TAKEN = 0;
  localparam int LATE_BIN = 1;
  localparam int FRAMING_BIN = 2;
  localparam int DISCARDED = 3;

  typedef struct packed {
    logic        adapt;
    logic [15:0] mu;
    logic [2:0]  beta;
    logic [15:0] delta;
  } settings_t;

  localparam settings_t DEFAULT_SETTINGS = '{adapt: 1'b1, mu: 16'h1000, beta: 3'd4, delta: 16'h0100};

  function automatic string counter_name(int id);
    case (id)
      TX_FRAMING:  return "TX_FRAMING_COUNT";
      ERR_FRAMING: return "ERR_FRAMING_COUNT";
      SKIP:        return "SKIP_COUNT";
      LATE:        return "LATE_COUNT";
      COEF_SAT:    return "COEF_SAT_COUNT";
      default:     return "EST_SAT_COUNT";
    endcase
  endfunction

  function automatic int counter_address(int id);
    case (id)
      TX_FRAMING:  return 'h08;
      ERR_FRAMING: return 'h09;
      SKIP:        return 'h0A;
      LATE:        return 'h0B;
      COEF_SAT:    return 'h0C;
      default:     return 'h0D;
    endcase
  endfunction

  // Integer helpers

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  function automatic longint sample_i(logic [95:0] word, int antenna);
    return longint'($signed(word[24 * antenna +: 12]));
  endfunction

  function automatic longint sample_q(logic [95:0] word, int antenna);
    return longint'($signed(word[24 * antenna + 12 +: 12]));
  endfunction

  function automatic longint estimate_i(logic [127:0] word, int antenna);
    return longint'($signed(word[32 * antenna +: 16]));
  endfunction

  function automatic longint estimate_q(logic [127:0] word, int antenna);
    return longint'($signed(word[32 * antenna + 16 +: 16]));
  endfunction

  function automatic logic [95:0] pack_sample(logic [95:0] word, int antenna, longint value_i, longint value_q);
    word[24 * antenna +: 12] = value_i[11:0];
    word[24 * antenna + 12 +: 12] = value_q[11:0];
    return word;
  endfunction

  // Power and step

  function automatic longint power_value(int code);
    return longint'(code & 'h7FFF) <<< (code >>> 15);
  endfunction

  function automatic int power_code(longint value);
    int exponent;
    if (value < (longint'(1) <<< 15)) return int'(value);
    exponent = bit_length(value) - 15;
    return (exponent << 15) | int'(value >>> exponent);
  endfunction

  function automatic int step_code(longint power, longint mu, longint delta);
    longint total;
    longint normalized;
    longint product;
    int length;
    int product_length;
    int mantissa;
    int exponent;
    total = power + (delta <<< 16);
    if (total == 0) total = 1;

    // Normalize to 16 bits
    length = bit_length(total);
    if (length <= 16) normalized = total <<< (16 - length);
    else normalized = total >>> (length - 16);

    product = mu * ((longint'(1) <<< 31) / normalized);
    if (product == 0) return STEP_ZERO;

    // Take an 8-bit mantissa
    product_length = bit_length(product);
    if (product_length >= 8) mantissa = int'(product >>> (product_length - 8));
    else mantissa = int'(product <<< (8 - product_length));
    exponent = 16 + length - product_length;

    if (exponent > 30) return STEP_ZERO;
    if (exponent < 0) begin
      exponent = 0;
      mantissa = 255;
    end
    return (exponent << 7) | (mantissa - 128);
  endfunction

  // Gains and update

  function automatic void gain(input int code, input longint x_i, input longint x_q,
                               output longint gain_i, output longint gain_q, output int exponent);
    longint mantissa;
    exponent = code >>> 7;
    if (exponent == 31) begin
      gain_i = 0;
      gain_q = 0;
      return;
    end
    mantissa = longint'(code & 'h7F) + 128;
    gain_i = (mantissa * x_i + 8) >>> 4;
    gain_q = (-(mantissa * x_q) + 8) >>> 4;
  endfunction

  function automatic longint update_part(longint old, longint increment, int exponent, ref bit clamped);
    longint exact;
    longint value;
    if (exponent <= 27) exact = old + (increment <<< (27 - exponent));
    else exact = old + (increment >>> (exponent - 27));
    value = saturate(exact, 32);
    if (value != exact) clamped = 1'b1;
    return value;
  endfunction

  class tralee_ics_model;

    // Settings, with the hold bits of CONTROL[4:1] beside them
    settings_t written;
    settings_t current;
    bit pending;
    bit pending_known;
    longint pending_issued;
    int pending_block;
    settings_t pending_values;
    logic [3:0] written_hold;
    logic [3:0] current_hold;
    logic [3:0] pending_hold;
    bit queued;
    longint queued_issued;
    settings_t queued_values;
    logic [3:0] queued_hold;
    int applied_block;
    string fault;

    // Coefficients, history, powers, steps and error entries
    longint coef_i[2][ANTENNAS][ANTENNAS][BINS];
    longint coef_q[2][ANTENNAS][ANTENNAS][BINS];
    logic [95:0] history[8][BINS];
    int history_block[8];
    int power[ANTENNAS][BINS];
    int step[ANTENNAS][BINS];
    logic [95:0] error_data[16][BINS];
    int error_block[16][BINS];
    int last_taken[BINS];

    // Port side
    int opened;
    int done;
    int tx_expected;
    bit tx_synced;
    int err_block_now;
    int err_expected;
    bit err_discard;
    logic [95:0] slot_data[MAX_SLOTS];
    longint slot_offer[MAX_SLOTS];
    longint slot_accept[MAX_SLOTS];
    bit slot_inserted[MAX_SLOTS];
    logic [127:0] expected[MAX_SLOTS];
    int adapted_slots;

    // Held updates: slots per antenna whose update a hold bit removed, and slots in which only a held
    // coefficient would have saturated
    int held_slots[ANTENNAS];
    int held_saturations;

    // Counter events with their earliest and latest cycle
    int events[COUNTERS];
    longint event_early[COUNTERS][MAX_EVENTS];
    longint event_late[COUNTERS][MAX_EVENTS];

    function new();
      written = DEFAULT_SETTINGS;
      written_hold = 4'd0;
      fault = "";
      core_reset();
    endfunction

    function void core_reset();
      for (int p = 0; p < 2; p++)
        for (int r = 0; r < ANTENNAS; r++)
          for (int t = 0; t < ANTENNAS; t++)
            for (int k = 0; k < BINS; k++) begin
              coef_i[p][r][t][k] = 0;
              coef_q[p][r][t][k] = 0;
            end
      for (int t = 0; t < ANTENNAS; t++)
        for (int k = 0; k < BINS; k++) begin
          power[t][k] = 0;
          step[t][k] = STEP_ZERO;
        end
      for (int b = 0; b < 8; b++) history_block[b] = -100;
      for (int b = 0; b < 16; b++)
        for (int k = 0; k < BINS; k++) error_block[b][k] = -100;
      for (int k = 0; k < BINS; k++) last_taken[k] = -100;
      for (int c = 0; c < COUNTERS; c++) events[c] = 0;
      opened = 0;
      done = 0;
      adapted_slots = 0;
      for (int r = 0; r < ANTENNAS; r++) held_slots[r] = 0;
      held_saturations = 0;
      tx_expected = 0;
      tx_synced = 1'b0;
      err_block_now = -1;
      err_expected = 0;
      err_discard = 1'b1;

      // The core loads the ring's settings again for block 0
      current = written;
      current_hold = written_hold;
      pending = 1'b0;
      queued = 1'b0;
      applied_block = 0;
    endfunction

    function void note_fault(string text);
      if (fault == "") fault = text;
    endfunction

    function void count(int id, longint early, longint late);
      if (events[id] < MAX_EVENTS) begin
        event_early[id][events[id]] = early;
        event_late[id][events[id]] = late;
        events[id]++;
      end
    endfunction

    // Port events

    function void open_slot(logic [95:0] data, longint offer, longint accept, bit inserted);
      if (opened >= MAX_SLOTS) begin
        note_fault("model slot table full");
        return;
      end
      slot_data[opened] = data;
      slot_offer[opened] = offer;
      slot_accept[opened] = accept;
      slot_inserted[opened] = inserted;
      opened++;
    endfunction

    // Complete a short block as soon as the bin with tx_first is offered
    function void transmit_offered(bit first, longint offer);
      if (first && tx_synced && tx_expected != 0) begin
        count(TX_FRAMING, offer, offer);
        for (int k = tx_expected; k < BINS; k++) open_slot('0, offer, offer, 1'b1);
        tx_expected = 0;
      end
    endfunction

    function void transmit(bit first, logic [95:0] data, longint offer, longint accept);
      if (first) begin
        transmit_offered(first, offer);
        tx_synced = 1'b1;
        open_slot(data, offer, accept, 1'b0);
        tx_expected = 1;
      end else if (tx_expected == 0) begin
        if (tx_synced) count(TX_FRAMING, offer, accept);
      end else begin
        open_slot(data, offer, accept, 1'b0);
        tx_expected = (tx_expected + 1) % BINS;
      end
    endfunction

    function int error(bit first, logic [95:0] data, longint accept);
      int k;
      int m;
      bit short_block;
      if (err_discard) return DISCARDED;

      // A bin accepted before its entry opened means err_ready should have been low
      if (error_waits())
        note_fault($sformatf("error bin accepted at cycle %0d with bin %0d of block %0d expected, before its entry opened",
                             accept, err_expected, err_block_now));

      // Place the bin in its error block
      short_block = 1'b0;
      if (first) begin
        if (err_expected != 0) begin
          count(ERR_FRAMING, accept, accept);
          short_block = 1'b1;
        end
        err_block_now++;
        k = 0;
      end else if (err_expected == 0) begin
        count(ERR_FRAMING, accept, accept);
        return FRAMING_BIN;
      end else begin
        k = err_expected;
      end
      err_expected = (k + 1) % BINS;
      m = err_block_now;

      // Judge the deadline, the opening of slot 64(m+3)+k-1
      if (opened - 1 >= (m + 3) * BINS + k - 1) begin
        count(LATE, accept, accept);
        return LATE_BIN;
      end

      // Drop the first bin after a short block while bin 0 still holds the previous block
      if (short_block && last_taken[0] >= 0 && (last_taken[0] + 3) * BINS >= opened) return FRAMING_BIN;

      // An entry still waiting for its slot means err_ready should have been low
      if (last_taken[k] >= 0 && (last_taken[k] + 3) * BINS + k >= opened)
        note_fault($sformatf("error bin %0d of block %0d accepted at cycle %0d while that of block %0d waits",
                             k, m, accept, last_taken[k]));
      last_taken[k] = m;
      error_data[m % 16][k] = data;
      error_block[m % 16][k] = m;
      return TAKEN;
    endfunction

    // Tell whether err_ready is low until the next error bin's entry opens. Bin k of error block m opens once
    // slot 64(m-1)+k has opened. A bin with err_first would start block m+1 at bin 0, which counts only while
    // entry 0 is empty, since with entry 0 busy that bin is dropped.
    function bit error_waits();
      bit entry_zero_busy;
      if (err_discard) return 1'b0;
      if (err_expected != 0 && opened - 1 < (err_block_now - 1) * BINS + err_expected) return 1'b1;
      entry_zero_busy = last_taken[0] >= 0 && (last_taken[0] + 3) * BINS >= opened;
      return opened - 1 < err_block_now * BINS && !entry_zero_busy;
    endfunction

    function void estimate_left(int index);
      if (index == BINS - 1) err_discard = 1'b0;
    endfunction

    // Settings

    function void settings_written(settings_t values, logic [3:0] hold, longint cycle, bit core_in_reset);
      written = values;
      written_hold = hold;
      if (core_in_reset) return;

      // Settings captured before the first slot apply from block 0
      if (opened == 0 && !pending) begin
        current = values;
        current_hold = hold;
        return;
      end
      if (!pending) begin
        pending = 1'b1;
        pending_known = 1'b0;
        pending_issued = cycle;
      end
      pending_values = values;
      pending_hold = hold;
    endfunction

    // Queue settings sent after a change that the core has already captured. The bench queues them only where
    // they reach the core after the bin 0 slot that applies that change, so they apply one block later.
    function void settings_after(settings_t values, logic [3:0] hold, longint cycle);
      if (!pending) begin
        settings_written(values, hold, cycle, 1'b0);
        return;
      end
      written = values;
      written_hold = hold;
      queued = 1'b1;
      queued_issued = cycle;
      queued_values = values;
      queued_hold = hold;
    endfunction

    // Return the full block number of an APPLIED_BLOCK reading
    function int full_block(int low16);
      int base;
      base = (opened / BINS) & ~'hFFFF;
      return base | (low16 & 'hFFFF);
    endfunction

    function void settings_applied(int block);
      pending_known = 1'b1;
      pending_block = block;
      applied_block = block;
    endfunction

    // Return the first block whose bin 0 was accepted at or after a cycle
    function int first_block_after(longint cycle);
      for (int s = 0; s < opened; s += BINS)
        if (slot_accept[s] >= cycle) return s / BINS;
      return (opened + BINS - 1) / BINS;
    endfunction

    // Slot work

    // Stop at a bin 0 while the block of a settings change is unknown. A bin 0 accepted up to 32 cycles
    // before the write counts too, because its slot can start after the core has captured the write.
    function bit halted();
      if (done >= opened || (done % BINS) != 0 || !pending) return 1'b0;
      if (pending_known) return 1'b0;
      return slot_accept[done] >= pending_issued - 32;
    endfunction

    function void process();
      while (done < opened && !halted()) begin
        if ((done % BINS) == 0 && pending && pending_known) begin
          if (done / BINS > pending_block)
            note_fault($sformatf("settings applied from block %0d, after the model had passed it", pending_block));
          if (done / BINS >= pending_block) begin
            current = pending_values;
            current_hold = pending_hold;
            pending = 1'b0;

            // Open the queued change, whose block the bench resolves next
            if (queued) begin
              pending = 1'b1;
              pending_known = 1'b0;
              pending_issued = queued_issued;
              pending_values = queued_values;
              pending_hold = queued_hold;
              queued = 1'b0;
            end
          end
        end
        slot_work(done);
        done++;
      end
    endfunction

    function logic [95:0] history_bin(int block, int k);
      if (block < 0 || history_block[block % 8] != block) return '0;
      return history[block % 8][k];
    endfunction

    function void slot_work(int s);
      int n;
      int k;
      logic [95:0] x;
      logic [95:0] previous;
      logic [95:0] delayed[2];
      logic [95:0] e;
      logic [127:0] word;
      bit clamped;
      bit held_clamped;
      bit have_error;
      longint total_i;
      longint total_q;
      longint w_i;
      longint w_q;
      longint x_i;
      longint x_q;
      longint value;
      longint gain_i[2][ANTENNAS];
      longint gain_q[2][ANTENNAS];
      int gain_exponent[2][ANTENNAS];
      longint product_i;
      longint product_q;
      longint target;
      longint smoothed;

      n = s / BINS;
      k = s % BINS;
      x = slot_data[s];
      previous = history_bin(n - 1, k);

      // Form the estimate
      word = '0;
      clamped = 1'b0;
      for (int r = 0; r < ANTENNAS; r++) begin
        total_i = 0;
        total_q = 0;
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < ANTENNAS; t++) begin
            w_i = coef_i[p][r][t][k] >>> 16;
            w_q = coef_q[p][r][t][k] >>> 16;
            x_i = (p == 0) ? sample_i(x, t) : sample_i(previous, t);
            x_q = (p == 0) ? sample_q(x, t) : sample_q(previous, t);
            total_i += w_i * x_i - w_q * x_q;
            total_q += w_i * x_q + w_q * x_i;
          end
        value = (total_i + (1 << 13)) >>> 14;
        if (saturate(value, 16) != value) clamped = 1'b1;
        word[32 * r +: 16] = saturate(value, 16);
        value = (total_q + (1 << 13)) >>> 14;
        if (saturate(value, 16) != value) clamped = 1'b1;
        word[32 * r + 16 +: 16] = saturate(value, 16);
      end
      expected[s] = word;
      if (clamped) count(EST_SAT, slot_offer[s], slot_accept[s]);

      // Retire the error entry of block n-3 and update
      if (n >= 3) begin
        have_error = error_block[(n - 3) % 16][k] == n - 3;
        e = error_data[(n - 3) % 16][k];
        error_block[(n - 3) % 16][k] = -100;
        if (!have_error) begin
          count(SKIP, slot_offer[s], slot_accept[s]);
        end else if (current.adapt) begin
          delayed[0] = history_bin(n - 3, k);
          delayed[1] = history_bin(n - 4, k);
          for (int p = 0; p < 2; p++)
            for (int t = 0; t < ANTENNAS; t++)
              gain(step[t][k], sample_i(delayed[p], t), sample_q(delayed[p], t),
                   gain_i[p][t], gain_q[p][t], gain_exponent[p][t]);
          clamped = 1'b0;
          held_clamped = 1'b0;
          for (int p = 0; p < 2; p++)
            for (int r = 0; r < ANTENNAS; r++)
              for (int t = 0; t < ANTENNAS; t++) begin
                product_i = gain_i[p][t] * sample_i(e, r) - gain_q[p][t] * sample_q(e, r);
                product_q = gain_i[p][t] * sample_q(e, r) + gain_q[p][t] * sample_i(e, r);

                // Leave a held antenna's coefficients alone, but note whether its update would have clamped
                if (current_hold[r]) begin
                  void'(update_part(coef_i[p][r][t][k], product_i, gain_exponent[p][t], held_clamped));
                  void'(update_part(coef_q[p][r][t][k], product_q, gain_exponent[p][t], held_clamped));
                end else begin
                  coef_i[p][r][t][k] = update_part(coef_i[p][r][t][k], product_i, gain_exponent[p][t], clamped);
                  coef_q[p][r][t][k] = update_part(coef_q[p][r][t][k], product_q, gain_exponent[p][t], clamped);
                end
              end
          if (clamped) count(COEF_SAT, slot_offer[s], slot_accept[s]);
          if (held_clamped && !clamped) held_saturations++;
          for (int r = 0; r < ANTENNAS; r++)
            if (current_hold[r]) held_slots[r]++;
          if (current_hold != 4'hF) adapted_slots++;
        end
      end

      // Write history
      if (history_block[n % 8] != n) begin
        history_block[n % 8] = n;
        for (int j = 0; j < BINS; j++) history[n % 8][j] = '0;
      end
      history[n % 8][k] = x;

      // Smooth power and form the step
      for (int t = 0; t < ANTENNAS; t++) begin
        x_i = sample_i(x, t);
        x_q = sample_q(x, t);
        target = (x_i * x_i + x_q * x_q) <<< 16;
        value = power_value(power[t][k]);
        smoothed = value + ((target - value) >>> current.beta);
        power[t][k] = power_code(smoothed);
        step[t][k] = step_code(smoothed, longint'(current.mu), longint'(current.delta));
      end
    endfunction

    // Counter bounds for a snapshot taken between two cycles

    function void counter_bounds(int id, longint request, longint response, longint slack,
                                 output longint low, output longint high);
      low = 0;
      high = 0;
      for (int j = 0; j < events[id]; j++) begin
        if (event_late[id][j] + slack <= request) low++;
        if (event_early[id][j] <= response) high++;
      end
      if (low > COUNTER_MAX) low = COUNTER_MAX;
      if (high > COUNTER_MAX) high = COUNTER_MAX;
    endfunction

    function void block_bounds(longint request, longint response, longint slack,
                               output longint low, output longint high);
      low = 0;
      high = 0;
      for (int s = 0; s < opened; s++) begin
        if (slot_accept[s] + slack <= request) low = s / BINS;
        if (slot_offer[s] <= response) high = s / BINS;
      end
    endfunction

  endclass

endpackage
