"""Tralee-ICS reference model"""

from collections import deque
from fractions import Fraction
from typing import NamedTuple

BINS = 64
ANTENNAS = 4
PARTITIONS = 2
SAMPLE_BITS = 12
ESTIMATE_BITS = 16
COEFFICIENT_BITS = 32
ACCUMULATOR_BITS = 32
COUNTER_MAX = 0xFFFF
STEP_ZERO = 31 << 7
HOLD_ALL = (1 << ANTENNAS) - 1
ZERO_BIN = ((0, 0),) * ANTENNAS
HISTORY_BLOCKS = 4

# Error bin outcomes
TAKEN = "taken"
LATE = "late"
FRAMING = "framing"
DISCARDED = "discarded"

COUNTER_NAMES = (
    "BLOCK_COUNT",
    "TX_FRAMING_COUNT",
    "ERR_FRAMING_COUNT",
    "SKIP_COUNT",
    "LATE_COUNT",
    "COEF_SAT_COUNT",
    "EST_SAT_COUNT",
)


class ModelError(Exception):
    """An event sequence that the block cannot produce."""


class Settings(NamedTuple):
    adapt: int
    mu: int
    beta: int
    delta: int


DEFAULT_SETTINGS = Settings(adapt=1, mu=0x1000, beta=4, delta=0x0100)


class Estimate(NamedTuple):
    block: int
    bin: int
    first: int
    samples: tuple

    @property
    def word(self):
        return pack_samples(self.samples, ESTIMATE_BITS)


class State(NamedTuple):
    coefficients: list
    powers: list
    steps: list


# Integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def pack_samples(samples, bits):
    mask = (1 << bits) - 1
    word = 0
    for antenna, (i, q) in enumerate(samples):
        word |= (i & mask) << (2 * bits * antenna)
        word |= (q & mask) << (2 * bits * antenna + bits)
    return word


def unpack_samples(word, bits):
    samples = []
    for antenna in range(ANTENNAS):
        field = word >> (2 * bits * antenna)
        samples.append((wrap(field, bits), wrap(field >> bits, bits)))
    return tuple(samples)


def check_samples(samples, bits=SAMPLE_BITS):
    samples = tuple((int(i), int(q)) for i, q in samples)
    if len(samples) != ANTENNAS:
        raise ModelError(f"expected {ANTENNAS} samples, got {len(samples)}")
    for i, q in samples:
        if saturate(i, bits) != i or saturate(q, bits) != q:
            raise ModelError(f"sample ({i}, {q}) exceeds {bits} bits")
    return samples


# Estimate

def accumulate(total, product):
    return wrap(total + product, ACCUMULATOR_BITS)


def round_estimate(total):
    value = (total + (1 << 13)) >> 14
    clamped = saturate(value, ESTIMATE_BITS)
    return clamped, clamped != value


def estimate(coefficients, k, current, previous):
    """Return the four estimate samples of bin k and whether any was clamped."""
    samples = []
    clamped = False
    for r in range(ANTENNAS):
        total_i = 0
        total_q = 0

        # Add partition 1 first, as the lanes do
        for p, transmit in ((1, previous), (0, current)):
            for t in range(ANTENNAS):
                w = coefficients[p][r][t][k]
                product = complex_multiply((w[0] >> 16, w[1] >> 16), transmit[t])
                total_i = accumulate(total_i, product[0])
                total_q = accumulate(total_q, product[1])

        y_i, clamped_i = round_estimate(total_i)
        y_q, clamped_q = round_estimate(total_q)
        samples.append((y_i, y_q))
        clamped = clamped or clamped_i or clamped_q
    return tuple(samples), clamped


# Power

def power_value(code):
    exponent = code >> 15
    mantissa = code & 0x7FFF
    return mantissa << exponent


def power_code(value):
    if value < (1 << 15):
        return value
    exponent = value.bit_length() - 15
    return (exponent << 15) | (value >> exponent)


def smooth_power(code, x, beta):
    """Return the new power code and the unrounded power F' (16 fraction bits)."""
    target = (x[0] * x[0] + x[1] * x[1]) << 16
    old = power_value(code)
    new = old + ((target - old) >> beta)
    return power_code(new), new


# Step

def reciprocal(d):
    return (1 << 31) // d


def step(power, mu, delta):
    """Return the 12-bit step code for MU / (F' + (DELTA << 16))."""
    total = power + (delta << 16)
    if total == 0:
        total = 1

    # Normalize to 16 bits
    length = total.bit_length()
    if length <= 16:
        d = total << (16 - length)
    else:
        d = total >> (length - 16)

    z = mu * reciprocal(d)
    if z == 0:
        return STEP_ZERO

    # Take an 8-bit mantissa
    z_length = z.bit_length()
    if z_length >= 8:
        mantissa = z >> (z_length - 8)
    else:
        mantissa = z << (8 - z_length)
    exponent = 16 + length - z_length

    if exponent > 30:
        return STEP_ZERO
    if exponent < 0:
        exponent = 0
        mantissa = 255
    return (exponent << 7) | (mantissa - 128)


def power_step_word(power_bits, step_bits):
    """Return the 32-bit power and step word, with pe above pm in [19:0]."""
    return (step_bits << 20) | power_bits


def step_fields(code):
    """Return (mantissa, exponent), or None for a zero step."""
    exponent = code >> 7
    if exponent == 31:
        return None
    return (code & 0x7F) + 128, exponent


def step_value(code):
    fields = step_fields(code)
    if fields is None:
        return Fraction(0)
    mantissa, exponent = fields
    return Fraction(mantissa, 1 << (7 + exponent))


# Gains and update

def gain(step_code, x):
    """Return (G_I, G_Q, ge) for S x conj(x)."""
    fields = step_fields(step_code)
    if fields is None:
        return 0, 0, 31
    mantissa, exponent = fields
    g_i = (mantissa * x[0] + 8) >> 4
    g_q = (-(mantissa * x[1]) + 8) >> 4
    return g_i, g_q, exponent


def update(w, g, e):
    """Return the new coefficient (I, Q) and whether a component was clamped."""
    product = complex_multiply(g[:2], e)
    shift = 27 - g[2]
    result = []
    clamped = False
    for old, increment in zip(w, product):
        if shift >= 0:
            exact = old + (increment << shift)
        else:
            exact = old + (increment >> -shift)
        value = saturate(exact, COEFFICIENT_BITS)
        clamped = clamped or value != exact
        result.append(value)
    return tuple(result), clamped


# Block model

def sort_by_cycle(timed_events):
    """Order (cycle, event) pairs as the ports accepted them."""
    rank = {"reset": 0, "err": 1, "tx": 2, "est": 3, "settings": 4}
    ordered = sorted(enumerate(timed_events), key=lambda item: (item[1][0], rank[item[1][1][0]], item[0]))
    return [event for _, (_, event) in ordered]


class TraleeIcsModel:
    """Bit-exact model of Tralee-ICS, driven by port events in acceptance order.

    Events accepted in one core_clk cycle are given in the order error bin,
    transmit bin, estimate transfer, so an error bin in the cycle of its
    deadline is on time, and one in the cycle in which the estimate of bin 63
    of block 0 leaves is still discarded. Zero bins inserted for a short block
    count as accepted just before the bin with tx_first that caused them.
    Samples are four (I, Q) pairs.
    """

    def __init__(self):
        self._written = DEFAULT_SETTINGS
        self._written_hold = 0
        self.core_reset()

    # Events

    def core_reset(self):
        self.coefficients = [
            [[[(0, 0)] * BINS for t in range(ANTENNAS)] for r in range(ANTENNAS)] for p in range(PARTITIONS)
        ]
        self.powers = [[0] * BINS for t in range(ANTENNAS)]
        self.steps = [[STEP_ZERO] * BINS for t in range(ANTENNAS)]
        self._counters = dict.fromkeys(COUNTER_NAMES, 0)
        self._history = [[ZERO_BIN] * BINS for _ in range(HISTORY_BLOCKS)]
        self._pending_errors = {}
        self._deferred = {}
        self._outbox = deque()

        # Keep the ring's settings and hold bits, which the core loads again for block 0
        self._schedule = [(0, self._written, self._written_hold)]
        self._flushed_block = -1

        self._block = -1
        self._last_slot = -1
        self._tx_expected = 0
        self._tx_synced = False
        self._err_block = -1
        self._err_expected = 0
        self._err_discard = True

    def transmit(self, first, samples):
        """Take one transmit bin and return the estimates of the slots it opens."""
        samples = check_samples(samples)
        produced = []
        if first:
            if self._tx_synced and self._tx_expected != 0:
                self._count("TX_FRAMING_COUNT")
                for k in range(self._tx_expected, BINS):
                    produced.append(self._open_slot(k, ZERO_BIN))
            self._tx_synced = True
            produced.append(self._open_slot(0, samples))
            self._tx_expected = 1
        elif self._tx_expected == 0:
            if self._tx_synced:
                self._count("TX_FRAMING_COUNT")
        else:
            produced.append(self._open_slot(self._tx_expected, samples))
            self._tx_expected = (self._tx_expected + 1) % BINS
        self._outbox.extend(produced)
        return produced

    def error(self, first, samples):
        """Take one error bin and return TAKEN, LATE, FRAMING or DISCARDED."""
        samples = check_samples(samples)
        if self._err_discard:
            return DISCARDED

        # Refuse a bin that err_ready held back until its entry opened
        if self.error_waits():
            raise ModelError(
                f"error bin accepted with bin {self._err_expected} of block {self._err_block} expected "
                f"before its entry opened (last slot {self._last_slot})"
            )

        # Place the bin in its error block
        short_block = False
        if first:
            if self._err_expected != 0:
                self._count("ERR_FRAMING_COUNT")
                short_block = True
            self._err_block += 1
            k = 0
        elif self._err_expected == 0:
            self._count("ERR_FRAMING_COUNT")
            return FRAMING
        else:
            k = self._err_expected
        self._err_expected = (k + 1) % BINS
        m = self._err_block

        # Judge the deadline
        deadline = (m + 3) * BINS + k - 1
        if self._last_slot >= deadline:
            self._count("LATE_COUNT")
            return LATE

        # Drop the first bin after a short block whose entry still waits
        waiting = self._pending_errors.get(k)
        if waiting is not None and short_block:
            return FRAMING

        # An entry still waiting means err_ready should have been low
        if waiting is not None:
            raise ModelError(f"error bin {k} of block {m} accepted while that of block {waiting[0]} waits")
        self._pending_errors[k] = (m, samples)
        return TAKEN

    def error_waits(self):
        """Return True while err_ready is low until the next error bin's entry opens.

        Error bin k of block m opens once the slot of bin k of transmit block m-1
        has started. The next bin may continue block m or, with err_first, start
        block m+1 at bin 0. The second only counts while entry 0 is empty,
        because with entry 0 busy that bin is dropped.
        """
        if self._err_discard:
            return False
        m = self._err_block
        k = self._err_expected
        if k != 0 and self._last_slot < (m - 1) * BINS + k:
            return True
        return self._last_slot < m * BINS and 0 not in self._pending_errors

    def estimate_left(self):
        """Record one estimate transfer and return the estimate that left."""
        if not self._outbox:
            raise ModelError("estimate transfer with no estimate waiting")
        leaving = self._outbox.popleft()
        if leaving.block == 0 and leaving.bin == BINS - 1:
            self._err_discard = False
        return leaving

    def settings(self, adapt, mu, beta, delta, block, hold=0):
        """Apply settings from transmit block `block` on (as read from APPLIED_BLOCK).

        `hold` is CONTROL[4:1]: bit r holds the coefficients of receive antenna r.
        """
        values = Settings(int(adapt), int(mu), int(beta), int(delta))
        hold = int(hold)
        if values.adapt not in (0, 1) or not 0 <= values.beta <= 7:
            raise ModelError(f"invalid settings {values}")
        if not 0 <= values.mu <= 0xFFFF or not 0 <= values.delta <= 0xFFFF:
            raise ModelError(f"invalid settings {values}")
        if not 0 <= hold <= HOLD_ALL:
            raise ModelError(f"invalid hold bits {hold:#x}")
        if block < self._schedule[-1][0]:
            raise ModelError(f"settings for block {block} after settings for block {self._schedule[-1][0]}")

        # Reject settings for a block whose update and power work is already done
        if block <= self._flushed_block:
            raise ModelError(f"settings for block {block} arrive after its slots were evaluated")
        self._schedule.append((block, values, hold))
        self._written = values
        self._written_hold = hold

    def run(self, events):
        """Apply a list of event tuples and return every estimate produced."""
        produced = []
        for event in events:
            kind = event[0]
            if kind == "tx":
                produced.extend(self.transmit(event[1], event[2]))
            elif kind == "err":
                self.error(event[1], event[2])
            elif kind == "est":
                self.estimate_left()
            elif kind == "settings":
                self.settings(*event[1:])
            elif kind == "reset":
                self.core_reset()
            else:
                raise ModelError(f"unknown event {event!r}")
        return produced

    # Observation

    def counters(self):
        self.flush()
        values = dict(self._counters)
        values["BLOCK_COUNT"] = max(self._block, 0) & 0xFFFF
        return values

    def state(self):
        self.flush()
        return State(self.coefficients, self.powers, self.steps)

    def waiting_estimates(self):
        return len(self._outbox)

    def flush(self):
        for k in sorted(self._deferred, key=lambda k: self._deferred[k][0] * BINS + k):
            self._flush_bin(k)

    # Slot work

    def _count(self, name):
        self._counters[name] = min(self._counters[name] + 1, COUNTER_MAX)

    def _settings_for(self, block):
        """Return the settings and hold bits that apply to a block."""
        for start, values, hold in reversed(self._schedule):
            if start <= block:
                return values, hold
        return self._schedule[0][1:]

    def _history_bin(self, block, k):
        return self._history[block % HISTORY_BLOCKS][k]

    def _open_slot(self, k, x):
        if k == 0:
            self._block += 1
        n = self._block
        self._last_slot = n * BINS + k
        self._flush_bin(k)

        # Form the estimate
        samples, clamped = estimate(self.coefficients, k, x, self._history_bin(n - 1, k))
        if clamped:
            self._count("EST_SAT_COUNT")

        # Retire the error entry of block n-3
        error = None
        if n >= 3:
            entry = self._pending_errors.get(k)
            if entry is not None and entry[0] < n - 3:
                raise ModelError(f"error entry of block {entry[0]} bin {k} outlived its slot")
            if entry is not None and entry[0] == n - 3:
                error = entry[1]
                del self._pending_errors[k]
            else:
                self._count("SKIP_COUNT")

        # Read X(n-4) before X(n) takes its place
        delayed = (self._history_bin(n - 3, k), self._history_bin(n - 4, k))
        self._history[n % HISTORY_BLOCKS][k] = x

        # Defer the update and power work
        self._deferred[k] = (n, x, error, delayed)
        return Estimate(n, k, int(k == 0), samples)

    def _flush_bin(self, k):
        """Do the update and power work of the last slot of bin k.

        The work is held back until the next slot of the same bin, because no
        estimate depends on it before then. Settings read from APPLIED_BLOCK
        after the block boundary can therefore still be given.
        """
        item = self._deferred.pop(k, None)
        if item is None:
            return
        n, x, error, delayed = item
        values, hold = self._settings_for(n)

        # Update the coefficients of every receive antenna that is not held
        if error is not None and values.adapt:
            gains = [[gain(self.steps[t][k], delayed[p][t]) for t in range(ANTENNAS)] for p in range(PARTITIONS)]
            clamped = False
            for p in range(PARTITIONS):
                for r in range(ANTENNAS):
                    if (hold >> r) & 1:
                        continue
                    for t in range(ANTENNAS):
                        w, hit = update(self.coefficients[p][r][t][k], gains[p][t], error[r])
                        self.coefficients[p][r][t][k] = w
                        clamped = clamped or hit
            if clamped:
                self._count("COEF_SAT_COUNT")

        # Smooth power and form the step
        for t in range(ANTENNAS):
            code, power = smooth_power(self.powers[t][k], x[t], values.beta)
            self.powers[t][k] = code
            self.steps[t][k] = step(power, values.mu, values.delta)
        self._flushed_block = max(self._flushed_block, n)
