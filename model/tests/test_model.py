"""Tralee-ICS model tests"""

import copy
import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[1]
ROOT = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

import tralee_ics_model as ics  # noqa: E402

BINS = ics.BINS
CHANNEL_CYCLES = 30
ESTIMATE_DELAY = 12


# Traffic helpers

def random_bin(rng, amplitude=2047):
    return tuple((rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(4))


def random_blocks(rng, count, amplitude=2047):
    return [[random_bin(rng, amplitude) for k in range(BINS)] for n in range(count)]


def tx_cycle(n, k):
    return CHANNEL_CYCLES * (BINS * n + k)


def on_schedule(block, k):
    return tx_cycle(block + 2, k) + 1


def timed_traffic(transmit, errors, error_cycle=on_schedule, offset=0):
    """Return (cycle, event) pairs for full transmit blocks and their error blocks."""
    events = []
    for n, block in enumerate(transmit):
        for k, samples in enumerate(block):
            events.append((offset + tx_cycle(n, k), ("tx", int(k == 0), samples)))
            events.append((offset + tx_cycle(n, k) + ESTIMATE_DELAY, ("est",)))
    for number, error_block in enumerate(errors):
        for k, samples in enumerate(error_block):
            if samples is not None:
                events.append((offset + error_cycle(number, k), ("err", int(k == 0), samples)))
    return events


def play(model, events):
    """Apply events and return the error outcomes and the estimates, in order."""
    outcomes = []
    estimates = []
    for event in events:
        if event[0] == "err":
            outcomes.append(model.error(event[1], event[2]))
        elif event[0] == "tx":
            estimates.extend(model.transmit(event[1], event[2]))
        else:
            model.run([event])
    return outcomes, estimates


def interleaved(transmit, errors):
    """Return events with error bin k of block n-2 right after transmit bin k of block n."""
    events = []
    for n, block in enumerate(transmit):
        for k, samples in enumerate(block):
            events.append(("tx", int(k == 0), samples))
            events.append(("est",))
            if 0 <= n - 2 < len(errors) and errors[n - 2][k] is not None:
                events.append(("err", int(k == 0), errors[n - 2][k]))
    return events


def bin_state(model, k):
    state = model.state()
    weights = [[[state.coefficients[p][r][t][k] for t in range(4)] for r in range(4)] for p in range(2)]
    return weights, [state.powers[t][k] for t in range(4)], [state.steps[t][k] for t in range(4)]


def snapshot(model):
    state = model.state()
    return repr(state.coefficients), repr(state.powers), repr(state.steps)


def snapshot_bin(model, k):
    state = model.state()
    return repr([[[state.coefficients[p][r][t][k] for t in range(4)] for r in range(4)] for p in range(2)])


def relative_step_error(code, power, mu, delta):
    exact = Fraction(mu, power + (delta << 16) or 1)
    return abs(ics.step_value(code) - exact) / exact


# Interface words

def test_word_packing_follows_interface():
    samples = ((1, -1), (0x7FF, -0x800), (-2, 3), (0, 0))
    word = ics.pack_samples(samples, 12)
    assert word & 0xFFF == 1
    assert (word >> 12) & 0xFFF == 0xFFF
    assert (word >> 24) & 0xFFFFFF == 0x8007FF
    assert (word >> 48) & 0xFFFFFF == 0x003FFE
    assert ics.unpack_samples(word, 12) == samples
    estimate = ics.Estimate(0, 0, 1, ((-1, 2), (3, -4), (32767, -32768), (0, 1)))
    assert estimate.word == ics.pack_samples(estimate.samples, 16)
    assert (estimate.word >> 64) & 0xFFFFFFFF == 0x80007FFF
    assert ics.power_step_word(ics.power_code(3 << 20), ics.STEP_ZERO) == 0xF8000000 | (7 << 15) | (3 << 13)
    print("word packing: antenna 0 in the low bits, I below Q")


# Arithmetic

def test_reciprocal_is_exact_for_every_normalized_divisor():
    for d in range(1 << 15, 1 << 16):
        q = ics.reciprocal(d)
        assert q == math.floor(Fraction(1 << 31, d)), d
        assert (1 << 15) <= q <= (1 << 16)
    print("reciprocal: 32768 divisors exact")


def test_step_matches_exact_quotient():
    rng = random.Random(11)
    cases = [(0, 1, 0), (0, 0x1000, 1), (1, 0xFFFF, 0), ((1 << 39) - 1, 0xFFFF, 0xFFFF), ((1 << 39) - 1, 1, 0xFFFF)]
    cases += [((1 << e) - 1, 0x1000, 0) for e in range(1, 40)] + [(1 << e, 0x1000, 0) for e in range(40)]
    cases += [(rng.randrange(1 << rng.randint(1, 39)), rng.randint(1, 0xFFFF), rng.randint(0, 0xFFFF)) for _ in range(20000)]
    checked = 0
    for power, mu, delta in cases:
        code = ics.step(power, mu, delta)
        exact = Fraction(mu, power + (delta << 16) or 1)
        value = ics.step_value(code)
        if exact >= Fraction(255, 128):
            assert value == Fraction(255, 128), (power, mu, delta)
        elif exact < Fraction(65, 64 << 30):
            assert code == ics.STEP_ZERO or relative_step_error(code, power, mu, delta) < Fraction(1, 64)
        else:
            # Truncating d, q and the mantissa keeps the step within 2^-7 + 2^-14 of the quotient
            assert code != ics.STEP_ZERO, (power, mu, delta)
            assert abs(value - exact) / exact < Fraction(1, 128) + Fraction(1, 1 << 14), (power, mu, delta)
            checked += 1
    assert ics.step(0, 0, 0) == ics.STEP_ZERO
    assert ics.step(1 << 39, 1, 0xFFFF) == ics.STEP_ZERO
    print(f"step: {len(cases)} cases, {checked} within the truncation bound")


@pytest.mark.parametrize("beta", range(8))
def test_power_follows_exact_recurrence_within_dead_zone(beta):
    rng = random.Random(100 + beta)
    code = 0
    exact = Fraction(0)
    largest = 0
    worst = 0.0
    for index in range(3000):
        level = (2047, 65, 4, 700)[(index // 300) % 4]
        x = (rng.randint(-level, level), rng.randint(-level, level))
        code, power = ics.smooth_power(code, x, beta)
        exact += (Fraction((x[0] ** 2 + x[1] ** 2) << 16) - exact) / (1 << beta)
        largest = max(largest, power)

        # Never above the exact value, and never below it by more than the dead zone
        shortfall = exact - ics.power_value(code)
        assert 0 <= shortfall <= (1 << beta) * (1 + Fraction(largest, 1 << 14)), (index, beta)
        if exact:
            worst = max(worst, float(shortfall / exact))
    print(f"power at beta {beta}: largest relative shortfall {worst:.5f}")


def test_full_scale_estimate_does_not_wrap():
    # R10
    current = ((-2048, 2047),) * 4
    for value, expected in ((-(1 << 31), 32767), ((1 << 31) - 1, -32768)):
        coefficients = [[[[(value, value)] * BINS for t in range(4)] for r in range(4)] for p in range(2)]
        samples, clamped = ics.estimate(coefficients, 9, current, current)
        assert clamped
        assert all(sample[0] == expected for sample in samples)

    # Run the same case through the block, where block 0 has no partition 1 history
    model = ics.TraleeIcsModel()
    for p in range(2):
        for r in range(4):
            for t in range(4):
                model.coefficients[p][r][t][9] = (-(1 << 31), -(1 << 31))
    for n, expected in ((0, (32760, 8)), (1, (32767, 16))):
        for k in range(BINS):
            estimates = model.transmit(int(k == 0), current if k == 9 else ics.ZERO_BIN)
            if k == 9:
                assert estimates[0].samples == (expected,) * 4
    assert model.counters()["EST_SAT_COUNT"] == 1
    print("accumulator: eight full-scale products saturate with the right sign")


def test_update_saturates_cleanly():
    top = (1 << 31) - 1
    bottom = -(1 << 31)
    w, clamped = ics.update((top - 5, bottom + 5), (30000, -30000, 0), (2047, 0))
    assert clamped and w == (top, bottom)
    w, clamped = ics.update((bottom + 5, top - 5), (30000, -30000, 0), (-2048, 0))
    assert clamped and w == (bottom, top)
    w, clamped = ics.update((123, -456), (0, 1, 27), (1, 0))
    assert not clamped and w == (123, -455)

    # Shift right arithmetically for large exponents
    w, clamped = ics.update((10, 10), (-1, 0, 28), (1, 0))
    assert not clamped and w == (9, 10)
    w, clamped = ics.update((10, 10), (3, 0, 29), (1, 0))
    assert not clamped and w == (10, 10)
    print("update: clamped at both rails, small increments exact")


def test_gains_with_zero_step():
    x = (-2048, 2047)
    assert ics.gain(ics.STEP_ZERO, x)[:2] == (0, 0)
    assert ics.update((77, -88), ics.gain(ics.STEP_ZERO, x), (2047, -2048)) == ((77, -88), False)
    assert ics.step(1 << 20, 0, 0x100) == ics.STEP_ZERO
    assert ics.gain(0, (3, 5)) == (24, -40, 0)
    assert ics.gain((4 << 7) | 127, x) == ((255 * -2048 + 8) >> 4, (-(255 * 2047) + 8) >> 4, 4)

    # Check that the largest gains fit 16 bits
    for corner in ((-2048, -2048), (2047, 2047), (-2048, 2047)):
        g = ics.gain((0 << 7) | 127, corner)
        assert ics.saturate(g[0], 16) == g[0] and ics.saturate(g[1], 16) == g[1]
    print("gains: zero step gives zero gain")


def test_fixed_point_update_matches_float_nlms():
    rng = random.Random(5)
    model = ics.TraleeIcsModel()
    mu, beta, delta = 0x1000 / 65536, 4, 256
    weights = [[[[0j] * BINS for t in range(4)] for r in range(4)] for p in range(2)]
    powers = [[0.0] * BINS for t in range(4)]
    steps = [[0.0] * BINS for t in range(4)]
    transmit = random_blocks(rng, 10)
    errors = random_blocks(rng, 8, 300)
    worst = 0.0

    for n in range(10):
        for k in range(BINS):
            (estimate,) = model.transmit(int(k == 0), transmit[n][k])
            model.estimate_left()

            def x(block, t):
                return complex(*transmit[block][k][t]) if block >= 0 else 0j

            # Compare the estimate with the floating-point filter
            for r in range(4):
                y = sum(weights[p][r][t][k] * x(n - p, t) for p in range(2) for t in range(4))
                worst = max(worst, abs(y - complex(*estimate.samples[r])))

            # Update, smooth and form the step in floating point
            if n >= 3:
                for p in range(2):
                    for r in range(4):
                        for t in range(4):
                            increment = steps[t][k] * complex(*errors[n - 3][k][r]) * x(n - 3 - p, t).conjugate()
                            weights[p][r][t][k] += increment
            for t in range(4):
                powers[t][k] += (abs(x(n, t)) ** 2 - powers[t][k]) / 2**beta
                steps[t][k] = mu / (powers[t][k] + delta)
            if n >= 2:
                assert model.error(int(k == 0), errors[n - 2][k]) == ics.TAKEN

    state = model.state()
    difference = 0.0
    size = 0.0
    for p in range(2):
        for r in range(4):
            for t in range(4):
                for k in range(BINS):
                    fixed = complex(*state.coefficients[p][r][t][k]) / 2**30
                    difference += abs(fixed - weights[p][r][t][k]) ** 2
                    size += abs(weights[p][r][t][k]) ** 2
    print(f"float NLMS: estimates within {worst:.2f} LSB, coefficients within {math.sqrt(difference / size):.4f}")
    assert worst < 8
    assert math.sqrt(difference / size) < 0.01


# Dead zone

def test_low_level_bin_reaches_its_power_at_every_beta():
    # R11: -30 dBFS against a full-scale magnitude of 2047
    x = (46, -46)
    target = Fraction((x[0] ** 2 + x[1] ** 2) << 16)
    mu, delta = 0x1000, 0x0100
    for beta in range(8):
        # Take the blocks that the exact recurrence needs to come within 1%
        blocks = math.ceil(math.log(0.01) / math.log(1 - 2.0**-beta)) if beta else 1
        code = 0
        for _ in range(blocks):
            code, power = ics.smooth_power(code, x, beta)
        shortfall = (target - ics.power_value(code)) / target
        assert 0 <= shortfall < Fraction(1, 100) + Fraction(1 << beta, 1 << 14), (beta, float(shortfall))

        # The step follows the bin's power, about 17 times below MU / DELTA
        wanted = Fraction(mu, int(target) + (delta << 16))
        assert abs(ics.step_value(ics.step(power, mu, delta)) - wanted) / wanted < Fraction(3, 100), beta
        print(f"beta {beta}: {blocks} blocks, {float(shortfall) * 100:.2f}% below target")


# Ordering rule

def test_late_error_bins_are_counted_and_dropped():
    # R1: bins 40 to 63 of error block 1 arrive in one burst after transmit bin 50 of block 4
    rng = random.Random(21)
    transmit = random_blocks(rng, 6)
    errors = random_blocks(rng, 3)
    burst = tx_cycle(4, 50) + 1

    def error_cycle(block, k):
        if block == 1 and k >= 40:
            return burst + k - 40
        if block == 2 and k <= 50:
            return burst + 24 + k
        return on_schedule(block, k)

    events = ics.sort_by_cycle(timed_traffic(transmit, errors, error_cycle))
    starts = [index for index, event in enumerate(events) if event[:2] == ("tx", 1)]
    model = ics.TraleeIcsModel()
    play(model, events[: starts[4]])
    before = [bin_state(model, k)[0] for k in range(BINS)]
    outcomes, _ = play(model, events[starts[4]: starts[5]])
    during = [bin_state(model, k)[0] for k in range(BINS)]
    play(model, events[starts[5]:])
    after = [bin_state(model, k)[0] for k in range(BINS)]

    # Bins 40 to 51 missed their deadline, bins 52 to 63 made it
    assert outcomes.count(ics.LATE) == 12
    counters = model.counters()
    assert counters["LATE_COUNT"] == 12
    assert counters["SKIP_COUNT"] == 12
    for k in range(BINS):
        assert (during[k] == before[k]) == (40 <= k <= 51), k
        assert during[k] != after[k], k
    print(f"late bins: {counters['LATE_COUNT']} late, {counters['SKIP_COUNT']} skipped, block 5 updated every bin")


def test_error_bin_around_its_deadline():
    # R2: error bin k of block 1 accepted one cycle before, in, and one cycle after the cycle of transmit bin k-1 of block 4
    rng = random.Random(22)
    transmit = random_blocks(rng, 6)
    errors = random_blocks(rng, 3)
    for k in (0, 1, 37, 63):
        deadline = tx_cycle(4, k - 1)
        for shift, expected in ((-1, ics.TAKEN), (0, ics.TAKEN), (1, ics.LATE)):

            def error_cycle(block, j):
                if block == 1 and j >= k:
                    return deadline + shift + j - k
                return on_schedule(block, j)

            model = ics.TraleeIcsModel()
            events = ics.sort_by_cycle(timed_traffic(transmit, errors[:2], error_cycle))
            errors_seen = 0
            for event in events:
                if event[0] == "err":
                    outcome = model.error(event[1], event[2])
                    if errors_seen == BINS + k:
                        assert outcome == expected, (k, shift)
                    else:
                        assert outcome == ics.TAKEN, (k, shift, errors_seen)
                    errors_seen += 1
                else:
                    model.run([event])
            counters = model.counters()
            assert counters["LATE_COUNT"] == (shift > 0)
            assert counters["SKIP_COUNT"] == (shift > 0) + BINS  # plus error block 2, never sent
        print(f"deadline of bin {k}: taken at -1 and 0 cycles, late at +1")


def test_history_reads_zero_before_block_zero():
    # R4
    rng = random.Random(23)
    for warm_up in (0, 5):
        model = ics.TraleeIcsModel()
        play(model, interleaved(random_blocks(rng, warm_up), random_blocks(rng, 3)))
        model.core_reset()
        transmit = random_blocks(rng, 4)
        _, estimates = play(model, interleaved(transmit, random_blocks(rng, 2)))
        assert all(sample == (0, 0) for estimate in estimates[:BINS] for sample in estimate.samples)

        # Block 3 updated partition 0 only, since X(-1) reads as zero
        state = model.state()
        assert any(state.coefficients[0][r][t][k] != (0, 0) for r in range(4) for t in range(4) for k in range(BINS))
        assert all(state.coefficients[1][r][t][k] == (0, 0) for r in range(4) for t in range(4) for k in range(BINS))
    print("history: partition 1 untouched in block 3 after a fresh start and after a reset")


def test_core_reset_mid_traffic_discards_errors_in_flight():
    # R5: reset after transmit bin 19 of block 5, with error blocks 3 to 5 still on their way
    rng = random.Random(24)
    before = random_blocks(rng, 6)
    before_errors = random_blocks(rng, 6)
    after = random_blocks(rng, 8)
    after_errors = random_blocks(rng, 6)
    reset_cycle = tx_cycle(5, 19) + 5
    start = reset_cycle + 1100

    events = [e for e in timed_traffic(before, before_errors[:3]) if e[0] <= tx_cycle(5, 19)]
    events += [(on_schedule(3, k), ("err", int(k == 0), before_errors[3][k])) for k in range(20)]
    events.append((reset_cycle, ("reset",)))

    # Deliver the errors in flight right after the reset
    in_flight = [(3, k) for k in range(20, BINS)] + [(4, k) for k in range(BINS)] + [(5, k) for k in range(20)]
    for index, (block, k) in enumerate(in_flight[:-1]):
        events.append((reset_cycle + 100 + index, ("err", int(k == 0), before_errors[block][k])))

    # Send the last one in the cycle in which the estimate of bin 63 of block 0 leaves
    events.append((start + tx_cycle(0, 63) + ESTIMATE_DELAY, ("err", 0, before_errors[5][19])))
    events += timed_traffic(after, after_errors, offset=start)

    model = ics.TraleeIcsModel()
    outcomes, estimates = play(model, ics.sort_by_cycle(events))
    sent_before = sum(1 for cycle, event in events if event[0] == "err" and cycle < reset_cycle)
    assert outcomes[:sent_before] == [ics.TAKEN] * sent_before
    assert outcomes[sent_before: sent_before + len(in_flight)] == [ics.DISCARDED] * len(in_flight)
    assert set(outcomes[sent_before + len(in_flight):]) == {ics.TAKEN}

    # Compare with a block that only ever saw the traffic after the reset
    fresh = ics.TraleeIcsModel()
    fresh_outcomes, fresh_estimates = play(fresh, ics.sort_by_cycle(timed_traffic(after, after_errors)))
    assert set(fresh_outcomes) == {ics.TAKEN}
    assert [e.word for e in estimates[-len(fresh_estimates):]] == [e.word for e in fresh_estimates]
    assert snapshot(model) == snapshot(fresh)
    assert model.counters() == fresh.counters()
    assert model.counters()["SKIP_COUNT"] == 0
    print(f"reset: {len(in_flight)} errors in flight discarded, pairing restored")

    # Lose the estimates still in the block at the reset
    model = ics.TraleeIcsModel()
    for k in range(3):
        model.transmit(int(k == 0), after[0][k])
    model.core_reset()
    model.transmit(1, after[0][0])
    assert model.estimate_left()[:2] == (0, 0)
    assert model.waiting_estimates() == 0


def test_error_after_discard_without_first_is_a_framing_event():
    rng = random.Random(25)
    model = ics.TraleeIcsModel()
    play(model, interleaved(random_blocks(rng, 1), []))
    assert model.error(0, random_bin(rng)) == ics.FRAMING
    assert model.error(1, random_bin(rng)) == ics.TAKEN
    assert model.counters()["ERR_FRAMING_COUNT"] == 1


def test_short_transmit_block_inserts_zero_bins():
    rng = random.Random(26)
    transmit = random_blocks(rng, 7)
    errors = random_blocks(rng, 5)
    padded = [list(block) for block in transmit]
    padded[3][40:] = [ics.ZERO_BIN] * 24

    # Cut block 3 after bin 39, so its estimates and error bins follow the next first
    events = interleaved(padded, errors)
    short = []
    held = []
    slot = -1
    for event in events:
        if event[0] == "tx":
            slot += 1
        if 3 * BINS + 40 <= slot < 4 * BINS:
            if event[0] != "tx":
                held.append(event)
            continue
        short.append(event)
        if event[0] == "tx" and slot == 4 * BINS:
            short.extend(held)
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, events)
    model = ics.TraleeIcsModel()
    _, produced = play(model, short)

    assert [(e.block, e.bin, e.word) for e in produced] == [(e.block, e.bin, e.word) for e in expected]
    assert snapshot(model) == snapshot(reference)
    counters = model.counters()
    assert counters["TX_FRAMING_COUNT"] == 1
    assert counters["SKIP_COUNT"] == 0
    print("short block: 24 zero bins inserted, estimates and state as with the padded block")


def test_long_transmit_block_drops_extra_bins():
    rng = random.Random(27)
    transmit = random_blocks(rng, 6)
    errors = random_blocks(rng, 4)
    events = interleaved(transmit, errors)

    # Add 10 bins without first after block 2, and 5 before the first block
    extra = [("tx", 0, random_bin(rng)) for _ in range(10)]
    position = events.index(("tx", 1, transmit[3][0]))
    long_events = [("tx", 0, random_bin(rng)) for _ in range(5)] + events[:position] + extra + events[position:]
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, events)
    model = ics.TraleeIcsModel()
    _, produced = play(model, long_events)

    assert [e.word for e in produced] == [e.word for e in expected]
    assert snapshot(model) == snapshot(reference)
    assert model.counters()["TX_FRAMING_COUNT"] == 10
    print("long block: 10 bins dropped and counted, 5 before the first block dropped uncounted")


def test_short_and_long_error_blocks_keep_pairing():
    rng = random.Random(28)
    transmit = random_blocks(rng, 8)
    errors = random_blocks(rng, 6)

    # Bins 30 to 63 of error block 1 are missing, which updates like zero error
    short_errors = [list(block) for block in errors]
    short_errors[1][30:] = [None] * 34
    zero_errors = [list(block) for block in errors]
    zero_errors[1][30:] = [ics.ZERO_BIN] * 34
    model = ics.TraleeIcsModel()
    outcomes, produced = play(model, interleaved(transmit, short_errors))
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, interleaved(transmit, zero_errors))
    assert set(outcomes) == {ics.TAKEN}
    assert [e.word for e in produced] == [e.word for e in expected]
    assert snapshot(model) == snapshot(reference)
    counters = model.counters()
    assert counters["ERR_FRAMING_COUNT"] == 1
    assert counters["SKIP_COUNT"] == 34
    print("short error block: 34 slots skipped, later blocks paired")

    # Five extra bins after error block 1 are dropped and counted
    events = interleaved(transmit, errors)
    position = events.index(("err", 1, errors[2][0]))
    extra = [("err", 0, random_bin(rng)) for _ in range(5)]
    model = ics.TraleeIcsModel()
    outcomes, produced = play(model, events[:position] + extra + events[position:])
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, events)
    assert outcomes.count(ics.FRAMING) == 5
    assert [e.word for e in produced] == [e.word for e in expected]
    assert snapshot(model) == snapshot(reference)
    assert model.counters()["ERR_FRAMING_COUNT"] == 5
    print("long error block: 5 bins dropped and counted, later blocks paired")


def test_first_bin_after_short_error_block_is_dropped_while_entry_waits():
    # Second review case 4: bin 0 of the next error block finds its entry taken
    rng = random.Random(32)
    transmit = random_blocks(rng, 4)
    errors = random_blocks(rng, 1)
    events = []
    for n, block in enumerate(transmit):
        for k, samples in enumerate(block):
            events.append(("tx", int(k == 0), samples))
            events.append(("est",))
            if n == 2 and k < 10:
                events.append(("err", int(k == 0), errors[0][k]))
    position = events.index(("tx", 0, transmit[2][10]))
    intruder = ("err", 1, random_bin(rng))
    model = ics.TraleeIcsModel()
    outcomes, produced = play(model, events[:position] + [intruder] + events[position:])
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, events)
    assert outcomes == [ics.TAKEN] * 10 + [ics.FRAMING]
    assert [e.word for e in produced] == [e.word for e in expected]
    assert snapshot(model) == snapshot(reference)
    assert model.counters()["ERR_FRAMING_COUNT"] == 1
    assert model.counters()["SKIP_COUNT"] == reference.counters()["SKIP_COUNT"] == 54
    print("short error block: first bin of the next block dropped, waiting entry kept")


def test_settings_apply_from_stated_block():
    # R9: the bench learns the block from APPLIED_BLOCK during that block
    rng = random.Random(29)
    transmit = random_blocks(rng, 8)
    errors = random_blocks(rng, 6)
    events = interleaved(transmit, errors)
    starts = [index for index, event in enumerate(events) if event[:2] == ("tx", 1)]
    model = ics.TraleeIcsModel()

    # Give new MU, BETA and DELTA ten slots into block 4
    play(model, events[: starts[4]])
    powers = [row[:] for row in model.state().powers]
    play(model, events[starts[4]: starts[4] + 30])
    model.settings(1, 0x0400, 2, 0x0040, block=4)
    play(model, events[starts[4] + 30: starts[5]])
    state = model.state()
    for t in range(4):
        for k in range(BINS):
            code, power = ics.smooth_power(powers[t][k], transmit[4][k][t], 2)
            assert state.powers[t][k] == code
            assert state.steps[t][k] == ics.step(power, 0x0400, 0x0040)

    # Clear ADAPT for block 6, which then updates nothing but still retires its error entries
    play(model, events[starts[5]: starts[5] + 30])
    model.settings(0, 0x0400, 2, 0x0040, block=6)
    play(model, events[starts[5] + 30: starts[6]])
    before_6 = snapshot(model)
    play(model, events[starts[6]: starts[7]])
    assert snapshot(model)[0] == before_6[0]
    model.settings(1, 0x0400, 2, 0x0040, block=7)
    play(model, events[starts[7]:])
    assert snapshot(model)[0] != before_6[0]
    assert model.counters()["SKIP_COUNT"] == 0

    # Refuse settings for a block whose slots have been evaluated
    with pytest.raises(ics.ModelError):
        model.settings(1, 0x1000, 4, 0x0100, block=7)
    print("settings: applied from blocks 4, 6 and 7 as stated")

    # Settings from block 5 instead of 4 give another state
    later = ics.TraleeIcsModel()
    play(later, events[: starts[5]])
    later.settings(1, 0x0400, 2, 0x0040, block=5)
    play(later, events[starts[5]: starts[6]])
    assert snapshot(later) != before_6

    # Keep the written settings over a core reset
    model.core_reset()
    play(model, interleaved(transmit[:1], []))
    code, power = ics.smooth_power(0, transmit[0][5][1], 2)
    assert model.state().steps[1][5] == ics.step(power, 0x0400, 0x0040)


def expected_saturation(model, transmit, errors):
    """Drive the model and count, by direct arithmetic, the slots and estimates that clamp."""
    zero_block = [ics.ZERO_BIN] * BINS
    tally = {"slots": 0, "partial slots": 0, "estimates": 0, "partial estimates": 0}
    for n, block in enumerate(transmit):
        for k, x in enumerate(block):
            weights, _, steps = bin_state(model, k)
            (estimate,) = model.transmit(int(k == 0), x)
            model.estimate_left()

            # Recompute the estimate and its range
            clamped = []
            for r in range(4):
                total_i = 0
                total_q = 0
                for p in range(2):
                    for t in range(4):
                        w_i = weights[p][r][t][0] >> 16
                        w_q = weights[p][r][t][1] >> 16
                        x_i, x_q = (transmit[n - p] if n >= p else zero_block)[k][t]
                        total_i += w_i * x_i - w_q * x_q
                        total_q += w_i * x_q + w_q * x_i
                exact = [(total + 8192) // 16384 for total in (total_i, total_q)]
                assert estimate.samples[r] == tuple(max(-32768, min(32767, value)) for value in exact)
                clamped += [not -32768 <= value <= 32767 for value in exact]
            tally["estimates"] += any(clamped)
            tally["partial estimates"] += any(clamped) and not all(clamped)

            # Recompute the range of every updated component
            if n >= 3:
                clamped = []
                for p in range(2):
                    for t in range(4):
                        g = ics.gain(steps[t], (transmit[n - 3 - p] if n >= 3 + p else zero_block)[k][t])
                        for r in range(4):
                            e = errors[n - 3][k][r]
                            increments = (g[0] * e[0] - g[1] * e[1], g[0] * e[1] + g[1] * e[0])
                            for part in (0, 1):
                                if g[2] <= 27:
                                    total = weights[p][r][t][part] + (increments[part] << (27 - g[2]))
                                else:
                                    total = weights[p][r][t][part] + (increments[part] >> (g[2] - 27))
                                clamped.append(not -(1 << 31) <= total < (1 << 31))
                tally["slots"] += any(clamped)
                tally["partial slots"] += any(clamped) and not all(clamped)
            if n >= 2:
                model.error(int(k == 0), errors[n - 2][k])
    return tally


def test_saturation_bursts_are_counted_exactly():
    # R8: coefficients driven into the rails by large steps on low-level bins
    rng = random.Random(30)
    model = ics.TraleeIcsModel()
    model.settings(1, 0x0800, 0, 0, block=0)
    tally = expected_saturation(model, random_blocks(rng, 7, 40), random_blocks(rng, 5))
    counters = model.counters()
    print(f"saturation: {counters['COEF_SAT_COUNT']} update slots clamped, {tally['partial slots']} of them in part")
    assert counters["COEF_SAT_COUNT"] == tally["slots"]
    assert counters["EST_SAT_COUNT"] == tally["estimates"]
    assert tally["partial slots"] > 50

    # Full-scale bins against coefficients on the rails
    model = ics.TraleeIcsModel()
    for p in range(2):
        for r in range(4):
            for t in range(4):
                for k in range(BINS):
                    model.coefficients[p][r][t][k] = (rng.choice((-(1 << 31), (1 << 31) - 1)), rng.choice((-(1 << 31), (1 << 31) - 1)))
    full_scale = [[tuple((rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for t in range(4)) for k in range(BINS)] for n in range(4)]
    tally = expected_saturation(model, full_scale, random_blocks(rng, 2, 20))
    counters = model.counters()
    print(f"saturation: {counters['EST_SAT_COUNT']} estimates clamped, {tally['partial estimates']} of them in part")
    assert counters["EST_SAT_COUNT"] == tally["estimates"]
    assert counters["COEF_SAT_COUNT"] == tally["slots"]
    assert tally["partial estimates"] > 20


def placed_traffic(transmit, placed):
    """Return events with the error events of placed[(n, k)] right after transmit bin k of block n."""
    events = []
    for n, block in enumerate(transmit):
        for k, samples in enumerate(block):
            events.append(("tx", int(k == 0), samples))
            events.append(("est",))
            events.extend(("err",) + error for error in placed.get((n, k), []))
    return events


def on_time_errors(errors, blocks):
    """Place error bin k of each of the given blocks m right after transmit bin k of block m+2."""
    return {(m + 2, k): [(int(k == 0), errors[m][k])] for m in blocks for k in range(BINS)}


def check_refused(model, first, samples):
    """Check that the model refuses an error bin offered now, on a copy so that the model stays as it was."""
    probe = copy.deepcopy(model)
    with pytest.raises(ics.ModelError):
        probe.error(first, samples)


def test_error_count_four_blocks_ahead_waits_for_its_entry():
    # Error block 5 is followed by four bins with err_first, so the 63 bins after them are bins 1 to 63 of
    # error block 9, whose 2-bit tag equals that of block 5
    rng = random.Random(45)
    transmit = random_blocks(rng, 14)
    errors = random_blocks(rng, 11)
    placed = on_time_errors(errors, range(5))
    placed[(7, 9)] = [(1, errors[5][0])]
    placed[(7, 10)] = [(1, random_bin(rng)) for _ in range(4)]
    events = placed_traffic(transmit, placed)

    # Run up to transmit bin 14 of block 7, where bin 1 of error block 9 is first offered
    model = ics.TraleeIcsModel()
    position = events.index(("tx", 0, transmit[7][14])) + 2
    outcomes, _ = play(model, events[:position])
    assert outcomes[-5:] == [ics.TAKEN] + [ics.FRAMING] * 4
    assert model.counters()["ERR_FRAMING_COUNT"] == 4
    print("error blocks 6 to 9 started by four bins with err_first, all dropped while entry 0 holds block 5")

    # Offer bin 1 of error block 9 after every transmit bin until err_ready lets it in
    rest = events[position:]
    skips = model.counters()["SKIP_COUNT"]
    first_open = None
    bin_one = None
    while first_open is None:
        event = rest.pop(0)
        play(model, [event])
        if event[0] == "tx" and event[2] is transmit[8][1]:
            bin_one = snapshot_bin(model, 1)
        if event[0] == "tx" and event[2] is transmit[8][2]:
            assert snapshot_bin(model, 1) == bin_one
            assert model.counters()["SKIP_COUNT"] == skips + 2
        if event[0] == "est" and model.error_waits():
            check_refused(model, 0, errors[9][1])
        elif event[0] == "est":
            first_open = model._last_slot
    assert first_open == 9 * BINS
    print(f"bin 1 of error block 9 refused until slot {first_open // BINS}:{first_open % BINS}, "
          "slot 8:1 skipped its update")

    # Give bins 1 to 63 of error block 9, one after each transmit bin
    late_placed = dict(placed)
    for k in range(1, BINS):
        late_placed[(9, k - 1)] = [(0, errors[9][k])]
    model = ics.TraleeIcsModel()
    outcomes, produced = play(model, placed_traffic(transmit, late_placed))
    assert outcomes.count(ics.TAKEN) == 5 * BINS + 1 + 63

    # The same bins given on time for transmit block 12 must give the same estimates and state
    reference_placed = dict(placed)
    for k in range(1, BINS):
        reference_placed[(11, k)] = [(0, errors[9][k])]
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, placed_traffic(transmit, reference_placed))
    assert [e.word for e in produced] == [e.word for e in expected]
    assert snapshot(model) == snapshot(reference)
    counters = model.counters()
    # Skips: bins 1 to 63 in block 8, blocks 9 to 11, bin 0 in block 12, and block 13 with no error block
    assert counters["SKIP_COUNT"] == reference.counters()["SKIP_COUNT"] == 63 + 3 * BINS + 1 + BINS
    print("bins 1 to 63 of error block 9 applied in transmit block 12, 256 skips from block 8 to block 12")

    # Bin 1 of error block 10 waits for the slot of bin 1 of block 12, which retires block 9
    model = ics.TraleeIcsModel()
    events = placed_traffic(transmit, late_placed)
    position = events.index(("tx", 0, transmit[11][5])) + 2
    play(model, events[:position])
    assert model.error(1, errors[10][0]) == ics.TAKEN
    check_refused(model, 0, errors[10][1])
    position = events.index(("tx", 0, transmit[12][1])) + 2
    model = ics.TraleeIcsModel()
    play(model, events[:position])
    assert model.error(1, errors[10][0]) == ics.TAKEN
    assert model.error(0, errors[10][1]) == ics.TAKEN
    print("bin 1 of error block 10 refused until slot 12:1 retires block 9")


def test_first_bin_four_blocks_ahead_waits_for_its_entry():
    # Bins with err_first during error block 4 start blocks 5 to 8, dropped while entry 0 holds block 4.
    # Once slot 7:0 retires it, bin 0 of block 9 would meet slot 8:0, which expects block 5 with the same tag.
    rng = random.Random(46)
    transmit = random_blocks(rng, 14)
    errors = random_blocks(rng, 10)
    placed = on_time_errors(errors, range(4))
    for k in range(40):
        placed[(6, k)] = [(int(k == 0), errors[4][k])]
    placed[(6, 40)] = [(1, random_bin(rng)) for _ in range(4)]
    events = placed_traffic(transmit, placed)

    # Offer bin 0 of error block 9 after transmit bin 5 of block 7, while entry 0 is empty
    model = ics.TraleeIcsModel()
    position = events.index(("tx", 0, transmit[7][5])) + 2
    outcomes, _ = play(model, events[:position])
    assert outcomes[-4:] == [ics.FRAMING] * 4
    assert model.error_waits()
    check_refused(model, 1, errors[9][0])
    print("bin 0 of error block 9 refused at slot 7:5, with entry 0 empty and block 5 due in slot 8:0")

    # It is taken once slot 8:0 has started, and applied in slot 12:0
    early_placed = dict(placed)
    early_placed[(8, 0)] = [(1, errors[9][0])]
    model = ics.TraleeIcsModel()
    outcomes, produced = play(model, placed_traffic(transmit, early_placed))
    assert outcomes[-1] == ics.TAKEN
    reference_placed = dict(placed)
    reference_placed[(11, 0)] = [(1, errors[9][0])]
    reference = ics.TraleeIcsModel()
    _, expected = play(reference, placed_traffic(transmit, reference_placed))
    assert [e.word for e in produced] == [e.word for e in expected]
    assert snapshot(model) == snapshot(reference)
    assert model.counters()["ERR_FRAMING_COUNT"] == 5
    print("bin 0 of error block 9 taken after slot 8:0 and applied in slot 12:0")


def test_skip_counted_with_adapt_clear():
    rng = random.Random(32)
    model = ics.TraleeIcsModel()
    model.settings(0, 0x1000, 4, 0x0100, block=0)
    play(model, interleaved(random_blocks(rng, 5), []))
    assert model.counters()["SKIP_COUNT"] == 2 * BINS


def test_counters_saturate_at_16_bits():
    model = ics.TraleeIcsModel()
    model.transmit(1, ics.ZERO_BIN)
    for _ in range(BINS - 1 + 70000):
        model.transmit(0, ics.ZERO_BIN)
    assert model.counters()["TX_FRAMING_COUNT"] == 0xFFFF


def test_error_bin_while_entry_waits_is_refused():
    # err_ready must have been low, so the model refuses the sequence
    rng = random.Random(31)
    model = ics.TraleeIcsModel()
    play(model, interleaved(random_blocks(rng, 3), random_blocks(rng, 1)))
    with pytest.raises(ics.ModelError):
        model.error(1, random_bin(rng))


# Closed loop

def test_closed_loop_converges_by_20_db():
    rng = random.Random(3)
    blocks = 100

    def tap(scale):
        return complex(rng.uniform(-scale, scale), rng.uniform(-scale, scale))

    channel = [[[[tap(0.25 if p == 0 else 0.12) for k in range(BINS)] for t in range(4)] for r in range(4)] for p in range(2)]
    model = ics.TraleeIcsModel()
    transmit = {}
    errors = {}
    residuals = []

    for n in range(blocks):
        transmit[n] = [random_bin(rng, 400) for k in range(BINS)]
        errors[n] = []
        residual = 0
        for k in range(BINS):
            (estimate,) = model.transmit(int(k == 0), transmit[n][k])
            model.estimate_left()

            # Subtract the estimate from the received bin
            row = []
            for r in range(4):
                received = sum(
                    channel[p][r][t][k] * complex(*transmit[n - p][k][t]) for p in range(2) if n - p >= 0 for t in range(4)
                )
                e_i = ics.saturate(round(received.real) - estimate.samples[r][0], 12)
                e_q = ics.saturate(round(received.imag) - estimate.samples[r][1], 12)
                row.append((e_i, e_q))
                residual += e_i * e_i + e_q * e_q
            errors[n].append(tuple(row))

            if n >= 2:
                assert model.error(int(k == 0), errors[n - 2][k]) == ics.TAKEN
        residuals.append(residual)

    reduction = [10 * math.log10(residual / residuals[0]) for residual in residuals]
    reached = next((n for n, value in enumerate(reduction) if value <= -20), None)
    print(f"closed loop: residual {reduction[-1]:.1f} dB after {blocks} blocks, -20 dB at block {reached}")
    assert reached is not None and reached < blocks
    assert max(reduction[reached:]) < -15


# Vectors

def test_generated_vectors_are_current(tmp_path):
    name = "open_loop"
    subprocess.run(
        [sys.executable, str(MODEL_DIR / "generate_vectors.py"), "--seed", "1", "--blocks", "12", "--out", str(tmp_path / name)],
        check=True,
    )
    for suffix in ("_tx.hex", "_err.hex", "_est.hex", ".txt"):
        committed = (ROOT / "tests" / "cases" / f"{name}{suffix}").read_text().splitlines()
        fresh = (tmp_path / f"{name}{suffix}").read_text().splitlines()
        assert "--seed 1 --blocks 12 --out tests/cases/open_loop. Do not edit." in committed[0]
        assert committed[1:] == fresh[1:], suffix
    print("vectors: tests/cases/open_loop matches the generator")
