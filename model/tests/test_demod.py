import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from henan import demod
from henan import ldpc
from henan import receiver as rx

MIDWAY_RATES = (-6, -4, -2, 2, 4, 6)


def rate_hz(units):
    """A Doppler rate in units of 2^-13 cycles per sample squared, in Hz/s."""
    return units * 2.0 ** -13 * rx.SYMBOL_RATE ** 2


def detected_burst(rng, snr_db, rate_units, lane=None, freq=20.0):
    """A coded burst found by the model's search. Returns (info bits,
    quantized burst, search outputs) or None when the search missed it."""
    info = rng.integers(0, 2, ldpc.INFO_BITS)
    burst = rx.make_burst(ldpc.encode(info), freq, rate_hz(rate_units), rng.uniform(0, 2 * np.pi),
                          snr_db, int(rng.integers(1 << 30)))
    carrier = int(rng.integers(0, rx.CARRIERS))
    alignment = int(rng.integers(0, 32))
    if lane is not None:
        alignment = alignment - alignment % 4 + (lane - carrier) % 4
    sigma = rx.noise_sigma(snr_db) if snr_db is not None else 0.0
    noise = sigma * (rng.standard_normal(alignment) + 1j * rng.standard_normal(alignment))
    window = rx.quantize(np.concatenate([noise, burst[:rx.WINDOW - alignment]]))
    detected, hypothesis, found, corr = rx.acquire(window)
    if not detected or found != alignment:
        return None
    start = (carrier % 32 + 32 * int(rng.integers(0, 2)) + alignment) % demod.RING_SAMPLES
    search = {"hypothesis": hypothesis, "start": start, "corr": corr, "carrier": carrier}
    return info, rx.quantize(burst), search


def decodes(info, llrs):
    decoded, _, _ = ldpc.decode(llrs, 10, True)
    return np.array_equal(decoded, info)


def test_cordic_angle():
    for degrees in range(0, 360, 7):
        for radius in (20, 60, 127):
            i = round(radius * math.cos(math.radians(degrees)))
            q = round(radius * math.sin(math.radians(degrees)))
            _, _, angle = demod.cordic(i, q, vectoring=True)
            expected = math.atan2(q, i) / (2 * math.pi) * demod.TURN
            miss = (angle - expected + demod.TURN / 2) % demod.TURN - demod.TURN / 2
            assert abs(miss) <= 12, (i, q, angle, expected)


def test_cordic_rotation():
    gain = 4 * 1.6468
    for angle in range(0, demod.TURN, 61):
        x, y, _ = demod.cordic(40, -25, angle)
        turned = complex(40, -25) * np.exp(2j * np.pi * angle / demod.TURN) * gain
        assert abs(complex(x, y) - turned) < 6, (angle, x, y, turned)


def test_llr_scale_matches_decoder_channel_llrs():
    noiseless = ldpc.channel_llrs(np.array([0, 1]), 200.0, 1)
    for i, q in ((32, 32), (-32, 32), (-32, -32), (32, -32)):
        x, y, _ = demod.cordic(i, q, 0)
        assert (demod.llr(x), demod.llr(y)) == (noiseless[0] if i > 0 else noiseless[1],
                                                noiseless[0] if q > 0 else noiseless[1])
    largest = 0
    for angle in range(0, demod.TURN, 8):
        for i, q in ((-128, -128), (127, -128), (127, 127)):
            x, y, _ = demod.cordic(i, q, angle)
            largest = max(largest, abs(demod.llr(x)), abs(demod.llr(y)))
    assert largest <= 68


def test_seed_gives_the_pilot_phase():
    rng = np.random.default_rng(31)
    for h in range(rx.HYPOTHESES):
        for alignment in (0, 9, 16, 27):
            phase = rng.uniform(0, 2 * np.pi)
            burst = rx.make_burst(rng.integers(0, 2, rx.CODE_BITS), 0.0,
                                  rx.rate_hypotheses_hz_per_s()[h], phase)
            window = np.concatenate([np.zeros(alignment), burst[:rx.WINDOW - alignment]])
            detected, hypothesis, found, corr = rx.acquire(rx.quantize(window))
            assert detected and found == alignment
            tracker = demod.seed(corr, hypothesis, alignment, 0)
            miss = tracker.phase() / demod.TURN * 2 * np.pi - phase
            assert abs(math.remainder(miss, 2 * np.pi)) < math.radians(25), (h, alignment)


@pytest.mark.parametrize("lane0", range(4))
def test_column_reads_each_symbol_once_and_keeps_a_correction_per_word(lane0, monkeypatch):
    seen = []
    cordic = demod.cordic

    def recording_cordic(i, q, angle=0, vectoring=False):
        if vectoring:
            seen.append(i)
        return cordic(i, q, angle, vectoring)

    monkeypatch.setattr(demod, "cordic", recording_cordic)
    samples = [(symbol, 20) for symbol in range(demod.COLUMN_SYMBOLS)]
    corrections, _ = demod.track_column(samples, lane0, demod.Tracker(), demod.NARROW_GEAR)
    assert seen == list(range(demod.COLUMN_SYMBOLS))
    assert len(corrections) == (12 if lane0 == 0 else 13)


def word_mismatches(derotation):
    """Symbols whose derotation does not come from their own ring word."""
    mismatches = []
    for lane0 in range(4):
        corrections = [(37 * k + 5, 0) for k in range(13)]
        for symbol in range(demod.COLUMN_SYMBOLS):
            word = (lane0 + symbol) // 4
            if derotation(corrections, lane0, symbol) != 4 * corrections[word][0]:
                mismatches.append((lane0, symbol))
    return mismatches


def test_every_symbol_takes_its_own_words_correction():
    assert word_mismatches(demod.derotation) == []


def test_word_check_sees_a_wrong_word():
    def by_symbol_only(corrections, lane0, symbol):
        return demod.derotation(corrections, 0, symbol)

    assert len(word_mismatches(by_symbol_only)) > 0


def test_frequency_carries_across_the_word():
    corrections = [(100, 8)] * 13
    assert demod.derotation(corrections, 2, 0) == 400
    assert demod.derotation(corrections, 2, 1) == 432
    assert demod.derotation(corrections, 2, 2) == 400
    assert demod.derotation(corrections, 2, 5) == 496


@pytest.mark.parametrize("lane", range(4))
def test_noiseless_burst_at_every_lane_offset(lane):
    rng = np.random.default_rng(40 + lane)
    info, samples, search = detected_burst(rng, None, 0, lane)
    llrs = demod.demodulate(samples, **search)
    code = ldpc.encode(info)
    assert search["start"] % 4 == lane
    assert np.array_equal(llrs < 0, code == 1)
    assert np.all(np.abs(llrs) >= 10) and np.all(np.abs(llrs) <= 14)


@pytest.mark.parametrize("lane", range(4))
def test_near_threshold_at_every_lane_offset(lane):
    # rate 0 lies midway between the grid points -1 and +1
    rng = np.random.default_rng(50 + lane)
    burst = None
    while burst is None:
        burst = detected_burst(rng, 4.0, 0, lane)
    info, samples, search = burst
    llrs, log = demod.demodulate(samples, details=True, **search)
    assert log["mode"] == "narrow"
    assert decodes(info, llrs)


def test_offset_and_midway_rates_decode():
    rng = np.random.default_rng(60)
    results = []
    for units in MIDWAY_RATES:
        burst = None
        while burst is None:
            burst = detected_burst(rng, 15.0, units)
        info, samples, search = burst
        llrs, log = demod.demodulate(samples, details=True, **search)
        results.append((units, log["mode"], decodes(info, llrs)))
    assert all(mode == "wide" and ok for _, mode, ok in results), results


def test_words_match_the_decoder_layout():
    rng = np.random.default_rng(70)
    _, samples, search = detected_burst(rng, None, 0)
    llrs = demod.demodulate(samples, **search)
    words = ldpc.llr_words(llrs)
    assert len(words) == 192
    assert (words[8 * 3 + 5] >> 16) & 0xFF == llrs[96 * 3 + 5 + 16] & 0xFF


def test_short_burst_is_refused():
    with pytest.raises(ValueError):
        demod.demodulate(np.zeros(100, complex), 0, 0, complex(100, 0), 0)
