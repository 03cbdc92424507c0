"""Tralee-ICS adaptation hold tests"""

import random
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL_DIR))

import tralee_ics_model as ics  # noqa: E402

BINS = ics.BINS
DEFAULT = tuple(ics.DEFAULT_SETTINGS)


# Traffic helpers

def random_bin(rng, amplitude=2047, antennas=ics.HOLD_ALL):
    return tuple(
        (rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) if (antennas >> a) & 1 else (0, 0)
        for a in range(4)
    )


def random_blocks(rng, count, amplitude=2047, antennas=ics.HOLD_ALL):
    return [[random_bin(rng, amplitude, antennas) for k in range(BINS)] for n in range(count)]


def block_events(transmit, errors, blocks):
    """Return the events of the given transmit blocks, each bin followed by error bin k of block n-2."""
    events = []
    for n in blocks:
        for k, samples in enumerate(transmit[n]):
            events.append(("tx", int(k == 0), samples))
            events.append(("est",))
            if 0 <= n - 2 < len(errors) and errors[n - 2][k] is not None:
                events.append(("err", int(k == 0), errors[n - 2][k]))
    return events


def coefficients_of(model, r):
    state = model.state()
    return [[[state.coefficients[p][r][t][k] for k in range(BINS)] for t in range(4)] for p in range(2)]


def samples_of(estimates, r):
    return [estimate.samples[r] for estimate in estimates]


def traffic(seed, blocks, errors=None, amplitude=2047):
    rng = random.Random(seed)
    transmit = random_blocks(rng, blocks, 600)
    return transmit, random_blocks(rng, errors or blocks - 2, amplitude)


# Hold bits

def test_clear_hold_bits_give_the_release_model():
    transmit, errors = traffic(40, 7)
    reference = ics.TraleeIcsModel()
    expected = reference.run(block_events(transmit, errors, range(7)))
    model = ics.TraleeIcsModel()
    model.settings(*DEFAULT, block=0, hold=0b1111)
    produced = model.run(block_events(transmit, errors, range(2)))
    model.settings(*DEFAULT, block=2, hold=0)
    produced += model.run(block_events(transmit, errors, range(2, 7)))
    assert [e.word for e in produced] == [e.word for e in expected]
    assert model.state() == reference.state()
    assert model.counters() == reference.counters()
    print("hold clear: 448 estimates, state and counters as without the bits")


@pytest.mark.parametrize("hold", [0b0001, 0b0010, 0b0100, 0b1000, 0b1111])
def test_held_antennas_keep_their_coefficients(hold):
    transmit, errors = traffic(41, 7)
    reference = ics.TraleeIcsModel()
    expected = reference.run(block_events(transmit, errors, range(7)))
    model = ics.TraleeIcsModel()
    produced = model.run(block_events(transmit, errors, range(4)))
    frozen = [coefficients_of(model, r) for r in range(4)]

    # Hold from block 4 to block 5, then release for block 6
    model.settings(*DEFAULT, block=4, hold=hold)
    produced += model.run(block_events(transmit, errors, range(4, 6)))
    for r in range(4):
        if (hold >> r) & 1:
            assert coefficients_of(model, r) == frozen[r], r
        else:
            assert coefficients_of(model, r) != frozen[r], r
    model.settings(*DEFAULT, block=6, hold=0)
    produced += model.run(block_events(transmit, errors, range(6, 7)))

    # The other antennas adapt as before, and powers and steps do not see the bits
    state = model.state()
    for r in range(4):
        same = samples_of(produced, r) == samples_of(expected, r)
        assert same != bool((hold >> r) & 1), r
        assert (coefficients_of(model, r) == coefficients_of(reference, r)) == same, r
    assert state.powers == reference.state().powers
    assert state.steps == reference.state().steps
    assert produced[: 5 * BINS] == expected[: 5 * BINS]
    print(f"hold {hold:04b}: held antennas frozen for blocks 4 and 5, the others as without the bits")


def test_hold_applies_from_its_block_only():
    transmit, errors = traffic(42, 8)
    model = ics.TraleeIcsModel()
    model.run(block_events(transmit, errors, range(5)))

    # Written while block 5 is in progress, applied from block 6 as APPLIED_BLOCK states
    model.run(block_events(transmit, errors, [5])[:60])
    model.settings(*DEFAULT, block=6, hold=0b0100)
    model.run(block_events(transmit, errors, [5])[60:])
    after_5 = coefficients_of(model, 2)
    model.run(block_events(transmit, errors, [6]))
    assert coefficients_of(model, 2) == after_5

    # Block 5 adapted antenna 2 with the bits that applied to it
    other = ics.TraleeIcsModel()
    other.run(block_events(transmit, errors, range(5)))
    before_5 = coefficients_of(other, 2)
    assert after_5 != before_5
    print("hold written in block 5: block 5 adapts antenna 2, block 6 holds it")


def test_hold_with_adapt_clear_then_set():
    transmit, errors = traffic(43, 8)
    model = ics.TraleeIcsModel()
    model.run(block_events(transmit, errors, range(3)))
    start = [coefficients_of(model, r) for r in range(4)]

    # ADAPT clear with antennas 1 and 3 held: nothing adapts in block 3
    model.settings(0, 0x1000, 4, 0x0100, block=3, hold=0b1010)
    model.run(block_events(transmit, errors, [3]))
    assert [coefficients_of(model, r) for r in range(4)] == start

    # ADAPT set with the same bits: antennas 0 and 2 adapt in block 4
    model.settings(1, 0x1000, 4, 0x0100, block=4, hold=0b1010)
    model.run(block_events(transmit, errors, [4]))
    after = [coefficients_of(model, r) for r in range(4)]
    assert after[1] == start[1] and after[3] == start[3]
    assert after[0] != start[0] and after[2] != start[2]
    assert model.counters()["SKIP_COUNT"] == 0
    print("hold with ADAPT clear: nothing adapts, then antennas 0 and 2 alone")


def test_all_held_slots_still_retire_and_count_skips():
    transmit, errors = traffic(44, 7)
    short = [list(block) for block in errors]
    short[2][40:] = [None] * 24
    model = ics.TraleeIcsModel()
    model.settings(*DEFAULT, block=0, hold=ics.HOLD_ALL)
    model.run(block_events(transmit, short, range(7)))
    state = model.state()
    assert all(w == (0, 0) for p in state.coefficients for r in p for t in r for w in t)
    counters = model.counters()
    assert counters["SKIP_COUNT"] == 24
    assert counters["COEF_SAT_COUNT"] == 0
    assert counters["ERR_FRAMING_COUNT"] == 1

    # A reference without the bits skips the same slots
    reference = ics.TraleeIcsModel()
    reference.run(block_events(transmit, short, range(7)))
    assert reference.counters()["SKIP_COUNT"] == 24
    print("all held: no coefficient moves, 24 skips counted as without the bits")


def test_saturation_counts_only_antennas_that_adapt():
    # Error on antennas 0 and 1 alone, with steps large enough that every update of them clamps
    rng = random.Random(45)
    transmit = random_blocks(rng, 6, 600)
    errors = random_blocks(rng, 4, 2047, antennas=0b0011)
    counts = {}
    for hold in (0b0000, 0b0011, 0b1100, 0b0001):
        model = ics.TraleeIcsModel()
        model.settings(1, 0xFFFF, 0, 0, block=0, hold=hold)
        model.run(block_events(transmit, errors, range(6)))
        counts[hold] = model.counters()["COEF_SAT_COUNT"]
    print(f"saturation by hold bits: {counts}")
    assert counts[0b0000] > BINS
    assert counts[0b0011] == 0
    assert counts[0b1100] == counts[0b0000]
    assert 0 < counts[0b0001] <= counts[0b0000]


def test_core_reset_keeps_the_written_bits():
    transmit, errors = traffic(46, 6)
    model = ics.TraleeIcsModel()
    model.run(block_events(transmit, errors, range(2)))
    model.settings(*DEFAULT, block=2, hold=0b1001)
    model.run(block_events(transmit, errors, range(2, 4)))

    # After a core reset the ring's bits apply from block 0
    model.core_reset()
    model.run(block_events(transmit, errors, range(6)))
    reference = ics.TraleeIcsModel()
    reference.settings(*DEFAULT, block=0, hold=0b1001)
    reference.run(block_events(transmit, errors, range(6)))
    assert model.state() == reference.state()
    assert coefficients_of(model, 0) == coefficients_of(ics.TraleeIcsModel(), 0)
    assert coefficients_of(model, 1) != coefficients_of(ics.TraleeIcsModel(), 1)
    print("core reset: hold bits 1001 apply again from block 0")


def test_hold_in_event_list():
    transmit, errors = traffic(47, 6)
    events = block_events(transmit, errors, range(4))
    events.append(("settings", 1, 0x1000, 4, 0x0100, 4, 0b0110))
    events += block_events(transmit, errors, range(4, 6))
    model = ics.TraleeIcsModel()
    model.run(events)
    other = ics.TraleeIcsModel()
    other.run(block_events(transmit, errors, range(4)))
    held = [coefficients_of(other, r) for r in range(4)]
    assert [coefficients_of(model, r) == held[r] for r in range(4)] == [False, True, True, False]
    print("event list: hold bits 0110 from block 4 hold antennas 1 and 2")


@pytest.mark.parametrize("hold", [-1, 16, 0x1F])
def test_invalid_hold_bits_are_refused(hold):
    model = ics.TraleeIcsModel()
    with pytest.raises(ics.ModelError):
        model.settings(*DEFAULT, block=0, hold=hold)
