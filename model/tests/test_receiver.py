import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from henan import receiver as rx


def random_bits(rng):
    return rng.integers(0, 2, rx.CODE_BITS)


def noise(rng, sigma, count):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def window_with_pilot(rng, alignment, snr_db=None, rate=0.0, freq=0.0):
    """A quantized 64-sample window whose pilot starts at the given alignment."""
    burst = rx.make_burst(random_bits(rng), freq, rate, rng.uniform(0, 2 * np.pi), snr_db,
                          int(rng.integers(1 << 30)))
    sigma = rx.noise_sigma(snr_db) if snr_db is not None else 0.0
    samples = np.concatenate([noise(rng, sigma, alignment), burst[:rx.WINDOW - alignment]])
    return rx.quantize(samples)


def test_pilot_is_the_golay_sequence():
    pilot = rx.pilot_symbols()
    assert pilot.size == 32
    assert np.allclose(pilot, (1 + 1j) * np.conj(rx.golay_sequence()[::-1]))
    correlation = np.correlate(pilot, pilot, "full")
    assert abs(correlation[31]) == 64
    assert np.max(np.abs(np.delete(correlation, 31))) == pytest.approx(8)
    assert pilot.sum() == 0


def test_lattice_matches_direct_correlation():
    rng = np.random.default_rng(1)
    i = rng.integers(-127, 128, 64)
    q = rng.integers(-127, 128, 64)
    corr_i, corr_q, _ = rx.correlations((i, q))
    for h in range(rx.HYPOTHESES):
        yi, yq = rx.derotate(rx.coarse(i), rx.coarse(q), rx.derotation_index(h, np.arange(64)))
        lattice = rx.golay_correlate(yi + 1j * yq)[31:]
        assert np.array_equal(lattice.real.astype(int), corr_i[h])
        assert np.array_equal(lattice.imag.astype(int), corr_q[h])
    assert np.max(np.abs(corr_i)) < 1024


def test_gray_mapping():
    bits = np.zeros(rx.CODE_BITS, dtype=int)
    bits[2] = 1
    bits[5] = 1
    symbols = rx.modulate(bits)
    assert symbols.size == rx.PAYLOAD_SYMBOLS
    assert symbols[0] == 1 + 1j
    assert symbols[1] == -1 + 1j
    assert symbols[2] == 1 - 1j


def test_burst_and_quantize():
    rng = np.random.default_rng(2)
    burst = rx.make_burst(random_bits(rng))
    assert burst.shape == (rx.BURST_SYMBOLS,)
    assert np.allclose(burst[:32], rx.pilot_symbols())
    i, q = rx.quantize(np.array([1 + 1j, 5 - 5j, -0.5 + 0.25j]))
    assert list(i) == [32, 127, -16]
    assert list(q) == [32, -127, 8]


def test_sample_stream_order():
    rng = np.random.default_rng(3)
    burst = rx.make_burst(random_bits(rng))
    stream = rx.sample_stream({5: [(10, burst)]}, 9, 3, 0.0, seed=1)
    assert len(stream) == 3 * 64
    assert [c for c, _ in stream[:3]] == [0, 16, 32]
    assert [rx.unpack_sample(t)[2] for _, t in stream[:64]] == list(range(64))
    pilot_i, pilot_q = rx.quantize(rx.pilot_symbols()[:1])
    assert rx.unpack_sample(stream[64 + 5][1]) == (pilot_i[0], pilot_q[0], 5)
    assert rx.unpack_sample(stream[5][1]) == (0, 0, 5)
    shuffled = rx.sample_stream({}, 0, 2, 0.1, seed=1, tag_order="shuffle")
    assert sorted(rx.unpack_sample(t)[2] for _, t in shuffled[64:]) == list(range(64))


def test_pilot_found_at_every_alignment():
    rng = np.random.default_rng(4)
    for alignment in range(rx.ALIGNMENTS - 1):
        detected, hypothesis, found, corr = rx.acquire(window_with_pilot(rng, alignment, 10.0))
        assert detected and found == alignment, alignment


def test_alignment_32_goes_to_the_next_window():
    rng = np.random.default_rng(5)
    burst = rx.make_burst(random_bits(rng), snr_db=10.0, seed=9)
    samples = np.concatenate([noise(rng, rx.noise_sigma(10.0), 32), burst[:64]])
    i, q = rx.quantize(samples)
    detected, _, alignment, _ = rx.acquire((i[:64], q[:64]))
    assert not detected and alignment == 32
    detected, _, alignment, _ = rx.acquire((i[32:], q[32:]))
    assert detected and alignment == 0


def test_no_detection_on_noise():
    rng = np.random.default_rng(6)
    for _ in range(300):
        detected, _, _, _ = rx.acquire(rx.quantize(noise(rng, 1.0, 64)))
        assert not detected
    assert not rx.acquire((np.zeros(64, int), np.zeros(64, int)))[0]


def test_detection_rate_at_6db():
    rng = np.random.default_rng(7)
    hits = 0
    for _ in range(100):
        alignment = int(rng.integers(0, 32))
        detected, _, found, _ = rx.acquire(window_with_pilot(rng, alignment, 6.0))
        hits += detected and found == alignment
    assert hits >= 95


def test_rates_on_and_between_grid_points():
    rng = np.random.default_rng(8)
    rates = rx.rate_hypotheses_hz_per_s()
    midpoints = 0.5 * (rates[:-1] + rates[1:])
    for rate in np.concatenate([rates, midpoints]):
        for alignment in (0, 16, 31):
            detected, _, found, corr = rx.acquire(window_with_pilot(rng, alignment, None, rate))
            assert detected and found == alignment
            # a clean pilot at nominal level correlates to 256
            assert abs(corr) > 0.9 * 256, (rate, alignment, abs(corr))


def test_derotation_turns_the_right_way():
    rng = np.random.default_rng(10)
    rates = rx.rate_hypotheses_hz_per_s()
    for h, opposite in ((0, 7), (7, 0)):
        corr_i, corr_q, _ = rx.correlations(window_with_pilot(rng, 16, None, rates[h]))
        power = corr_i[:, 16] ** 2 + corr_q[:, 16] ** 2
        assert power[h] > 1.15 * power[opposite]


def test_derotation_phase_table():
    assert rx.derotation_index(0, 0) == (-7 * 1024 + 1024) >> 11 & 7
    assert rx.derotation_index(7, 0) == 4
    assert rx.derotation_index(3, 32) == 0
    assert rx.derotation_index(4, 0) == 1
    assert rx.derotation_index(4, 1) == 0
