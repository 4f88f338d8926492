"""Receiver reference model: burst signal, sample stream and acquisition."""

import numpy as np

# Air interface
SYMBOL_RATE = 100e3
PILOT_LENGTH = 32
PAYLOAD_SYMBOLS = 1152
BURST_SYMBOLS = PILOT_LENGTH + PAYLOAD_SYMBOLS
CODE_BITS = 2 * PAYLOAD_SYMBOLS

# Input stream
CARRIERS = 64
CYCLES_PER_SAMPLE = 16
AMPLITUDE = 32
FULL_SCALE = 127

# Pilot, as QPSK indices m of the symbol exp(j * (pi / 4 + m * pi / 2)) * sqrt(2)
PILOT_INDEX = (2, 2, 2, 2, 1, 3, 1, 3, 3, 1, 1, 3, 2, 2, 0, 0,
               0, 0, 2, 2, 3, 1, 1, 3, 1, 3, 1, 3, 0, 0, 0, 0)
QPSK_POINTS = np.array([1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j])

# Golay recursion behind the pilot: stage delays and weights
GOLAY_DELAYS = (16, 2, 8, 1, 4)
GOLAY_WEIGHTS = (1, 1, 1j, 1, 1j)

# Doppler-rate grid: rate_h = (2h - 7) * 2**-RATE_SHIFT cycles per sample squared
HYPOTHESES = 8
RATE_SHIFT = 13
WINDOW = 64
WINDOW_CENTRE = 32
ALIGNMENTS = WINDOW - PILOT_LENGTH + 1


def pilot_symbols():
    """The 32 pilot symbols, components +-1."""
    return QPSK_POINTS[list(PILOT_INDEX)].copy()


def golay_sequence():
    """a_k of the recursion a_i = a_(i-1) + w_i b_(i-1)(k - D_i), b_i = a_(i-1) - w_i b_(i-1)(k - D_i)."""
    a = np.zeros(PILOT_LENGTH, dtype=complex)
    a[0] = 1
    b = a.copy()
    for delay, weight in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        late = np.concatenate([np.zeros(delay), b[:-delay]])
        a, b = a + weight * late, a - weight * late
    return a


def golay_correlate(y):
    """Pilot correlation of a stream y by the Golay lattice, as the lanes compute it.

    Output n is C at alignment n - 31, valid from n = 31 on.
    """
    a = (1 - 1j) * np.asarray(y, dtype=complex)
    b = a.copy()
    for delay, weight in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        late = np.concatenate([np.zeros(delay), b[:-delay]])
        a, b = a + weight * late, a - weight * late
    return a


def modulate(code_bits):
    """Gray QPSK: code bits 2s and 2s+1 on I and Q of payload symbol s, bit 0 -> +1."""
    bits = np.asarray(code_bits, dtype=np.int64).reshape(-1)
    if bits.size != CODE_BITS:
        raise ValueError("a codeword has %d code bits, got %d" % (CODE_BITS, bits.size))
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


def rate_hypothesis(h):
    """Doppler rate of hypothesis h in cycles per sample squared."""
    return (2 * h - 7) * 2.0 ** -RATE_SHIFT


def rate_hypotheses_hz_per_s():
    return np.array([rate_hypothesis(h) * SYMBOL_RATE ** 2 for h in range(HYPOTHESES)])


def burst_phase(freq_offset_hz, doppler_rate_hz_per_s, phase, symbols=BURST_SYMBOLS):
    """Carrier phase of every burst symbol. Offset, rate and phase hold at pilot symbol 16."""
    tau = np.arange(symbols) - PILOT_LENGTH // 2
    frequency = freq_offset_hz / SYMBOL_RATE
    rate = doppler_rate_hz_per_s / SYMBOL_RATE ** 2
    return phase + 2 * np.pi * frequency * tau + np.pi * rate * tau ** 2


def noise_sigma(snr_db):
    """Noise deviation per component for an Es/N0 of snr_db, components at +-1."""
    return 10.0 ** (-snr_db / 20.0)


def make_burst(code_bits, freq_offset_hz=0.0, doppler_rate_hz_per_s=0.0, phase=0.0,
               snr_db=None, seed=0):
    """One burst of 1,184 complex symbols, components near +-1, with channel and noise."""
    symbols = np.concatenate([pilot_symbols(), modulate(code_bits)])
    symbols = symbols * np.exp(1j * burst_phase(freq_offset_hz, doppler_rate_hz_per_s, phase))
    if snr_db is not None:
        rng = np.random.default_rng(seed)
        sigma = noise_sigma(snr_db)
        symbols = symbols + sigma * (rng.standard_normal(symbols.size)
                                     + 1j * rng.standard_normal(symbols.size))
    return symbols


def quantize(samples):
    """Scale to the nominal amplitude and round to 8-bit I and Q, clipped at +-127."""
    samples = np.asarray(samples) * AMPLITUDE
    i = np.clip(np.round(samples.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(samples.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return i, q


def pack_sample(i, q, carrier):
    """s_axis_tdata of one sample."""
    return (int(i) & 0xFF) | ((int(q) & 0xFF) << 8) | ((int(carrier) & 0x3F) << 16)


def unpack_sample(tdata):
    i = tdata & 0xFF
    q = (tdata >> 8) & 0xFF
    i = i - 256 if i > 127 else i
    q = q - 256 if q > 127 else q
    return i, q, (tdata >> 16) & 0x3F


def frame_orders(n_symbols, tag_order, rng):
    """Carrier tag order of every frame."""
    if tag_order is None:
        return [list(range(CARRIERS))] * n_symbols
    if isinstance(tag_order, str):
        if tag_order == "reverse":
            return [list(range(CARRIERS - 1, -1, -1))] * n_symbols
        if tag_order == "shuffle":
            return [list(rng.permutation(CARRIERS)) for _ in range(n_symbols)]
        raise ValueError("unknown tag order %r" % tag_order)
    order = [int(c) for c in tag_order]
    if sorted(order) != list(range(CARRIERS)):
        raise ValueError("a tag order must hold every carrier once")
    return [order] * n_symbols


def sample_stream(bursts_per_carrier, start_symbol, n_symbols, noise, seed=0,
                  tag_order=None, cycle_offset=0):
    """Frames of all 64 carriers as a list of (cycle, tdata), one sample every 16 cycles.

    bursts_per_carrier maps a carrier tag to a list of (first_symbol, symbols), where
    symbols come from make_burst and first_symbol is the frame of pilot symbol 0.
    Frames start_symbol .. start_symbol + n_symbols - 1 are produced. Outside a burst
    a carrier carries noise of deviation noise per component (same units as
    make_burst, so noise_sigma(snr) matches a burst's own noise). Frame f takes
    cycles 1024 * (f - start_symbol) onwards, the carriers in tag_order: None for
    0..63, "reverse", "shuffle" (a new permutation every frame) or a list of 64 tags.
    """
    rng = np.random.default_rng(seed)
    orders = frame_orders(n_symbols, tag_order, rng)
    values = np.zeros((CARRIERS, n_symbols), dtype=complex)
    if noise:
        values += noise * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
    for carrier, bursts in (bursts_per_carrier or {}).items():
        for first_symbol, symbols in bursts:
            symbols = np.asarray(symbols)
            for k in range(symbols.size):
                frame = first_symbol + k - start_symbol
                if 0 <= frame < n_symbols:
                    values[carrier, frame] = symbols[k]
    i, q = quantize(values)
    stream = []
    for frame in range(n_symbols):
        for slot, carrier in enumerate(orders[frame]):
            cycle = cycle_offset + CYCLES_PER_SAMPLE * (frame * CARRIERS + slot)
            stream.append((cycle, pack_sample(i[carrier, frame], q[carrier, frame], carrier)))
    return stream


# Acquisition
DEFAULT_THRESHOLD = 160
CORR_CLIP = 15


def to_complex(window_samples):
    """Accept complex ints, an (i, q) pair of arrays, or packed tdata words."""
    if isinstance(window_samples, tuple) and len(window_samples) == 2:
        i, q = window_samples
        return np.asarray(i, dtype=np.int64) + 1j * np.asarray(q, dtype=np.int64)
    return np.asarray(window_samples)


def derotation_index(h, n):
    """Phase of hypothesis h at window sample n (0..63) in steps of pi/4."""
    t = np.asarray(n, dtype=np.int64) - WINDOW_CENTRE
    return ((2 * h - 7) * t * t + 1024) >> 11 & 7


def coarse(values):
    """Sample component scaled by 1/8 with rounding and clipped to +-15."""
    return np.clip((np.asarray(values, dtype=np.int64) + 4) >> 3, -CORR_CLIP, CORR_CLIP)


def derotate(i, q, index):
    """Turn coarse samples by -index * pi/4, with 23/32 standing for 1/sqrt(2)."""
    i = np.asarray(i, dtype=np.int64).copy()
    q = np.asarray(q, dtype=np.int64).copy()
    index = np.asarray(index, dtype=np.int64)
    for quarter in range(3):
        turn = (index >> 1) > quarter
        i, q = np.where(turn, q, i), np.where(turn, -i, q)
    odd = (index & 1) == 1
    turned_i = np.clip((23 * (i + q) + 16) >> 5, -CORR_CLIP, CORR_CLIP)
    turned_q = np.clip((23 * (q - i) + 16) >> 5, -CORR_CLIP, CORR_CLIP)
    return np.where(odd, turned_i, i), np.where(odd, turned_q, q)


def window_energy(i, q):
    ci = coarse(i)
    cq = coarse(q)
    return int(np.sum(ci * ci + cq * cq))


def magnitude(ci, cq):
    """max + min / 2, the peak search's measure of |C|."""
    a = np.abs(ci)
    b = np.abs(cq)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def correlations(window_samples):
    """C[h, a] for every hypothesis and alignment, as integer I and Q arrays."""
    x = to_complex(window_samples)
    if x.size != WINDOW:
        raise ValueError("a search window has %d samples" % WINDOW)
    xi = np.round(x.real).astype(np.int64)
    xq = np.round(x.imag).astype(np.int64)
    n = np.arange(WINDOW)
    pilot = pilot_symbols()
    pi_ = pilot.real.astype(np.int64)
    pq_ = pilot.imag.astype(np.int64)
    corr_i = np.zeros((HYPOTHESES, ALIGNMENTS), dtype=np.int64)
    corr_q = np.zeros((HYPOTHESES, ALIGNMENTS), dtype=np.int64)
    for h in range(HYPOTHESES):
        yi, yq = derotate(coarse(xi), coarse(xq), derotation_index(h, n))
        for a in range(ALIGNMENTS):
            si = yi[a:a + PILOT_LENGTH]
            sq = yq[a:a + PILOT_LENGTH]
            corr_i[h, a] = np.sum(pi_ * si + pq_ * sq)
            corr_q[h, a] = np.sum(pi_ * sq - pq_ * si)
    return corr_i, corr_q, window_energy(xi, xq)


def acquire(window_samples, threshold=DEFAULT_THRESHOLD, details=False):
    """Search one 64-sample window, oldest sample first.

    Returns (detected, hypothesis, alignment, corr) with corr the complex
    correlation at the peak. The peak is the largest max + min/2 over all
    hypotheses and alignments 0..32, the lowest hypothesis and then the lowest
    alignment winning a tie. It is detected when 8 |C|^2 > threshold * energy
    and its alignment is not 32.
    """
    corr_i, corr_q, energy = correlations(window_samples)
    metric = magnitude(corr_i, corr_q)
    flat = int(np.argmax(metric))
    hypothesis, alignment = divmod(flat, ALIGNMENTS)
    ci = int(corr_i[hypothesis, alignment])
    cq = int(corr_q[hypothesis, alignment])
    power = ci * ci + cq * cq
    detected = 8 * power > threshold * energy and alignment != ALIGNMENTS - 1
    result = (bool(detected), hypothesis, alignment, complex(ci, cq))
    if details:
        return result + (power, energy)
    return result
