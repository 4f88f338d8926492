"""Burst demodulator model, bit-exact with burst_demod: tracker, corrections and LLRs."""

import numpy as np

from . import ldpc
from . import receiver

# Burst layout
COLUMN_SYMBOLS = 48
COLUMNS = receiver.PAYLOAD_SYMBOLS // COLUMN_SYMBOLS
WORD_SAMPLES = 4
RING_SAMPLES = 64
GROUPS = ldpc.GROUPS
LANES = ldpc.LANES

# Angles in 1/4096 of a turn
ANGLE_BITS = 12
TURN = 1 << ANGLE_BITS
EIGHTH = TURN // 8
CORDIC_STEPS = 9
ARCTANGENT = (512, 302, 160, 81, 41, 20, 10, 5, 3)
CORDIC_BITS = 12

# Tracker registers: integer phase bits plus fraction bits
THETA_FRACTION = 8
OMEGA_FRACTION = 12
RHO_FRACTION = 19
THETA_BITS = ANGLE_BITS + THETA_FRACTION
OMEGA_BITS = ANGLE_BITS + OMEGA_FRACTION
RHO_BITS = 4 + RHO_FRACTION
ERROR_BITS = 10

# Gears: shifts of the phase, frequency and rate gains are 2 + g, 5 + 2g, 10 + 3g
NARROW_GEAR = 3
PROBE_LIMIT = 7800

# A slot keeps the tracker between columns without the low 8 bits
KEPT_DROP = 8

# Corrections kept per ring word
CORRECTION_PHASE_BITS = 10
CORRECTION_FREQUENCY_BITS = 10

# LLR = (29 x + 256) >> 9, at most 68 in size, so never saturated
LLR_MULTIPLIER = 29
LLR_SHIFT = 9


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(i, q, angle=0, vectoring=False):
    """Iterative CORDIC of demod_cordic. Returns (x, y, z): x and y carry two
    fraction bits and a gain of about 1.647, z is a 12-bit angle."""
    x = int(i) << 2
    y = int(q) << 2
    angle = int(angle) & (TURN - 1)
    if vectoring:
        flip = x < 0
        z = TURN // 2 if flip else 0
    else:
        flip = ((angle >> 11) ^ (angle >> 10)) & 1 == 1
        z = wrap(angle ^ (TURN // 2 if flip else 0), ANGLE_BITS)
    if flip:
        x, y = -x, -y
    for step in range(CORDIC_STEPS):
        turn_up = (y < 0) if vectoring else (z >= 0)
        x_shifted = x >> step
        y_shifted = y >> step
        if turn_up:
            x, y, z = x - y_shifted, y + x_shifted, z - ARCTANGENT[step]
        else:
            x, y, z = x + y_shifted, y - x_shifted, z + ARCTANGENT[step]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z = wrap(z, ANGLE_BITS)
    return x, y, z & (TURN - 1)


def normalize_corr(corr_i, corr_q):
    """Shift the correlation right by 0 to 3 bits until both parts fit 8 bits."""
    for shift in range(4):
        i = int(corr_i) >> shift
        q = int(corr_q) >> shift
        if -128 <= i <= 127 and -128 <= q <= 127:
            return i, q
    return wrap(int(corr_i) >> 3, 8), wrap(int(corr_q) >> 3, 8)


class Tracker:
    """Decision-directed phase, frequency and rate loop in modular fixed point."""

    def __init__(self, theta=0, omega=0, rho=0):
        self.theta = theta
        self.omega = omega
        self.rho = rho

    def copy(self):
        return Tracker(self.theta, self.omega, self.rho)

    def keep(self):
        """The tracker as the slot keeps it between columns."""
        self.theta = self.theta >> KEPT_DROP << KEPT_DROP
        self.omega = self.omega >> KEPT_DROP << KEPT_DROP
        self.rho = self.rho >> KEPT_DROP << KEPT_DROP

    def phase(self):
        """Integer part of the phase, 12 bits."""
        return self.theta >> THETA_FRACTION

    def error(self, angle):
        """Angle error against the nearest QPSK point, -512 .. 511."""
        return wrap(angle - self.phase() - EIGHTH, ERROR_BITS)

    def step(self, error=0, gear=NARROW_GEAR):
        theta = self.theta + (self.omega >> (OMEGA_FRACTION - THETA_FRACTION)) + (error << (6 - gear))
        omega = wrap(self.omega + (self.rho >> (RHO_FRACTION - OMEGA_FRACTION)) + (error << (7 - 2 * gear)),
                     OMEGA_BITS)
        rho = wrap(self.rho + (error << (9 - 3 * gear)), RHO_BITS)
        self.theta = theta & ((1 << THETA_BITS) - 1)
        self.omega = omega
        self.rho = rho


def alignment(start, carrier):
    """Position of the pilot in its search window, as the search reports it."""
    return (int(start) - int(carrier)) % 32


def seed(corr, hypothesis, start, carrier):
    """Tracker at payload symbol 0: the pilot phase with the search's own
    derotation about the window centre added back, no frequency, no rate."""
    corr_i, corr_q = int(round(corr.real)), int(round(corr.imag))
    i, q = normalize_corr(corr_i, corr_q)
    _, _, angle = cordic(i, q, vectoring=True)
    distance = alignment(start, carrier) - 16
    rate = (2 * int(hypothesis) - 7) << (RHO_FRACTION - 1)
    chirp = Tracker(0, rate >> (RHO_FRACTION - OMEGA_FRACTION + 1), rate)
    for _ in range(abs(distance)):
        chirp.step(0)
    theta = (chirp.theta + (angle << THETA_FRACTION)) & ((1 << THETA_BITS) - 1)
    return Tracker(theta, 0, 0)


def column_words(lane0, symbol):
    """Ring word (counted from the column's first) and lane of a column symbol."""
    position = lane0 + symbol
    return position >> 2, position & 3


def track_column(samples, lane0, tracker, gear):
    """First pass over one column. samples: 48 (i, q) pairs in time order.
    Returns (corrections, error sum); the tracker is advanced in place.
    A correction (phase, frequency) is taken at the first symbol of each word."""
    corrections = {}
    error_sum = 0
    for symbol in range(COLUMN_SYMBOLS):
        word, lane = column_words(lane0, symbol)
        if word not in corrections:
            corrections[word] = (tracker.theta >> (THETA_BITS - CORRECTION_PHASE_BITS),
                                 tracker.omega >> (OMEGA_BITS - CORRECTION_FREQUENCY_BITS))
        i, q = samples[symbol]
        _, _, angle = cordic(i, q, vectoring=True)
        error = tracker.error(angle)
        error_sum += abs(error)
        tracker.step(error, gear)
    words = [corrections[word] for word in sorted(corrections)]
    return words, error_sum


def derotation(corrections, lane0, symbol):
    """Phase applied to a column symbol in the second pass, 12 bits."""
    word, lane = column_words(lane0, symbol)
    phase, frequency = corrections[word]
    first_lane = lane0 if word == 0 else 0
    angle = phase << (ANGLE_BITS - CORRECTION_PHASE_BITS)
    angle += (lane - first_lane) * (frequency << (ANGLE_BITS - CORRECTION_FREQUENCY_BITS))
    return angle & (TURN - 1)


def llr(value):
    return (LLR_MULTIPLIER * value + (1 << (LLR_SHIFT - 1))) >> LLR_SHIFT


def column_llrs(samples, lane0, corrections):
    """Second pass: the 96 LLRs of one column in code-bit order."""
    values = [0] * (2 * COLUMN_SYMBOLS)
    for symbol in range(COLUMN_SYMBOLS):
        i, q = samples[symbol]
        x, y, _ = cordic(i, q, -derotation(corrections, lane0, symbol))
        values[2 * symbol] = llr(x)
        values[2 * symbol + 1] = llr(y)
    return values


def as_pairs(samples):
    """(i, q) integer pairs from complex values or an (i, q) pair of arrays."""
    if isinstance(samples, tuple) and len(samples) == 2:
        i, q = samples
    else:
        values = np.asarray(samples)
        i, q = values.real, values.imag
    i = np.asarray(np.round(i), dtype=np.int64)
    q = np.asarray(np.round(q), dtype=np.int64)
    return list(zip(i.tolist(), q.tolist()))


def demodulate(samples, hypothesis, start, corr, carrier, details=False):
    """2,304 LLRs of one burst.

    samples: the carrier's samples from pilot symbol 0 on (at least 1,184),
    complex or an (i, q) pair; hypothesis, start (det_start), corr
    (det_corr_i + j det_corr_q) and carrier as the search reports them.
    With details, also returns the per-column corrections, error sums, gears
    and the final mode ("wide" or "narrow").
    """
    pairs = as_pairs(samples)
    if len(pairs) < receiver.BURST_SYMBOLS:
        raise ValueError("a burst has %d samples" % receiver.BURST_SYMBOLS)
    lane0 = (int(start) + receiver.PILOT_LENGTH) % WORD_SAMPLES
    narrow = False
    tracker = None
    llrs = []
    log = {"corrections": [], "error_sums": [], "gears": []}
    for column in range(COLUMNS):
        first = receiver.PILOT_LENGTH + COLUMN_SYMBOLS * column
        block = pairs[first:first + COLUMN_SYMBOLS]
        if column == 0:
            tracker = seed(corr, hypothesis, start, carrier)
            trial = tracker.copy()
            corrections, error_sum = track_column(block, lane0, trial, 0)
            if error_sum > PROBE_LIMIT:
                narrow = True
                log["error_sums"].append(error_sum)
                trial = tracker.copy()
                corrections, error_sum = track_column(block, lane0, trial, NARROW_GEAR)
            tracker = trial
            gear = NARROW_GEAR if narrow else 0
        else:
            gear = NARROW_GEAR if narrow else min(column, NARROW_GEAR)
            corrections, error_sum = track_column(block, lane0, tracker, gear)
        tracker.keep()
        log["corrections"].append(corrections)
        log["error_sums"].append(error_sum)
        log["gears"].append(gear)
        llrs.extend(column_llrs(block, lane0, corrections))
    llrs = np.array(llrs, dtype=np.int64)
    if details:
        log["mode"] = "narrow" if narrow else "wide"
        return llrs, log
    return llrs
