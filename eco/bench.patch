diff --git a/design.json b/design.json
index 3efa77b..f2eb7ea 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,15 @@
       "+test=ring +seed=9",
       "+test=fullscale +seed=10",
       "+test=vectors",
-      "+test=ring +seed=11 +ring_phase_ns=37"
+      "+test=ring +seed=11 +ring_phase_ns=37",
+      "+test=hold_antennas +seed=12",
+      "+test=hold_change +seed=13",
+      "+test=hold_adapt +seed=14",
+      "+test=hold_core_reset +seed=15",
+      "+test=hold_ring_reset +seed=16",
+      "+test=hold_register +seed=17",
+      "+test=hold_counters +seed=18",
+      "+test=hold_clear"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/tests/test_hold.py b/model/tests/test_hold.py
new file mode 100644
index 0000000..23b94ce
--- /dev/null
+++ b/model/tests/test_hold.py
@@ -0,0 +1,225 @@
+"""Tralee-ICS adaptation hold tests"""
+
+import random
+import sys
+from pathlib import Path
+
+import pytest
+
+MODEL_DIR = Path(__file__).resolve().parents[1]
+sys.path.insert(0, str(MODEL_DIR))
+
+import tralee_ics_model as ics  # noqa: E402
+
+BINS = ics.BINS
+DEFAULT = tuple(ics.DEFAULT_SETTINGS)
+
+
+# Traffic helpers
+
+def random_bin(rng, amplitude=2047, antennas=ics.HOLD_ALL):
+    return tuple(
+        (rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) if (antennas >> a) & 1 else (0, 0)
+        for a in range(4)
+    )
+
+
+def random_blocks(rng, count, amplitude=2047, antennas=ics.HOLD_ALL):
+    return [[random_bin(rng, amplitude, antennas) for k in range(BINS)] for n in range(count)]
+
+
+def block_events(transmit, errors, blocks):
+    """Return the events of the given transmit blocks, each bin followed by error bin k of block n-2."""
+    events = []
+    for n in blocks:
+        for k, samples in enumerate(transmit[n]):
+            events.append(("tx", int(k == 0), samples))
+            events.append(("est",))
+            if 0 <= n - 2 < len(errors) and errors[n - 2][k] is not None:
+                events.append(("err", int(k == 0), errors[n - 2][k]))
+    return events
+
+
+def coefficients_of(model, r):
+    state = model.state()
+    return [[[state.coefficients[p][r][t][k] for k in range(BINS)] for t in range(4)] for p in range(2)]
+
+
+def samples_of(estimates, r):
+    return [estimate.samples[r] for estimate in estimates]
+
+
+def traffic(seed, blocks, errors=None, amplitude=2047):
+    rng = random.Random(seed)
+    transmit = random_blocks(rng, blocks, 600)
+    return transmit, random_blocks(rng, errors or blocks - 2, amplitude)
+
+
+# Hold bits
+
+def test_clear_hold_bits_give_the_release_model():
+    transmit, errors = traffic(40, 7)
+    reference = ics.TraleeIcsModel()
+    expected = reference.run(block_events(transmit, errors, range(7)))
+    model = ics.TraleeIcsModel()
+    model.settings(*DEFAULT, block=0, hold=0b1111)
+    produced = model.run(block_events(transmit, errors, range(2)))
+    model.settings(*DEFAULT, block=2, hold=0)
+    produced += model.run(block_events(transmit, errors, range(2, 7)))
+    assert [e.word for e in produced] == [e.word for e in expected]
+    assert model.state() == reference.state()
+    assert model.counters() == reference.counters()
+    print("hold clear: 448 estimates, state and counters as without the bits")
+
+
+@pytest.mark.parametrize("hold", [0b0001, 0b0010, 0b0100, 0b1000, 0b1111])
+def test_held_antennas_keep_their_coefficients(hold):
+    transmit, errors = traffic(41, 7)
+    reference = ics.TraleeIcsModel()
+    expected = reference.run(block_events(transmit, errors, range(7)))
+    model = ics.TraleeIcsModel()
+    produced = model.run(block_events(transmit, errors, range(4)))
+    frozen = [coefficients_of(model, r) for r in range(4)]
+
+    # Hold from block 4 to block 5, then release for block 6
+    model.settings(*DEFAULT, block=4, hold=hold)
+    produced += model.run(block_events(transmit, errors, range(4, 6)))
+    for r in range(4):
+        if (hold >> r) & 1:
+            assert coefficients_of(model, r) == frozen[r], r
+        else:
+            assert coefficients_of(model, r) != frozen[r], r
+    model.settings(*DEFAULT, block=6, hold=0)
+    produced += model.run(block_events(transmit, errors, range(6, 7)))
+
+    # The other antennas adapt as before, and powers and steps do not see the bits
+    state = model.state()
+    for r in range(4):
+        same = samples_of(produced, r) == samples_of(expected, r)
+        assert same != bool((hold >> r) & 1), r
+        assert (coefficients_of(model, r) == coefficients_of(reference, r)) == same, r
+    assert state.powers == reference.state().powers
+    assert state.steps == reference.state().steps
+    assert produced[: 5 * BINS] == expected[: 5 * BINS]
+    print(f"hold {hold:04b}: held antennas frozen for blocks 4 and 5, the others as without the bits")
+
+
+def test_hold_applies_from_its_block_only():
+    transmit, errors = traffic(42, 8)
+    model = ics.TraleeIcsModel()
+    model.run(block_events(transmit, errors, range(5)))
+
+    # Written while block 5 is in progress, applied from block 6 as APPLIED_BLOCK states
+    model.run(block_events(transmit, errors, [5])[:60])
+    model.settings(*DEFAULT, block=6, hold=0b0100)
+    model.run(block_events(transmit, errors, [5])[60:])
+    after_5 = coefficients_of(model, 2)
+    model.run(block_events(transmit, errors, [6]))
+    assert coefficients_of(model, 2) == after_5
+
+    # Block 5 adapted antenna 2 with the bits that applied to it
+    other = ics.TraleeIcsModel()
+    other.run(block_events(transmit, errors, range(5)))
+    before_5 = coefficients_of(other, 2)
+    assert after_5 != before_5
+    print("hold written in block 5: block 5 adapts antenna 2, block 6 holds it")
+
+
+def test_hold_with_adapt_clear_then_set():
+    transmit, errors = traffic(43, 8)
+    model = ics.TraleeIcsModel()
+    model.run(block_events(transmit, errors, range(3)))
+    start = [coefficients_of(model, r) for r in range(4)]
+
+    # ADAPT clear with antennas 1 and 3 held: nothing adapts in block 3
+    model.settings(0, 0x1000, 4, 0x0100, block=3, hold=0b1010)
+    model.run(block_events(transmit, errors, [3]))
+    assert [coefficients_of(model, r) for r in range(4)] == start
+
+    # ADAPT set with the same bits: antennas 0 and 2 adapt in block 4
+    model.settings(1, 0x1000, 4, 0x0100, block=4, hold=0b1010)
+    model.run(block_events(transmit, errors, [4]))
+    after = [coefficients_of(model, r) for r in range(4)]
+    assert after[1] == start[1] and after[3] == start[3]
+    assert after[0] != start[0] and after[2] != start[2]
+    assert model.counters()["SKIP_COUNT"] == 0
+    print("hold with ADAPT clear: nothing adapts, then antennas 0 and 2 alone")
+
+
+def test_all_held_slots_still_retire_and_count_skips():
+    transmit, errors = traffic(44, 7)
+    short = [list(block) for block in errors]
+    short[2][40:] = [None] * 24
+    model = ics.TraleeIcsModel()
+    model.settings(*DEFAULT, block=0, hold=ics.HOLD_ALL)
+    model.run(block_events(transmit, short, range(7)))
+    state = model.state()
+    assert all(w == (0, 0) for p in state.coefficients for r in p for t in r for w in t)
+    counters = model.counters()
+    assert counters["SKIP_COUNT"] == 24
+    assert counters["COEF_SAT_COUNT"] == 0
+    assert counters["ERR_FRAMING_COUNT"] == 1
+
+    # A reference without the bits skips the same slots
+    reference = ics.TraleeIcsModel()
+    reference.run(block_events(transmit, short, range(7)))
+    assert reference.counters()["SKIP_COUNT"] == 24
+    print("all held: no coefficient moves, 24 skips counted as without the bits")
+
+
+def test_saturation_counts_only_antennas_that_adapt():
+    # Error on antennas 0 and 1 alone, with steps large enough that every update of them clamps
+    rng = random.Random(45)
+    transmit = random_blocks(rng, 6, 600)
+    errors = random_blocks(rng, 4, 2047, antennas=0b0011)
+    counts = {}
+    for hold in (0b0000, 0b0011, 0b1100, 0b0001):
+        model = ics.TraleeIcsModel()
+        model.settings(1, 0xFFFF, 0, 0, block=0, hold=hold)
+        model.run(block_events(transmit, errors, range(6)))
+        counts[hold] = model.counters()["COEF_SAT_COUNT"]
+    print(f"saturation by hold bits: {counts}")
+    assert counts[0b0000] > BINS
+    assert counts[0b0011] == 0
+    assert counts[0b1100] == counts[0b0000]
+    assert 0 < counts[0b0001] <= counts[0b0000]
+
+
+def test_core_reset_keeps_the_written_bits():
+    transmit, errors = traffic(46, 6)
+    model = ics.TraleeIcsModel()
+    model.run(block_events(transmit, errors, range(2)))
+    model.settings(*DEFAULT, block=2, hold=0b1001)
+    model.run(block_events(transmit, errors, range(2, 4)))
+
+    # After a core reset the ring's bits apply from block 0
+    model.core_reset()
+    model.run(block_events(transmit, errors, range(6)))
+    reference = ics.TraleeIcsModel()
+    reference.settings(*DEFAULT, block=0, hold=0b1001)
+    reference.run(block_events(transmit, errors, range(6)))
+    assert model.state() == reference.state()
+    assert coefficients_of(model, 0) == coefficients_of(ics.TraleeIcsModel(), 0)
+    assert coefficients_of(model, 1) != coefficients_of(ics.TraleeIcsModel(), 1)
+    print("core reset: hold bits 1001 apply again from block 0")
+
+
+def test_hold_in_event_list():
+    transmit, errors = traffic(47, 6)
+    events = block_events(transmit, errors, range(4))
+    events.append(("settings", 1, 0x1000, 4, 0x0100, 4, 0b0110))
+    events += block_events(transmit, errors, range(4, 6))
+    model = ics.TraleeIcsModel()
+    model.run(events)
+    other = ics.TraleeIcsModel()
+    other.run(block_events(transmit, errors, range(4)))
+    held = [coefficients_of(other, r) for r in range(4)]
+    assert [coefficients_of(model, r) == held[r] for r in range(4)] == [False, True, True, False]
+    print("event list: hold bits 0110 from block 4 hold antennas 1 and 2")
+
+
+@pytest.mark.parametrize("hold", [-1, 16, 0x1F])
+def test_invalid_hold_bits_are_refused(hold):
+    model = ics.TraleeIcsModel()
+    with pytest.raises(ics.ModelError):
+        model.settings(*DEFAULT, block=0, hold=hold)
diff --git a/model/tralee_ics_model.py b/model/tralee_ics_model.py
index 6a20ef6..2a15829 100644
--- a/model/tralee_ics_model.py
+++ b/model/tralee_ics_model.py
@@ -13,6 +13,7 @@ COEFFICIENT_BITS = 32
 ACCUMULATOR_BITS = 32
 COUNTER_MAX = 0xFFFF
 STEP_ZERO = 31 << 7
+HOLD_ALL = (1 << ANTENNAS) - 1
 ZERO_BIN = ((0, 0),) * ANTENNAS
 HISTORY_BLOCKS = 4
 
@@ -280,6 +281,7 @@ class TraleeIcsModel:
 
     def __init__(self):
         self._written = DEFAULT_SETTINGS
+        self._written_hold = 0
         self.core_reset()
 
     # Events
@@ -296,8 +298,8 @@ class TraleeIcsModel:
         self._deferred = {}
         self._outbox = deque()
 
-        # Keep the ring's settings, which the core loads again for block 0
-        self._schedule = [(0, self._written)]
+        # Keep the ring's settings and hold bits, which the core loads again for block 0
+        self._schedule = [(0, self._written, self._written_hold)]
         self._flushed_block = -1
 
         self._block = -1
@@ -377,21 +379,28 @@ class TraleeIcsModel:
             self._err_discard = False
         return leaving
 
-    def settings(self, adapt, mu, beta, delta, block):
-        """Apply settings from transmit block `block` on (as read from APPLIED_BLOCK)."""
+    def settings(self, adapt, mu, beta, delta, block, hold=0):
+        """Apply settings from transmit block `block` on (as read from APPLIED_BLOCK).
+
+        `hold` is CONTROL[4:1]: bit r holds the coefficients of receive antenna r.
+        """
         values = Settings(int(adapt), int(mu), int(beta), int(delta))
+        hold = int(hold)
         if values.adapt not in (0, 1) or not 0 <= values.beta <= 7:
             raise ModelError(f"invalid settings {values}")
         if not 0 <= values.mu <= 0xFFFF or not 0 <= values.delta <= 0xFFFF:
             raise ModelError(f"invalid settings {values}")
+        if not 0 <= hold <= HOLD_ALL:
+            raise ModelError(f"invalid hold bits {hold:#x}")
         if block < self._schedule[-1][0]:
             raise ModelError(f"settings for block {block} after settings for block {self._schedule[-1][0]}")
 
         # Reject settings for a block whose update and power work is already done
         if block <= self._flushed_block:
             raise ModelError(f"settings for block {block} arrive after its slots were evaluated")
-        self._schedule.append((block, values))
+        self._schedule.append((block, values, hold))
         self._written = values
+        self._written_hold = hold
 
     def run(self, events):
         """Apply a list of event tuples and return every estimate produced."""
@@ -437,10 +446,11 @@ class TraleeIcsModel:
         self._counters[name] = min(self._counters[name] + 1, COUNTER_MAX)
 
     def _settings_for(self, block):
-        for start, values in reversed(self._schedule):
+        """Return the settings and hold bits that apply to a block."""
+        for start, values, hold in reversed(self._schedule):
             if start <= block:
-                return values
-        return self._schedule[0][1]
+                return values, hold
+        return self._schedule[0][1:]
 
     def _history_bin(self, block, k):
         return self._history[block % HISTORY_BLOCKS][k]
@@ -488,14 +498,16 @@ class TraleeIcsModel:
         if item is None:
             return
         n, x, error, delayed = item
-        values = self._settings_for(n)
+        values, hold = self._settings_for(n)
 
-        # Update the coefficients
+        # Update the coefficients of every receive antenna that is not held
         if error is not None and values.adapt:
             gains = [[gain(self.steps[t][k], delayed[p][t]) for t in range(ANTENNAS)] for p in range(PARTITIONS)]
             clamped = False
             for p in range(PARTITIONS):
                 for r in range(ANTENNAS):
+                    if (hold >> r) & 1:
+                        continue
                     for t in range(ANTENNAS):
                         w, hit = update(self.coefficients[p][r][t][k], gains[p][t], error[r])
                         self.coefficients[p][r][t][k] = w
diff --git a/tb/tralee_ics_model_pkg.sv b/tb/tralee_ics_model_pkg.sv
index e3f278f..11e6ca5 100644
--- a/tb/tralee_ics_model_pkg.sv
+++ b/tb/tralee_ics_model_pkg.sv
@@ -173,7 +173,7 @@ package tralee_ics_model_pkg;
 
   class tralee_ics_model;
 
-    // Settings
+    // Settings, with the hold bits of CONTROL[4:1] beside them
     settings_t written;
     settings_t current;
     bit pending;
@@ -181,6 +181,9 @@ package tralee_ics_model_pkg;
     longint pending_issued;
     int pending_block;
     settings_t pending_values;
+    logic [3:0] written_hold;
+    logic [3:0] current_hold;
+    logic [3:0] pending_hold;
     int applied_block;
     string fault;
 
@@ -210,6 +213,11 @@ package tralee_ics_model_pkg;
     logic [127:0] expected[MAX_SLOTS];
     int adapted_slots;
 
+    // Held updates: slots per antenna whose update a hold bit removed, and slots in which only a held
+    // coefficient would have saturated
+    int held_slots[ANTENNAS];
+    int held_saturations;
+
     // Counter events with their earliest and latest cycle
     int events[COUNTERS];
     longint event_early[COUNTERS][MAX_EVENTS];
@@ -217,6 +225,7 @@ package tralee_ics_model_pkg;
 
     function new();
       written = DEFAULT_SETTINGS;
+      written_hold = 4'd0;
       fault = "";
       core_reset();
     endfunction
@@ -242,6 +251,8 @@ package tralee_ics_model_pkg;
       opened = 0;
       done = 0;
       adapted_slots = 0;
+      for (int r = 0; r < ANTENNAS; r++) held_slots[r] = 0;
+      held_saturations = 0;
       tx_expected = 0;
       tx_synced = 1'b0;
       err_block_now = -1;
@@ -250,6 +261,7 @@ package tralee_ics_model_pkg;
 
       // The core loads the ring's settings again for block 0
       current = written;
+      current_hold = written_hold;
       pending = 1'b0;
       applied_block = 0;
     endfunction
@@ -352,13 +364,15 @@ package tralee_ics_model_pkg;
 
     // Settings
 
-    function void settings_written(settings_t values, longint cycle, bit core_in_reset);
+    function void settings_written(settings_t values, logic [3:0] hold, longint cycle, bit core_in_reset);
       written = values;
+      written_hold = hold;
       if (core_in_reset) return;
 
       // Settings captured before the first slot apply from block 0
       if (opened == 0 && !pending) begin
         current = values;
+        current_hold = hold;
         return;
       end
       if (!pending) begin
@@ -367,6 +381,7 @@ package tralee_ics_model_pkg;
         pending_issued = cycle;
       end
       pending_values = values;
+      pending_hold = hold;
     endfunction
 
     // Return the full block number of an APPLIED_BLOCK reading
@@ -406,6 +421,7 @@ package tralee_ics_model_pkg;
             note_fault($sformatf("settings applied from block %0d, after the model had passed it", pending_block));
           if (done / BINS >= pending_block) begin
             current = pending_values;
+            current_hold = pending_hold;
             pending = 1'b0;
           end
         end
@@ -428,6 +444,7 @@ package tralee_ics_model_pkg;
       logic [95:0] e;
       logic [127:0] word;
       bit clamped;
+      bit held_clamped;
       bit have_error;
       longint total_i;
       longint total_q;
@@ -489,16 +506,27 @@ package tralee_ics_model_pkg;
               gain(step[t][k], sample_i(delayed[p], t), sample_q(delayed[p], t),
                    gain_i[p][t], gain_q[p][t], gain_exponent[p][t]);
           clamped = 1'b0;
+          held_clamped = 1'b0;
           for (int p = 0; p < 2; p++)
             for (int r = 0; r < ANTENNAS; r++)
               for (int t = 0; t < ANTENNAS; t++) begin
                 product_i = gain_i[p][t] * sample_i(e, r) - gain_q[p][t] * sample_q(e, r);
                 product_q = gain_i[p][t] * sample_q(e, r) + gain_q[p][t] * sample_i(e, r);
-                coef_i[p][r][t][k] = update_part(coef_i[p][r][t][k], product_i, gain_exponent[p][t], clamped);
-                coef_q[p][r][t][k] = update_part(coef_q[p][r][t][k], product_q, gain_exponent[p][t], clamped);
+
+                // Leave a held antenna's coefficients alone, but note whether its update would have clamped
+                if (current_hold[r]) begin
+                  void'(update_part(coef_i[p][r][t][k], product_i, gain_exponent[p][t], held_clamped));
+                  void'(update_part(coef_q[p][r][t][k], product_q, gain_exponent[p][t], held_clamped));
+                end else begin
+                  coef_i[p][r][t][k] = update_part(coef_i[p][r][t][k], product_i, gain_exponent[p][t], clamped);
+                  coef_q[p][r][t][k] = update_part(coef_q[p][r][t][k], product_q, gain_exponent[p][t], clamped);
+                end
               end
           if (clamped) count(COEF_SAT, slot_offer[s], slot_accept[s]);
-          adapted_slots++;
+          if (held_clamped && !clamped) held_saturations++;
+          for (int r = 0; r < ANTENNAS; r++)
+            if (current_hold[r]) held_slots[r]++;
+          if (current_hold != 4'hF) adapted_slots++;
         end
       end
 
diff --git a/tb/tralee_ics_tb.sv b/tb/tralee_ics_tb.sv
index 3215aab..cebab26 100644
--- a/tb/tralee_ics_tb.sv
+++ b/tb/tralee_ics_tb.sv
@@ -25,9 +25,10 @@ module tralee_ics_tb;
     16'h1F00, 16'h2100, 16'h2300, 16'h2500, 16'h2700, 16'h2900, 16'h2B00, 16'h2D00, 16'h2F00
   };
 
-  // Error spectra: the closed loop, or full-scale random bins
+  // Error spectra: the closed loop, full-scale random bins, or full-scale bins on some receive antennas
   localparam int ERRORS_CLOSED_LOOP = 0;
   localparam int ERRORS_FULL_SCALE = 1;
+  localparam int ERRORS_MASKED = 2;
 
   // Transmit data patterns
   localparam int PATTERN_RANDOM = 0;
@@ -64,6 +65,7 @@ module tralee_ics_tb;
   localparam int ADDRESS_STATUS = 'h06;
   localparam int ADDRESS_BLOCK_COUNT = 'h07;
   localparam logic [15:0] BLOCK_ID = 16'h7A1C;
+  localparam logic [15:0] CONTROL_MASK = 16'h001F;
 
   // Ports
   logic core_clk;
@@ -206,6 +208,7 @@ module tralee_ics_tb;
   int err_accept_outcomes[$];
   longint err_excused_edge;
   int err_pending_slot;
+  logic [3:0] err_masks[256];
 
   // Leakage channel, in the coefficient scale of 2^14
   longint channel_i[2][4][4][64];
@@ -550,6 +553,15 @@ module tralee_ics_tb;
     return word;
   endfunction
 
+  // Draw full-scale error samples for the receive antennas of the mask, zero for the others
+  function automatic logic [95:0] masked_error_bin(logic [3:0] mask);
+    logic [95:0] word;
+    word = '0;
+    for (int r = 0; r < 4; r++)
+      if (mask[r]) word = pack_sample(word, r, random_range(-2048, 2047), random_range(-2048, 2047));
+    return word;
+  endfunction
+
   function automatic void add_error_energy(logic [95:0] word);
     for (int r = 0; r < 4; r++)
       block_energy += sample_i(word, r) * sample_i(word, r) + sample_q(word, r) * sample_q(word, r);
@@ -599,7 +611,8 @@ module tralee_ics_tb;
     if (vector_mode) begin
       item = vector_err[s];
     end else begin
-      word = (err_pattern == ERRORS_FULL_SCALE) ? random_bin(2047) : closed_loop_error(error_block, error_bin);
+      if (err_pattern == ERRORS_MASKED) word = masked_error_bin(err_masks[error_block % 256]);
+      else word = (err_pattern == ERRORS_FULL_SCALE) ? random_bin(2047) : closed_loop_error(error_block, error_bin);
       add_error_energy(word);
       item = {error_bin == 0, word};
     end
@@ -674,6 +687,7 @@ module tralee_ics_tb;
     tx_ready_seen = 1'b0;
     tx_offer_seen = 1'b0;
     model.current = model.written;
+    model.current_hold = model.written_hold;
     if (trace)
       $display("TRACE settings %0d %0d %0d %0d 0", model.current.adapt, model.current.mu, model.current.beta,
                model.current.delta);
@@ -1000,6 +1014,10 @@ module tralee_ics_tb;
     return values;
   endfunction
 
+  function automatic logic [3:0] hold_of_registers();
+    return ring_registers[ADDRESS_CONTROL][4:1];
+  endfunction
+
   function automatic void default_ring_registers();
     ring_registers[ADDRESS_ID] = BLOCK_ID;
     ring_registers[ADDRESS_CONTROL] = 16'h0001;
@@ -1010,7 +1028,7 @@ module tralee_ics_tb;
 
   function automatic logic [15:0] register_mask(int address);
     case (address)
-      ADDRESS_CONTROL: return 16'h0001;
+      ADDRESS_CONTROL: return CONTROL_MASK;
       ADDRESS_BETA: return 16'h0007;
       default: return 16'hFFFF;
     endcase
@@ -1035,7 +1053,7 @@ module tralee_ics_tb;
     if (flit[31:30] == WRITE_REQUEST) begin
       if (address >= ADDRESS_CONTROL && address <= ADDRESS_DELTA) begin
         ring_registers[address] = flit[15:0] & register_mask(address);
-        model.settings_written(settings_of_registers(), edge_count, !core_rst_n);
+        model.settings_written(settings_of_registers(), hold_of_registers(), edge_count, !core_rst_n);
         if (trace && core_rst_n && model.opened == 0 && !model.pending)
           $display("TRACE settings %0d %0d %0d %0d 0", model.current.adapt, model.current.mu, model.current.beta,
                    model.current.delta);
@@ -1109,7 +1127,7 @@ module tralee_ics_tb;
         ring_paired = ring_accepted;
         ring_out_waiting = 1'b0;
         default_ring_registers();
-        model.settings_written(settings_of_registers(), edge_count, !core_rst_n);
+        model.settings_written(settings_of_registers(), hold_of_registers(), edge_count, !core_rst_n);
       end
       return;
     end
@@ -1302,7 +1320,7 @@ module tralee_ics_tb;
     end
     last_response = -1;
     if (values.adapt != ring_registers[ADDRESS_CONTROL][0]) begin
-      ring_write(ADDRESS_CONTROL, {15'd0, values.adapt}, response);
+      ring_write(ADDRESS_CONTROL, {11'd0, hold_of_registers(), values.adapt}, response);
       last_response = response;
     end
     if (values.mu != ring_registers[ADDRESS_MU]) begin
@@ -1323,7 +1341,7 @@ module tralee_ics_tb;
 
   // Run steps
 
-  task automatic start_block(settings_t values);
+  task automatic start_block(settings_t values, logic [3:0] hold = 4'd0);
     longint response;
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
@@ -1338,7 +1356,7 @@ module tralee_ics_tb;
     repeat (4) @(posedge ring_clk);
 
     // Settings written during core reset apply from block 0
-    if (values.adapt != 1'b1) ring_write(ADDRESS_CONTROL, {15'd0, values.adapt}, response);
+    if (values.adapt != 1'b1 || hold != 4'd0) ring_write(ADDRESS_CONTROL, {11'd0, hold, values.adapt}, response);
     if (values.mu != 16'h1000) ring_write(ADDRESS_MU, values.mu, response);
     if (values.beta != 3'd4) ring_write(ADDRESS_BETA, {13'd0, values.beta}, response);
     if (values.delta != 16'h0100) ring_write(ADDRESS_DELTA, values.delta, response);
@@ -2191,6 +2209,355 @@ module tralee_ics_tb;
     check_vector_counters({prefix, ".txt"});
   endtask
 
+  // Hold bits
+
+  function automatic void report_holds();
+    $display("%s: updates held per receive antenna %0d %0d %0d %0d, %0d slots in which only a held coefficient would have saturated",
+             test_name, model.held_slots[0], model.held_slots[1], model.held_slots[2], model.held_slots[3],
+             model.held_saturations);
+  endfunction
+
+  // Check a held update count that the stimulus was built to give
+  function automatic void expect_held(int antenna, int count);
+    if (model.held_slots[antenna] != count)
+      report($sformatf("stimulus held %0d updates of receive antenna %0d where %0d were planned",
+                       model.held_slots[antenna], antenna, count));
+  endfunction
+
+  // Write CONTROL, read it back and give the model the block from which it applies
+  task automatic write_control(logic [15:0] value, bit hold_traffic);
+    longint response;
+    if (hold_traffic) begin
+      tx_allow = tx_accepts + (tx_busy ? 1 : 0);
+      wait_transmit_idle();
+    end
+    ring_write(ADDRESS_CONTROL, value, response);
+    tx_allow = 64'h7FFF_FFFF_FFFF_FFFF;
+    read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, "CONTROL");
+    if (core_rst_n) resolve_settings(response);
+  endtask
+
+  // Write CONTROL early in the block before the one from which it must apply
+  task automatic control_from_block(int block, logic [15:0] value);
+    wait_slots((block - 1) * BINS + 5);
+    $display("%s: CONTROL 0x%04h written in block %0d", test_name, value, block - 1);
+    write_control(value, 1'b1);
+    if (model.applied_block != block)
+      report($sformatf("CONTROL 0x%04h applies from block %0d, not from block %0d", value, model.applied_block,
+                       block));
+  endtask
+
+  // Write CONTROL with traffic running and check that it applies from the bin 0 after the block in progress
+  task automatic control_mid_block(logic [15:0] value, output longint latency);
+    longint response;
+    int block;
+    int first_bin;
+    int last_bin;
+    block = (model.opened - 1) / BINS;
+    first_bin = (model.opened - 1) % BINS;
+    ring_write(ADDRESS_CONTROL, value, response);
+    latency = response - ring_in_edge[ring_accepted - 1];
+    last_bin = model.opened - 1 - block * BINS;
+    $display("%s: CONTROL 0x%04h written from bin %0d to bin %0d of block %0d", test_name, value, first_bin,
+             last_bin, block);
+    if (first_bin < 2 || last_bin >= BINS - 2) bench_fail("the CONTROL write did not fall inside one block");
+    resolve_settings(response);
+    if (model.applied_block != block + 1)
+      report($sformatf("CONTROL 0x%04h written in block %0d applies from block %0d, not from the next block", value,
+                       block, model.applied_block));
+    read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, "CONTROL");
+  endtask
+
+  task automatic run_hold_antennas();
+    logic [15:0] controls[6];
+    controls = '{16'h0003, 16'h0005, 16'h0009, 16'h0011, 16'h001F, 16'h0001};
+    start_block(DEFAULT_SETTINGS);
+    measure_latency = 1'b1;
+    start_traffic(1);
+
+    // Hold each receive antenna alone for one block from block 3, then all four, then none
+    for (int j = 0; j < 6; j++) control_from_block(3 + j, controls[j]);
+    wait_slots(10 * BINS);
+    finish_run();
+    report_holds();
+    for (int r = 0; r < 4; r++) expect_held(r, 2 * BINS);
+    expect_events(SKIP, 0);
+    if (model.adapted_slots < 6 * BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
+  endtask
+
+  task automatic run_hold_change();
+    longint write_latency;
+    longint interval;
+    longint target;
+    longint response;
+    int boundary_block;
+    start_block(DEFAULT_SETTINGS);
+    measure_latency = 1'b1;
+    start_traffic(1);
+
+    // Hold receive antenna 3 from a write in the middle of block 4, and release it from one in block 6. Block 4 is
+    // the first whose partition 1 updates are not zero, so the held bank 3 still owes the write-back of bin 63.
+    wait_slots(4 * BINS + 16);
+    control_mid_block(16'h0011, write_latency);
+    wait_slots(6 * BINS + 30);
+    control_mid_block(16'h0001, write_latency);
+
+    // Hold antennas 0 and 1 with a write whose capture meets the start of block 8. Either block may take it.
+    wait_slots(8 * BINS - 3);
+    interval = (model.slot_accept[model.opened - 1] - model.slot_accept[model.opened - 11]) / 10;
+    target = model.slot_accept[model.opened - 1] + (8 * BINS - model.opened + 1) * interval - write_latency;
+    while (edge_count < target) @(posedge core_clk);
+    ring_write(ADDRESS_CONTROL, 16'h0007, response);
+    resolve_settings(response);
+    boundary_block = model.applied_block;
+    read_expect(ADDRESS_CONTROL, 16'h0007, "CONTROL");
+
+    // Release them in the middle of block 9
+    wait_slots(9 * BINS + 20);
+    control_mid_block(16'h0001, write_latency);
+    wait_slots(11 * BINS);
+    finish_run();
+    report_holds();
+    expect_held(0, (10 - boundary_block) * BINS);
+    expect_held(1, (10 - boundary_block) * BINS);
+    expect_held(2, 0);
+    expect_held(3, 2 * BINS);
+    expect_events(SKIP, 0);
+  endtask
+
+  task automatic run_hold_adapt();
+    settings_t values;
+    start_block(DEFAULT_SETTINGS);
+    measure_latency = 1'b1;
+    start_traffic(1);
+
+    // Hold antennas 1 and 3 with ADAPT clear, so that nothing adapts in block 3
+    control_from_block(3, 16'h0014);
+
+    // Set ADAPT again: antennas 0 and 2 adapt in block 4
+    control_from_block(4, 16'h0015);
+
+    // Change MU alone, which carries the hold bits into block 5
+    wait_slots(4 * BINS + 5);
+    values = '{adapt: 1'b1, mu: 16'h1800, beta: 3'd4, delta: 16'h0100};
+    write_settings(values, 1'b1);
+    if (model.applied_block != 5) report($sformatf("MU applies from block %0d, not from block 5", model.applied_block));
+    read_expect(ADDRESS_CONTROL, 16'h0015, "CONTROL after a write of MU");
+
+    // Clear the hold bits, so that every antenna adapts from block 6
+    control_from_block(6, 16'h0001);
+    wait_slots(8 * BINS);
+    finish_run();
+    report_holds();
+    expect_held(0, 0);
+    expect_held(1, 2 * BINS);
+    expect_held(2, 0);
+    expect_held(3, 2 * BINS);
+    expect_events(SKIP, 0);
+    if (model.adapted_slots < 4 * BINS) report($sformatf("only %0d updates applied", model.adapted_slots));
+  endtask
+
+  task automatic run_hold_core_reset();
+    int ticket;
+    longint response;
+    start_block(DEFAULT_SETTINGS, 4'b0011);
+    read_expect(ADDRESS_CONTROL, 16'h0007, "CONTROL");
+    start_traffic(1);
+
+    // Reset the core alone in block 4, with an error bin offered, once block 3 has held antennas 0 and 1
+    wait_slots(4 * BINS + 40);
+    report_holds();
+    expect_held(0, BINS + 40);
+    expect_held(1, BINS + 40);
+    do begin
+      @(posedge core_clk);
+      #(DRIVE_NS * 1.5);
+    end while (!err_busy);
+    core_rst_n = 1'b0;
+    source_block = 0;
+    source_bin = 0;
+    core_cycles(20);
+
+    // Hold antennas 2 and 3 instead, written while the core is in reset
+    ring_write(ADDRESS_CONTROL, 16'h0019, response);
+    read_expect(ADDRESS_CONTROL, 16'h0019, "CONTROL during core reset");
+
+    // Read CONTROL as the first ring access after the release, with transfers offered from its first cycle
+    @(posedge core_clk);
+    #(DRIVE_NS / 2.0);
+    core_rst_n = 1'b1;
+    ticket = ring_push(READ_REQUEST, 0, ADDRESS_CONTROL, 16'h0000);
+    $display("%s: core reset released at cycle %0d", test_name, edge_count);
+    ring_wait(ticket);
+    if (ring_result[ticket][15:0] !== 16'h0019)
+      report($sformatf("CONTROL reads 0x%04h in the first access after core reset, expected 0x0019",
+                       ring_result[ticket][15:0]));
+    while (!tx_ready_seen) @(posedge core_clk);
+    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after core reset");
+    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS after core reset");
+
+    // Let the ring's bits apply from block 0
+    wait_slots(6 * BINS);
+    finish_run();
+    report_holds();
+    expect_held(0, 0);
+    expect_held(1, 0);
+    if (model.held_slots[2] < 3 * BINS || model.held_slots[3] != model.held_slots[2])
+      report($sformatf("antennas 2 and 3 were held in %0d and %0d slots after the reset, planned %0d each",
+                       model.held_slots[2], model.held_slots[3], 3 * BINS));
+  endtask
+
+  task automatic run_hold_ring_reset();
+    int ticket;
+    int block;
+    int release_bin;
+    start_block(DEFAULT_SETTINGS, 4'hF);
+    measure_latency = 1'b1;
+    start_traffic(1);
+
+    // Reset the ring in block 3, with every antenna held, while it handles a read of the core
+    wait_slots(3 * BINS + 24);
+    ticket = ring_push(READ_REQUEST, 0, ADDRESS_BLOCK_COUNT, 16'h0000);
+    while (ring_accepted <= ticket) @(posedge ring_clk);
+    repeat (2) @(posedge ring_clk);
+    #(RING_DRIVE_NS);
+    ring_rst_n = 1'b0;
+    $display("%s: ring reset at cycle %0d", test_name, edge_count);
+    repeat (4) @(posedge ring_clk);
+
+    // Read CONTROL in the first ring cycle after the reset
+    ticket = ring_push(READ_REQUEST, 0, ADDRESS_CONTROL, 16'h0000);
+    #(RING_DRIVE_NS / 2.0);
+    ring_rst_n = 1'b1;
+    block = (model.opened - 1) / BINS;
+    release_bin = (model.opened - 1) % BINS;
+    $display("%s: ring reset released at cycle %0d, in bin %0d of block %0d", test_name, edge_count, release_bin,
+             block);
+    if (release_bin > 48) bench_fail("the ring reset ended too late in its block to tell the next bin 0");
+    ring_wait(ticket);
+    if (ring_result[ticket][15:0] !== 16'h0001)
+      report($sformatf("CONTROL reads 0x%04h in the first access after ring reset, expected 0x0001",
+                       ring_result[ticket][15:0]));
+
+    // Check that the defaults apply from the next bin 0
+    resolve_settings(-1);
+    if (model.applied_block != block + 1)
+      report($sformatf("defaults after ring reset apply from block %0d, not from block %0d", model.applied_block,
+                       block + 1));
+    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after ring reset");
+    check_counters();
+    wait_slots(7 * BINS);
+    finish_run();
+    report_holds();
+    for (int r = 0; r < 4; r++) expect_held(r, (model.applied_block - 3) * BINS);
+    if (model.adapted_slots < (7 - model.applied_block) * BINS)
+      report($sformatf("only %0d updates applied after the ring reset", model.adapted_slots));
+  endtask
+
+  task automatic run_hold_register();
+    longint response;
+    logic [15:0] value;
+    start_block(DEFAULT_SETTINGS);
+    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after reset");
+
+    // Write each bit alone, every bit, the unused bits and random words
+    for (int b = 0; b < 16; b++) begin
+      value = 16'h0001 << b;
+      ring_write(ADDRESS_CONTROL, value, response);
+      read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, $sformatf("CONTROL after 0x%04h", value));
+    end
+    ring_write(ADDRESS_CONTROL, 16'hFFFF, response);
+    read_expect(ADDRESS_CONTROL, 16'h001F, "CONTROL after 0xFFFF");
+    ring_write(ADDRESS_CONTROL, 16'hFFE0, response);
+    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL after 0xFFE0");
+    for (int j = 0; j < 16; j++) begin
+      value = 16'(random32());
+      ring_write(ADDRESS_CONTROL, value, response);
+      read_expect(ADDRESS_CONTROL, value & CONTROL_MASK, $sformatf("CONTROL after 0x%04h", value));
+    end
+
+    // Hold antenna 2 with every unused bit set, and check that the core takes exactly that
+    ring_write(ADDRESS_CONTROL, 16'hFFE9, response);
+    read_expect(ADDRESS_CONTROL, 16'h0009, "CONTROL after 0xFFE9");
+    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK");
+    read_expect(ADDRESS_STATUS, 16'h0001, "STATUS");
+    measure_latency = 1'b1;
+    start_traffic(1);
+    wait_slots(5 * BINS);
+    finish_run();
+    report_holds();
+    expect_held(0, 0);
+    expect_held(1, 0);
+    expect_held(3, 0);
+    if (model.held_slots[2] < 2 * BINS)
+      report($sformatf("antenna 2 held in %0d slots, planned %0d or more", model.held_slots[2], 2 * BINS));
+  endtask
+
+  task automatic run_hold_counters();
+    // Drive antennas 0 and 1 alone in error blocks 0 to 2 and all four later, and end error block 3 at bin 40.
+    // The largest step makes nearly every update of a driven antenna saturate.
+    err_pattern = ERRORS_MASKED;
+    for (int m = 0; m < 3; m++) err_masks[m] = 4'b0011;
+    err_shorts = '{3 * BINS + 40};
+    start_block('{adapt: 1'b1, mu: 16'hFFFF, beta: 3'd0, delta: 16'h0000}, 4'b0011);
+    measure_latency = 1'b1;
+    start_traffic(1);
+
+    // Hold the two driven antennas in blocks 3 and 4, so that no coefficient may saturate
+    wait_slots(4 * BINS + 20);
+    check_counter(COEF_SAT);
+    check_counter(SKIP);
+    if (model.events[COEF_SAT] != 0) report("the model saturated a coefficient while every driven antenna was held");
+
+    // Hold the other two in block 5, where every update saturates, and all four in block 6, which skips 24 bins
+    control_from_block(5, 16'h0019);
+    control_from_block(6, 16'h001F);
+    control_from_block(7, 16'h0001);
+    wait_slots(6 * BINS + 50);
+    check_counter(COEF_SAT);
+    check_counter(SKIP);
+    wait_slots(8 * BINS);
+    finish_run();
+    report_holds();
+    expect_events(SKIP, 24);
+    expect_events(ERR_FRAMING, 1);
+    if (model.held_saturations < 2 * BINS)
+      report($sformatf("only %0d slots in which only held coefficients would have saturated", model.held_saturations));
+    if (model.events[COEF_SAT] < BINS)
+      report($sformatf("only %0d slots saturated a coefficient", model.events[COEF_SAT]));
+  endtask
+
+  // Run the open-loop vectors of release 1.1 after every hold bit has been set and cleared again
+  task automatic run_hold_clear();
+    string prefix;
+    longint response;
+    if (!$value$plusargs("vectors=%s", prefix)) prefix = "tests/cases/open_loop";
+    read_vectors({prefix, "_tx.hex"}, 0);
+    read_vectors({prefix, "_err.hex"}, 1);
+    read_vectors({prefix, "_est.hex"}, 2);
+    if (vector_tx.size() == 0 || vector_est.size() != vector_tx.size() || vector_err.size() == 0)
+      bench_fail("vector files are empty or do not match");
+    vector_mode = 1'b1;
+    start_block(DEFAULT_SETTINGS);
+    measure_latency = 1'b1;
+
+    // Set and clear the bits before the first transmit bin, so that the last write applies from block 0
+    ring_write(ADDRESS_CONTROL, 16'h001F, response);
+    read_expect(ADDRESS_CONTROL, 16'h001F, "CONTROL with every hold bit");
+    ring_write(ADDRESS_CONTROL, 16'h0001, response);
+    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL with the hold bits cleared");
+    read_expect(ADDRESS_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK");
+
+    foreach (vector_tx[j]) tx_queue.push_back(vector_tx[j]);
+    tx_spacing = 1;
+    err_enable = 1'b1;
+    wait_transmit_idle();
+    finish_run();
+    if (observed_count != vector_est.size())
+      report($sformatf("%0d estimates for %0d vector words", observed_count, vector_est.size()));
+    check_vector_counters({prefix, ".txt"});
+  endtask
+
   // Bench state
 
   task automatic initialize();
@@ -2258,6 +2625,7 @@ module tralee_ics_tb;
     err_burst = 1'b0;
     err_excused_edge = 0;
     err_pending_slot = -1;
+    for (int b = 0; b < 256; b++) err_masks[b] = 4'hF;
     for (int j = 0; j < 4; j++) err_outcomes[j] = 0;
     error_energy = 0;
     block_energy = 0;
@@ -2353,6 +2721,8 @@ module tralee_ics_tb;
       "core_reset": watchdog_cycles = 300000;
       "deadline": watchdog_cycles = 60000;
       "status_reset": watchdog_cycles = 250000;
+      "hold_antennas", "hold_change", "hold_adapt", "hold_core_reset", "hold_ring_reset", "hold_register",
+      "hold_counters", "hold_clear": watchdog_cycles = 50000;
       default: watchdog_cycles = 25000;
     endcase
     fork
@@ -2378,6 +2748,14 @@ module tralee_ics_tb;
       "fullscale": run_fullscale();
       "vectors": run_vectors();
       "status_reset": run_status_reset();
+      "hold_antennas": run_hold_antennas();
+      "hold_change": run_hold_change();
+      "hold_adapt": run_hold_adapt();
+      "hold_core_reset": run_hold_core_reset();
+      "hold_ring_reset": run_hold_ring_reset();
+      "hold_register": run_hold_register();
+      "hold_counters": run_hold_counters();
+      "hold_clear": run_hold_clear();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     conclude();
