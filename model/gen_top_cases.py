#!/usr/bin/env python3
"""Writes the cases of the henan_rx testbench into tests/cases/henan_rx."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from henan import demod, framing, ldpc  # noqa: E402
from henan import receiver as rx  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases", "henan_rx")
GENERATOR = "gen_top_cases.py"
MAGIC = 0x48520001
CFG_WORDS = 4096
LIST_BASE = 64
BURST_WORDS = 8
FRAME_WORDS = 20
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# Configuration words, as the bench reads them
CFG = {
    "noise_seed": 1,
    "noise_gain": 2,
    "mask_low": 3,
    "mask_high": 4,
    "threshold": 5,
    "max_iter": 6,
    "early_stop": 7,
    "bursts": 8,
    "frames": 9,
    "detected": 10,
    "dropped": 11,
    "lost": 12,
    "delivered": 13,
    "crc_errors": 14,
    "symbols": 15,
    "detections": 16,
    "detection_base": 17,
    "decode_cycles": 18,
    "late": 19,
    "late_base": 20,
    "cut_after": 21,
    "order_carrier": 22,
    "order_count": 23,
}

# Burst flags
FLAG_PILOT_ONLY = 1
FLAG_HOLD = 2
FLAG_LOST = 4

# Word 19 of a frame: tuser in bit 0, then what the bench checks of the packet
FRAME_ITERATIONS_SHIFT = 8
FRAME_TIMED = 1 << 16
FRAME_DECODER = 1 << 17
FRAME_DECODER_SHIFT = 20

# Frames from a burst's last sample until its decoder has taken the last LLR
# word: the last column takes about 1,933 cycles
LOAD_TAIL_FRAMES = 3
FRAME_CYCLES = rx.CARRIERS * rx.CYCLES_PER_SAMPLE

# Cycles from the decision of the last iteration until the status word has
# left, with room to spare over the lone codeword's drain of about 170 cycles
STATUS_TAIL_CYCLES = 400

# Sample count at which the abort run resets the core
ABORT_RESET_COUNT = 200

# Carrier of the abort case's noiseless burst. The bench moves it behind its
# partner carrier + 32 in the frame that queues the job holding its pilot.
ORDER_CARRIER = 16 + 9

# Seed of the pool case's burst with a quiet change
QUIET_SEED = 1

# Workload carriers, antenna 0 first. The guard case moves antenna 0's burst
# to carrier 9, whose pilot is then found first, and adds a lone pilot on
# carrier 12, found by its job at count GUARD_JOB.
WORKLOAD_CARRIERS = (2, 16 + 7, 32 + 12, 48 + 13)
GUARD_BURST_CARRIERS = (9, 16 + 7, 32 + 12, 48 + 13)
GUARD_CARRIER = 12
GUARD_JOB = 1228
GUARD_ALIGNMENT = 16


# Bench noise

def _mix(x):
    x = x ^ (x >> np.uint32(16))
    x = x * np.uint32(0x7FEB352D)
    x = x ^ (x >> np.uint32(15))
    x = x * np.uint32(0x846CA68B)
    return x ^ (x >> np.uint32(16))


def _nibble_sum(bits):
    return ((bits & 15) + ((bits >> 4) & 15) + ((bits >> 8) & 15) + ((bits >> 12) & 15)).astype(np.int64) - 30


def bench_noise(seed, gain, carriers, samples):
    """I and Q of the bench's noise, (carrier, sample count) arrays, as the bench makes them."""
    with np.errstate(over="ignore"):
        c = np.arange(carriers, dtype=np.uint32)[:, None]
        n = np.arange(samples, dtype=np.uint32)[None, :]
        x = np.uint32(seed) ^ (c * np.uint32(0x9E3779B1)) ^ (n * np.uint32(0x85EBCA77))
        x = _mix(x)
    i = np.clip(_nibble_sum(x & np.uint32(0xFFFF)) * gain, -127, 127)
    q = np.clip(_nibble_sum(x >> np.uint32(16)) * gain, -127, 127)
    return i, q


class Scenario:
    """Every carrier's samples, by the count at which the design takes them."""

    def __init__(self, name, samples, noise_seed=1, noise_gain=1, mask=(1 << 64) - 1,
                 threshold=rx.DEFAULT_THRESHOLD, max_iter=10, early_stop=False):
        self.name = name
        self.samples = samples
        self.noise_seed = noise_seed
        self.noise_gain = noise_gain
        self.mask = mask
        self.threshold = threshold
        self.max_iter = max_iter
        self.early_stop = early_stop
        self.noise = bench_noise(noise_seed, noise_gain, rx.CARRIERS, samples)
        self.streams = {}
        self.bursts = []
        self.frames = []
        self.expect = {"dropped": 0, "lost": 0, "delivered": 0, "crc_errors": 0}
        self.detections = []
        self.decode_cycles = 0
        self.late = {}
        self.cut_after = 0
        self.order = (0, 0)

    def stream(self, epoch):
        if epoch not in self.streams:
            self.streams[epoch] = (self.noise[0].copy(), self.noise[1].copy())
        return self.streams[epoch]

    def place(self, carrier, start, symbols, flags=0, info=0, epoch=0):
        """Put quantized symbols on a carrier from sample count start on, in an epoch."""
        i, q = rx.quantize(symbols)
        end = start + i.size
        if end > self.samples:
            raise ValueError("burst runs past the scenario")
        for other in self.bursts:
            if (other["carrier"] == carrier and other["epoch"] == epoch
                    and start < other["end"] and other["start"] < end):
                raise ValueError("bursts overlap on carrier %d" % carrier)
        stream_i, stream_q = self.stream(epoch)
        stream_i[carrier, start:end] = i
        stream_q[carrier, start:end] = q
        burst = {"carrier": carrier, "start": start, "end": end, "i": i, "q": q, "epoch": epoch,
                 "flags": flags | (epoch << 4), "info": info, "frame": None}
        self.bursts.append(burst)
        return burst

    def remove(self, burst):
        """Take a burst out again, leaving the bench's noise."""
        self.bursts.remove(burst)
        stream_i, stream_q = self.stream(burst["epoch"])
        carrier = burst["carrier"]
        stream_i[carrier, burst["start"]:burst["end"]] = self.noise[0][carrier, burst["start"]:burst["end"]]
        stream_q[carrier, burst["start"]:burst["end"]] = self.noise[1][carrier, burst["start"]:burst["end"]]

    def window(self, carrier, count, epoch=0):
        """The 64 samples before count, oldest first."""
        stream_i, stream_q = self.stream(epoch)
        return (stream_i[carrier, count - rx.WINDOW:count], stream_q[carrier, count - rx.WINDOW:count])

    def search_carrier(self, carrier, epoch=0):
        """Detections of one carrier's jobs: (epoch, count, carrier, hypothesis, alignment, corr)."""
        found = []
        first = carrier % 32 if carrier % 32 else 32
        for count in range(first, self.samples + 1, 32):
            if count < rx.WINDOW:
                continue
            detected, hypothesis, alignment, corr = rx.acquire(self.window(carrier, count, epoch),
                                                               self.threshold)
            if detected:
                found.append((epoch, count, carrier, hypothesis, alignment, corr))
        return found

    def search(self, epochs=(0,)):
        """Every detection of every enabled carrier, in time order (frame, then tag)."""
        found = []
        for epoch in epochs:
            for carrier in range(rx.CARRIERS):
                if (self.mask >> carrier) & 1:
                    found += self.search_carrier(carrier, epoch)
        found.sort(key=lambda d: (d[0], d[1] + self.late.get(d[2], 0), d[2]))
        self.detections = found
        return found

    def add_frame(self, header, info_bits, ok, iterations=None, decoder=None):
        """A packet the bench expects. With iterations, the bench holds its delay after the
        burst to that many early-stop iterations; with decoder, the header's decoder field."""
        words = [word for word, _, _ in framing.output_frame(header, info_bits, ok)]
        check = framing.output_frame(header, info_bits, ok)[-1][2]
        if iterations is not None:
            check |= FRAME_TIMED | (iterations << FRAME_ITERATIONS_SHIFT)
        if decoder is not None:
            check |= FRAME_DECODER | (decoder << FRAME_DECODER_SHIFT)
        self.frames.append(words + [check])
        return len(self.frames) - 1

    def write(self):
        cfg = [0] * LIST_BASE
        cfg[0] = MAGIC
        values = {
            "noise_seed": self.noise_seed,
            "noise_gain": self.noise_gain,
            "mask_low": self.mask & MASK32,
            "mask_high": self.mask >> 32,
            "threshold": self.threshold,
            "max_iter": self.max_iter,
            "early_stop": int(self.early_stop),
            "bursts": len(self.bursts),
            "frames": len(self.frames),
            "detected": len(self.detections),
            "symbols": self.samples,
            "detections": len(self.detections),
            "decode_cycles": self.decode_cycles,
            "cut_after": self.cut_after,
            "order_carrier": self.order[0],
            "order_count": self.order[1],
        }
        values.update(self.expect)
        bursts = sorted(self.bursts, key=lambda b: (b["carrier"], b["start"]))
        samples = []
        listing = []
        for burst in bursts:
            listing += [burst["carrier"], burst["start"], burst["end"] - burst["start"], len(samples),
                        MASK32 if burst["frame"] is None else burst["frame"], burst["flags"],
                        0, burst["info"]]
            samples += [((int(q) & 0xFF) << 8) | (int(i) & 0xFF) for i, q in zip(burst["i"], burst["q"])]
        values["detection_base"] = LIST_BASE + len(listing)
        for epoch, count, carrier, _, _, _ in self.detections:
            listing.append((carrier << 24) | (epoch << 20) | count)
        values["late"] = len(self.late)
        values["late_base"] = LIST_BASE + len(listing)
        for carrier, frames in sorted(self.late.items()):
            listing.append((carrier << 8) | frames)
        for key, value in values.items():
            cfg[CFG[key]] = value & MASK32
        cfg += [value & MASK32 for value in listing]
        if len(cfg) > CFG_WORDS:
            raise ValueError("case %s is too long for the bench" % self.name)
        note = "// generated by model/%s, do not edit" % GENERATOR
        os.makedirs(CASE_DIR, exist_ok=True)
        base = os.path.join(CASE_DIR, self.name)
        with open(base + "_cfg.hex", "w") as out:
            out.write(note + "\n")
            out.writelines("%08x\n" % value for value in cfg)
        with open(base + "_smp.hex", "w") as out:
            out.write(note + "\n")
            out.writelines("%04x\n" % value for value in (samples or [0]))
        with open(base + "_frm.hex", "w") as out:
            out.write(note + "\n")
            for frame in (self.frames or [[0] * FRAME_WORDS]):
                out.writelines("%016x\n" % (value & MASK64) for value in frame)
        print("%s: %d bursts, %d frames, %d detections" % (self.name, len(self.bursts),
                                                          len(self.frames), len(self.detections)))


def rate_hz(units):
    """A Doppler rate in units of 2^-13 cycles per sample squared, in Hz/s."""
    return units * 2.0 ** -rx.RATE_SHIFT * rx.SYMBOL_RATE ** 2


def coded_burst(scenario, rng, carrier, start, snr_db, freq_hz=0.0, rate_units=0, epoch=0):
    """A coded burst with its pilot at sample count start, noiseless when snr_db is None."""
    info, code = random_codeword(rng)
    symbols = rx.make_burst(code, freq_hz, rate_hz(rate_units), rng.uniform(0, 2 * np.pi), snr_db,
                            int(rng.integers(1 << 30)))
    burst = scenario.place(carrier, start, symbols, epoch=epoch)
    burst["sent"] = info
    return burst


def open_slots(scenario, epoch=0):
    """Detections in time order open their antenna's slot and claim the lowest free decoder.
    Returns the bursts that got a slot, each with its detection and decoder."""
    slots = {}
    decoders = []
    bursts = [b for b in scenario.bursts if b["epoch"] == epoch]
    for found_epoch, count, carrier, hypothesis, alignment, corr in scenario.detections:
        if found_epoch != epoch:
            continue
        pilot = count - rx.WINDOW + alignment
        match = [b for b in bursts if b["carrier"] == carrier and b["start"] == pilot]
        if not match:
            raise AssertionError("detection on carrier %d at count %d matches no burst" % (carrier, count))
        burst = match[0]
        antenna = carrier >> 4
        if antenna in slots or "decoder" in burst:
            continue
        if len(decoders) == 4:
            raise AssertionError("the case needs more than four decoders at once")
        burst["decoder"] = len(decoders)
        burst["detection"] = (count, hypothesis, alignment, corr)
        slots[antenna] = burst
        decoders.append(burst)
    return decoders


def decode_frames(max_iter):
    """Frames from a codeword's last load word until its status word has left the
    decoder, for a lone codeword with early stop at the iteration limit and the
    output running."""
    cycles = max_iter * (ldpc.ITERATION_CYCLES + ldpc.EARLY_STOP_GAP) + STATUS_TAIL_CYCLES
    return -(-cycles // FRAME_CYCLES)


def claim_decoders(requests, decode_length, release=0, decoders=4):
    """The decoder that each detection claims, or None for a burst lost.

    requests holds (count, antenna, end) in detection order, all in one epoch:
    the count at which the detection comes and the count after the burst's last
    sample. A claim lasts until the decoder has taken the last LLR word. The
    codeword then holds one of the decoder's two buffers until its status word
    has left the decoder, decode_length frames later. While the output is held
    it waits in the decoder, so it holds the buffer until count release at
    least. The lowest numbered decoder that is neither claimed nor holding two
    codewords is picked. Counts are whole frames, so a case must keep its
    detections a few frames away from these edges."""
    claimed = [-1] * decoders
    loaded = [[] for _ in range(decoders)]
    slots = {}
    picks = []
    for count, antenna, end in requests:
        if slots.get(antenna, -1) > count:
            raise AssertionError("antenna %d gets a pilot while its slot is open" % antenna)
        free = []
        for decoder in range(decoders):
            held = [load for load in loaded[decoder] if load <= count < max(load + decode_length, release)]
            if claimed[decoder] <= count and len(held) < 2:
                free.append(decoder)
        if not free:
            picks.append(None)
            continue
        decoder = free[0]
        claimed[decoder] = end + LOAD_TAIL_FRAMES
        slots[antenna] = end + LOAD_TAIL_FRAMES
        loaded[decoder].append(end + LOAD_TAIL_FRAMES)
        picks.append(decoder)
    return picks


def burst_llrs(scenario, burst):
    """Demodulate a burst from the detection that opened its slot."""
    count, hypothesis, alignment, corr = burst["detection"]
    carrier = burst["carrier"]
    start = (count + alignment) % rx.WINDOW
    stream_i, stream_q = scenario.stream(burst["epoch"])
    first = burst["start"]
    samples = (stream_i[carrier, first:first + rx.BURST_SYMBOLS],
               stream_q[carrier, first:first + rx.BURST_SYMBOLS])
    llrs = demod.demodulate(samples, hypothesis, start, corr, carrier)
    meta = carrier | (hypothesis << 6) | (start << 9) | (alignment << 15)
    return meta, llrs


def model_decode(scenario, burst):
    """Demodulate and decode a burst from the detection that opened its slot."""
    meta, llrs = burst_llrs(scenario, burst)
    info, iterations, ok = ldpc.decode(llrs, scenario.max_iter, scenario.early_stop)
    return meta, info, iterations, ok


def quiet_changes(llrs, max_iter):
    """Replays the model's decoder layer by layer. For each iteration, returns
    whether its reads satisfied every check, and the layers whose write-back
    changed a hard decision."""
    posterior = ldpc._saturate(np.asarray(llrs, dtype=np.int64)).copy()
    gathers = ldpc._lifted_gather()
    position = np.arange(ldpc.ROW_WEIGHT)[:, None]
    min1 = np.zeros((ldpc.ROWS, ldpc.LIFT), dtype=np.int64)
    min2 = np.zeros((ldpc.ROWS, ldpc.LIFT), dtype=np.int64)
    index = np.zeros((ldpc.ROWS, ldpc.LIFT), dtype=np.int64)
    signs = np.zeros((ldpc.ROWS, ldpc.ROW_WEIGHT, ldpc.LIFT), dtype=np.int64)
    trace = []
    for iteration in range(1, max_iter + 1):
        satisfied = True
        changed = []
        for layer in ldpc.layer_order():
            read = posterior[gathers[layer]]
            read_sign = (read < 0).astype(np.int64)
            if np.any(np.bitwise_xor.reduce(read_sign, axis=0)):
                satisfied = False
            if iteration == 1:
                old = np.zeros_like(read)
            else:
                total = np.bitwise_xor.reduce(signs[layer], axis=0)
                magnitude = np.where(position == index[layer], min2[layer], min1[layer])
                old = np.where((signs[layer] ^ total) == 1, -magnitude, magnitude)
            q = ldpc._saturate(read - old)
            q_sign = (q < 0).astype(np.int64)
            q_mag = np.clip(np.abs(q) - ldpc.OFFSET, 0, ldpc.MESSAGE_MAX)
            first = np.full(ldpc.LIFT, ldpc.MESSAGE_MAX)
            second = np.full(ldpc.LIFT, ldpc.MESSAGE_MAX)
            where = np.zeros(ldpc.LIFT, dtype=np.int64)
            for j in range(ldpc.ROW_WEIGHT):
                below_first = q_mag[j] < first
                below_second = (q_mag[j] < second) & ~below_first
                second = np.where(below_first, first, np.where(below_second, q_mag[j], second))
                where = np.where(below_first, j, where)
                first = np.where(below_first, q_mag[j], first)
            min1[layer] = first
            min2[layer] = second
            index[layer] = where
            signs[layer] = q_sign
            total = np.bitwise_xor.reduce(q_sign, axis=0)
            magnitude = np.where(position == where, second, first)
            written = ldpc._saturate(q + np.where((q_sign ^ total) == 1, -magnitude, magnitude))
            if np.any((written < 0) != (read < 0)):
                changed.append(layer)
            posterior[gathers[layer]] = written
        trace.append((satisfied, changed))
    return trace


def quiet_change_burst(scenario, carrier, start, seed, tries=8000):
    """A noiseless burst with three or four payload samples pushed across zero,
    chosen so that an iteration up to the limit satisfies every check on its
    reads while a write-back before the last layer changes a hard decision.
    Such an iteration has not converged, and the decoder ends at the limit
    without converging."""
    rng = np.random.default_rng(seed)
    info, code = random_codeword(rng)
    symbols = rx.make_burst(code)
    burst = scenario.place(carrier, start, symbols)
    found = [d for d in scenario.search_carrier(carrier) if d[1] - rx.WINDOW + d[4] == start]
    if not found:
        raise AssertionError("the noiseless pilot on carrier %d is not found" % carrier)
    burst["detection"] = found[0][1], found[0][3], found[0][4], found[0][5]
    limit = scenario.max_iter
    last_layer = ldpc.layer_order()[-1]
    for _ in range(tries):
        pushed = symbols.copy()
        for bit in rng.choice(ldpc.CODE_BITS, int(rng.integers(3, 5)), replace=False):
            # Sample value on the wrong side, 64 to 127 after quantization
            value = int(rng.integers(64, 128)) / rx.AMPLITUDE * (1 if code[bit] else -1)
            symbol = rx.PILOT_LENGTH + bit // 2
            if bit % 2 == 0:
                pushed[symbol] = value + 1j * pushed[symbol].imag
            else:
                pushed[symbol] = pushed[symbol].real + 1j * value
        scenario.remove(burst)
        detection = burst["detection"]
        burst = scenario.place(carrier, start, pushed)
        burst["detection"] = detection
        _, llrs = burst_llrs(scenario, burst)
        _, iterations, ok = ldpc.decode(llrs, limit, True)
        quiet = [n for n, (satisfied, layers) in enumerate(quiet_changes(llrs, limit), 1)
                 if satisfied and any(layer != last_layer for layer in layers)]
        if quiet and not ok:
            burst["sent"] = info
            del burst["detection"]
            return burst
    raise AssertionError("no burst on carrier %d with a quiet change" % carrier)


def expect_frames(scenario, bursts, must_decode=True):
    """The model's packet for every burst that got a slot."""
    crc_errors = 0
    for burst in bursts:
        meta, info, iterations, ok = model_decode(scenario, burst)
        if must_decode and not (ok and np.array_equal(info, burst["sent"])):
            raise AssertionError("the model does not decode the burst on carrier %d" % burst["carrier"])
        header = framing.header_word(meta, burst["carrier"] >> 4, burst["decoder"], 0)
        burst["frame"] = scenario.add_frame(header, info, ok)
        crc_errors += 0 if framing.crc_ok(info) else 1
        print("  carrier %2d: pilot at %d, meta %05x, decoder %d, %d iterations, %s"
              % (burst["carrier"], burst["start"], meta, burst["decoder"], iterations,
                 "good" if ok and framing.crc_ok(info) else "failed"))
    scenario.expect["delivered"] = len(bursts)
    scenario.expect["crc_errors"] = crc_errors


def random_codeword(rng):
    data = rng.integers(0, 2, framing.DATA_BITS)
    info = np.array(framing.info_with_crc(data), dtype=np.int64)
    return info, ldpc.encode(info)


# Cases

def alignment_case():
    """A pilot at every alignment 0 to 32 of the job that should find it, all on different carriers."""
    rng = np.random.default_rng(11)
    scenario = Scenario("alignment", samples=136, noise_seed=0x5A17, noise_gain=1)
    for alignment in range(rx.ALIGNMENTS):
        carrier = (alignment * 2 + alignment // 32) % rx.CARRIERS
        count = rx.WINDOW + carrier % 32
        _, code = random_codeword(rng)
        burst = rx.make_burst(code, 0.0, 0.0, rng.uniform(0, 2 * np.pi), 10.0, int(rng.integers(1 << 30)))
        scenario.place(carrier, count - rx.WINDOW + alignment, burst[:rx.PILOT_LENGTH], FLAG_PILOT_ONLY,
                       info=alignment)
    # Pilots whose peak lies just above or just below the threshold, where any
    # difference in the search's arithmetic changes the outcome
    for number, carrier in enumerate(range(3, 19, 2)):
        above = number % 2 == 0
        count = rx.WINDOW + carrier % 32
        for _ in range(2000):
            _, code = random_codeword(rng)
            alignment = int(rng.integers(0, 32))
            burst = rx.make_burst(code, 0.0, 0.0, rng.uniform(0, 2 * np.pi), -2.0, int(rng.integers(1 << 30)))
            placed = scenario.place(carrier, count - rx.WINDOW + alignment, burst[:rx.PILOT_LENGTH],
                                    FLAG_PILOT_ONLY, info=alignment)
            detected, _, _, _, power, energy = rx.acquire(scenario.window(carrier, count), scenario.threshold,
                                                          details=True)
            ratio = 8 * power / (scenario.threshold * energy)
            others = scenario.search_carrier(carrier)
            if (above and detected and ratio < 1.03 and len(others) == 1) or \
                    (not above and 0.97 < ratio < 1.0 and not others):
                break
            scenario.remove(placed)
        else:
            raise AssertionError("no pilot near the threshold on carrier %d" % carrier)
    found = scenario.search()
    carriers = sorted({carrier for _, _, carrier, _, _, _ in found})
    if len(found) != rx.ALIGNMENTS + 4 or len(carriers) != len(found):
        raise AssertionError("the model does not find every pilot once: %r" % (found,))
    scenario.write()


def mbist_case():
    """Noise before the run, then a pilot after it, which the restarted search must find."""
    rng = np.random.default_rng(12)
    scenario = Scenario("mbist", samples=80, noise_seed=0xB157, noise_gain=1)
    _, code = random_codeword(rng)
    burst = rx.make_burst(code, 0.0, 0.0, 1.0, 10.0, 7)
    carrier = 37
    scenario.place(carrier, carrier % 32 + 13, burst[:rx.PILOT_LENGTH], FLAG_PILOT_ONLY, epoch=1)
    # The bench starts the run as the job that would find this one is queued
    _, code = random_codeword(rng)
    burst = rx.make_burst(code, 0.0, 0.0, 2.0, 10.0, 8)
    job = rx.WINDOW + 5
    scenario.place(5, job - rx.WINDOW + 20, burst[:rx.PILOT_LENGTH], FLAG_PILOT_ONLY | FLAG_HOLD, info=job)
    found = scenario.search(epochs=(0, 1))
    if [(epoch, count, carrier) for epoch, count, carrier, _, _, _ in found] != [(0, job, 5), (1, 69, 37)]:
        raise AssertionError("the model should find one pilot before the run and one after: %r" % (found,))
    scenario.detections = found[1:]
    scenario.write()


def decodable_burst(scenario, rng, carrier, start, snr_db, freq_hz, rate_units, tries=40):
    """A burst that the model's search finds at its pilot and that the model decodes."""
    for _ in range(tries):
        burst = coded_burst(scenario, rng, carrier, start, snr_db, freq_hz, rate_units)
        found = [d for d in scenario.search_carrier(carrier) if d[1] - rx.WINDOW + d[4] == start]
        if found:
            burst["detection"] = found[0][1], found[0][3], found[0][4], found[0][5]
            _, info, _, ok = model_decode(scenario, burst)
            del burst["detection"]
            if ok and np.array_equal(info, burst["sent"]):
                return burst
        scenario.remove(burst)
    raise AssertionError("no burst on carrier %d decodes" % carrier)


def workload_bursts(name, carriers=WORKLOAD_CARRIERS):
    """Four bursts, one per antenna, ending in the same symbol period and decoded with 31
    iterations. Their payloads start at the four lanes of a ring word, at 4 dB with a 20 Hz
    residual and a Doppler rate midway between grid points. The carriers start late by
    0 to 3 frames, so that their pilots sit at different counts but end together."""
    rng = np.random.default_rng(21)
    scenario = Scenario(name, samples=40 + 3 + rx.BURST_SYMBOLS + 8, noise_seed=0x3011,
                        noise_gain=1, max_iter=31, early_stop=False)
    for lane, carrier in enumerate(carriers):
        scenario.late[carrier] = 3 - lane
        decodable_burst(scenario, rng, carrier, 40 + lane, 4.0, 20.0, 0)
    return scenario


def workload_frames(scenario):
    scenario.search()
    bursts = open_slots(scenario)
    if len(bursts) != 4:
        raise AssertionError("%s: %d bursts opened" % (scenario.name, len(bursts)))
    expect_frames(scenario, bursts)
    scenario.decode_cycles = scenario.max_iter * ldpc.ITERATION_CYCLES
    return bursts


def workload_case():
    scenario = workload_bursts("workload")
    workload_frames(scenario)
    scenario.write()


def guard_case():
    """The workload's bursts, with antenna 0's on carrier 9 so that its pilot is found
    first and it goes to decoder 0, and a lone pilot on antenna 0 that is found in the
    frame after those bursts end, while decoders 1 to 3 are still loading. The pool run
    plays the case twice and times the source so that the pilot's detection comes
    within decoder 0's guard after its last word, so the pilot is lost each time."""
    scenario = workload_bursts("guard", GUARD_BURST_CARRIERS)
    _, code = random_codeword(np.random.default_rng(23))
    pilot = rx.make_burst(code, 20.0, 0.0, 0.5, 10.0, 78)[:rx.PILOT_LENGTH]
    lost = scenario.place(GUARD_CARRIER, GUARD_JOB - rx.WINDOW + GUARD_ALIGNMENT, pilot,
                          FLAG_PILOT_ONLY | FLAG_LOST)
    bursts = workload_frames(scenario)
    if bursts[0]["carrier"] != GUARD_BURST_CARRIERS[0]:
        raise AssertionError("guard: antenna 0's burst does not go to decoder 0")
    found = [d for d in scenario.detections if d[2] == GUARD_CARRIER]
    if [(count, alignment) for _, count, _, _, alignment, _ in found] != [(GUARD_JOB, GUARD_ALIGNMENT)]:
        raise AssertionError("guard: the pilot is found at %r" % (found,))
    lost["info"] = GUARD_JOB
    scenario.expect["lost"] = 1
    scenario.write()


def one_satellite_case():
    """Antenna 0 searched, one burst at 4 dB, one decoder."""
    rng = np.random.default_rng(22)
    start = 45
    scenario = Scenario("one_satellite", samples=start + rx.BURST_SYMBOLS + 8, noise_seed=0x0511,
                        noise_gain=1, mask=0xFFFF, max_iter=10, early_stop=False)
    decodable_burst(scenario, rng, 9, start, 4.0, 20.0, 0)
    scenario.search()
    bursts = open_slots(scenario)
    expect_frames(scenario, bursts)
    scenario.decode_cycles = scenario.max_iter * ldpc.ITERATION_CYCLES
    scenario.write()


def abort_case():
    """Bursts on all four antennas cut by a core reset while they load, then four more at 20 Hz
    residual, decoded with 10 iterations: the first fails to decode and goes out as decoded, the
    second, at a rate midway between grid points, goes out whole under backpressure, and the run
    starts the BIST while the third drains and the fourth iterates. The second is noiseless, and
    the bench moves its carrier in the frame that queues the job holding its pilot."""
    rng = np.random.default_rng(24)
    start = 40
    scenario = Scenario("abort", samples=start + rx.BURST_SYMBOLS + 8, noise_seed=0xAB0E,
                        noise_gain=1, max_iter=10, early_stop=False)
    carriers = (3, 16 + 9, 32 + 1, 48 + 6)

    # before the reset, which the bench applies at count ABORT_RESET_COUNT
    for carrier in carriers:
        coded_burst(scenario, rng, carrier, carrier % 32 + 5, 15.0, 0.0, 0, epoch=0)
        if not [d for d in scenario.search_carrier(carrier, 0) if d[1] < ABORT_RESET_COUNT - 16]:
            raise AssertionError("a burst before the reset is not found")

    # after the reset
    for _ in range(200):
        burst = coded_burst(scenario, rng, carriers[0], start, 1.5, 20.0, 0, epoch=1)
        found = [d for d in scenario.search_carrier(carriers[0], 1) if d[1] - rx.WINDOW + d[4] == start]
        if found:
            burst["detection"] = found[0][1], found[0][3], found[0][4], found[0][5]
            _, info, _, ok = model_decode(scenario, burst)
            del burst["detection"]
            if not ok:
                break
        scenario.remove(burst)
    else:
        raise AssertionError("no burst found that fails to decode")
    for carrier, rate in zip(carriers[1:], (2, -6, 4)):
        snr_db = None if carrier == ORDER_CARRIER else 15.0
        coded_burst(scenario, rng, carrier, start, snr_db, 20.0, rate, epoch=1)
    scenario.search(epochs=(1, 2))
    scenario.order = (ORDER_CARRIER, order_change_job(scenario, ORDER_CARRIER, epoch=1))
    bursts = open_slots(scenario, epoch=1)
    if len(bursts) != 4:
        raise AssertionError("abort: %d bursts opened" % len(bursts))
    expect_frames(scenario, bursts, must_decode=False)
    for burst in bursts:
        if burst["carrier"] != carriers[0] and not np.array_equal(b_frame_info(scenario, burst), burst["sent"]):
            raise AssertionError("abort: the model does not decode the burst on carrier %d" % burst["carrier"])
    scenario.write()


def order_change_job(scenario, carrier, epoch=0):
    """Count of the job that finds the carrier's pilot, for an order that sends
    carrier + 32 and then the carrier last in that job's frame. Both must be
    searched, carrier + 32 must carry noise alone, and the carrier must find
    its pilot once."""
    if not 1 <= carrier <= 30:
        raise ValueError("the order change needs a carrier from 1 to 30, not %d" % carrier)
    partner = carrier + 32
    if not (scenario.mask >> carrier) & 1 or not (scenario.mask >> partner) & 1:
        raise AssertionError("carriers %d and %d must both be searched" % (carrier, partner))
    if [b for b in scenario.bursts if b["carrier"] == partner and b["epoch"] == epoch]:
        raise AssertionError("carrier %d must carry noise alone" % partner)
    found = [d for d in scenario.detections if d[0] == epoch and d[2] == carrier]
    if len(found) != 1:
        raise AssertionError("carrier %d is found %d times" % (carrier, len(found)))
    return found[0][1]


def b_frame_info(scenario, burst):
    bits = []
    for word in scenario.frames[burst["frame"]][1:19]:
        bits += [(word >> k) & 1 for k in range(64)]
    return np.array(bits, dtype=np.int64)


def chosen_burst(scenario, rng, carrier, start, snr_db, wanted, epoch, tries=300):
    """A burst that the model's search finds at its pilot and whose decode gives
    wanted(iterations, parity_ok, crc_ok)."""
    for _ in range(tries):
        burst = coded_burst(scenario, rng, carrier, start, snr_db, 20.0, 0, epoch=epoch)
        found = [d for d in scenario.search_carrier(carrier, epoch) if d[1] - rx.WINDOW + d[4] == start]
        if found:
            burst["detection"] = found[0][1], found[0][3], found[0][4], found[0][5]
            _, info, iterations, ok = model_decode(scenario, burst)
            if wanted(iterations, ok, framing.crc_ok(info)):
                return burst
            del burst["detection"]
        scenario.remove(burst)
    raise AssertionError("no burst on carrier %d decodes as wanted" % carrier)


def pool_case():
    """A burst lost with every decoder claimed or full, early stop with four iterations
    at most, and a packet cut by a core reset.

    The output is held from the start. Antenna 0 sends two bursts back to back,
    which both end up in decoder 0, the first of them failing its CRC. The
    second is noiseless but for a few samples on the wrong side: one of its
    iterations satisfies every check on its reads while a write-back changes a
    hard decision, and it ends at the limit without converging. The other
    antennas then claim decoders 1 to 3. Decoder 0 still holds both codewords,
    the first one's packet waiting on m_axis, so antenna 0's third pilot finds no
    decoder. Once the output runs, the held bursts leave and the others follow
    at their own pace: one converges in the first iteration, one stops at the
    limit with its info bits right and a parity check still failing, and the
    last converges in the third and is cut by a core reset on m_axis."""
    rng = np.random.default_rng(31)
    limit = 4
    first = lambda iterations, ok, crc: iterations == 1 and ok
    third = lambda iterations, ok, crc: iterations == 3 and ok
    parity_only = lambda iterations, ok, crc: not ok and crc
    failed = lambda iterations, ok, crc: not ok and not crc
    any_good = lambda iterations, ok, crc: ok

    # (carrier, pilot, Es/N0, outcome, timed). Antenna 0's second burst follows
    # its first, the others start after its detection and end after the lost
    # pilot's, and the last one ends well after the rest, which leaves time to
    # read the counters before it is cut.
    second_start = 8 + rx.BURST_SYMBOLS + 2
    others = second_start + 80
    lost_start = second_start + rx.BURST_SYMBOLS + 2
    plan = [(3, 8, 2.0, failed, False), (12, second_start, 8.0, any_good, False),
            (16 + 4, others, 12.0, first, True), (32 + 13, others + 4, 3.0, parity_only, True),
            (48 + 3, others + 20, 6.0, third, True)]
    lost_carrier = 9
    samples = max(start for _, start, _, _, _ in plan) + rx.BURST_SYMBOLS + 8
    carriers = [c for c, _, _, _, _ in plan] + [lost_carrier]
    scenario = Scenario("pool", samples=samples, noise_seed=0x9001, noise_gain=1,
                        mask=sum(1 << c for c in carriers), max_iter=limit, early_stop=True)

    timed = {}
    for carrier, start, snr_db, wanted, clocked in plan:
        burst = chosen_burst(scenario, rng, carrier, start, snr_db, wanted, 0)
        timed[id(burst)] = clocked

    # Antenna 0's second burst is swapped for one with a quiet change. It is
    # drawn from its own seed, so the other bursts stay as they were.
    second = scenario.bursts[1]
    scenario.remove(second)
    second = quiet_change_burst(scenario, second["carrier"], second["start"], QUIET_SEED)
    scenario.bursts.remove(second)
    scenario.bursts.insert(1, second)
    timed[id(second)] = False
    _, code = random_codeword(rng)
    pilot = rx.make_burst(code, 20.0, 0.0, 0.5, 10.0, 77)[:rx.PILOT_LENGTH]
    lost = scenario.place(lost_carrier, lost_start, pilot, FLAG_PILOT_ONLY | FLAG_LOST)

    # Every pilot found once, and nothing else
    requests = []
    bursts = []
    for _, count, carrier, hypothesis, alignment, corr in scenario.search():
        match = [b for b in scenario.bursts if b["carrier"] == carrier
                 and b["start"] == count - rx.WINDOW + alignment and "decoder" not in b]
        if len(match) != 1:
            raise AssertionError("pool: detection on carrier %d at count %d is no burst's" % (carrier, count))
        match[0]["detection"] = count, hypothesis, alignment, corr
        match[0]["decoder"] = None
        requests.append((count, carrier >> 4, match[0]["end"]))
        bursts.append(match[0])
    if len(bursts) != len(scenario.bursts):
        raise AssertionError("pool: a burst is not found")
    release = lost["detection"][0] + 2
    for burst, decoder in zip(bursts, claim_decoders(requests, decode_frames(limit), release)):
        burst["decoder"] = decoder
    decoders = [b["decoder"] for b in scenario.bursts]
    if decoders[:2] != [0, 0] or sorted(decoders[2:5]) != [1, 2, 3] or decoders[5] is not None:
        raise AssertionError("pool: decoders %r" % decoders)
    lost["info"] = lost["detection"][0]

    # Packets leave in the order in which the bursts end, the held ones first
    for burst in scenario.bursts[:-1]:
        meta, info, iterations, ok = model_decode(scenario, burst)
        header = framing.header_word(meta, burst["carrier"] >> 4, burst["decoder"], 0)
        burst["frame"] = scenario.add_frame(header, info, ok, iterations if timed[id(burst)] else None,
                                            burst["decoder"])
        if burst is not scenario.bursts[-2]:
            scenario.expect["delivered"] += 1
            scenario.expect["crc_errors"] += 0 if framing.crc_ok(info) else 1
        print("  carrier %2d: pilot at %d, decoder %d, %d iterations, %s"
              % (burst["carrier"], burst["start"], burst["decoder"], iterations,
                 "good" if ok and framing.crc_ok(info) else "failed"))
    scenario.expect["lost"] = 1
    scenario.cut_after = scenario.expect["delivered"]
    scenario.write()


def resets_case():
    """Noise on every carrier, searched, through a series of resets."""
    scenario = Scenario("resets", samples=100, noise_seed=0x7E5E, noise_gain=2)
    if scenario.search():
        raise AssertionError("the model finds a pilot in the noise")
    scenario.write()


def idle_case():
    scenario = Scenario("idle", samples=64, noise_seed=0x1D1E, noise_gain=2, mask=0)
    scenario.write()


CASES = {
    "alignment": alignment_case,
    "mbist": mbist_case,
    "idle": idle_case,
    "resets": resets_case,
    "workload": workload_case,
    "one_satellite": one_satellite_case,
    "abort": abort_case,
    "pool": pool_case,
    "guard": guard_case,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="cases to write, all by default: " + ", ".join(CASES))
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    for name in args.cases or CASES:
        CASES[name]()


if __name__ == "__main__":
    main()
