"""Rate-1/2 quasi-cyclic LDPC code of Henan-RX: base matrix, encoder, channel,
bit-exact layered min-sum decoder and the decoder partition's schedule."""

import random

import numpy as np

ROWS = 12
COLUMNS = 24
INFO_COLUMNS = 12
LIFT = 96
ROW_WEIGHT = 8
CODE_BITS = COLUMNS * LIFT
INFO_BITS = INFO_COLUMNS * LIFT

# Fixed point
LLR_MAX = 127
MESSAGE_MAX = 31
OFFSET = 2
CHANNEL_SCALE = 12

# Schedule
GROUPS = 8
LANES = 12
WRITE_BACK_DELAY = 14
WRITE_BACK_LIMIT = 16
GROUP_PAIR_CYCLES = 2 * GROUPS + 1
ITERATION_CYCLES = ROWS * (GROUPS // 2) * GROUP_PAIR_CYCLES
EARLY_STOP_GAP = WRITE_BACK_DELAY
WORDS_PER_CODEWORD = COLUMNS * GROUPS
DRAIN_WORDS = INFO_COLUMNS * GROUPS
OUTPUT_WORDS = INFO_BITS // 32 + 1

# Shift search
MATRIX_SEED = 2024
FORBIDDEN_RESIDUE_STEPS = (1, 2)


def _choose_positions(rng):
    """Info columns of each row, keeping column weights within one."""
    weight = [0] * INFO_COLUMNS
    positions = []
    for row in range(ROWS):
        parity = 1 if row == 0 else 2
        count = ROW_WEIGHT - parity
        order = sorted(range(INFO_COLUMNS), key=lambda c: (weight[c], rng.random()))
        chosen = sorted(order[:count])
        for c in chosen:
            weight[c] += 1
        positions.append(chosen)
    return positions


def _creates_four_cycle(shift, row, column):
    """True when shift[row][column] closes a 4-cycle in the lifted graph."""
    value = shift[row][column]
    for other_row in range(ROWS):
        if other_row == row or shift[other_row][column] < 0:
            continue
        for other_column in range(COLUMNS):
            if other_column == column:
                continue
            a = shift[row][other_column]
            b = shift[other_row][other_column]
            if a < 0 or b < 0:
                continue
            if (value - a + b - shift[other_row][column]) % LIFT == 0:
                return True
    return False


def _breaks_schedule(shift, row, column):
    """True when a word of this column would be read too soon after the
    neighbouring layer read it (see layer_order)."""
    value = shift[row][column]
    for neighbour in ((row - 1) % ROWS, (row + 1) % ROWS):
        other = shift[neighbour][column]
        if other < 0:
            continue
        if neighbour == (row + 1) % ROWS:
            step = (value - other) % GROUPS
        else:
            step = (other - value) % GROUPS
        if step in FORBIDDEN_RESIDUE_STEPS:
            return True
    return False


def _search_matrix(seed):
    rng = random.Random(seed)
    for _attempt in range(1000):
        positions = _choose_positions(rng)
        shift = [[-1] * COLUMNS for _ in range(ROWS)]
        for row in range(ROWS):
            shift[row][INFO_COLUMNS + row] = 0
            if row > 0:
                shift[row][INFO_COLUMNS + row - 1] = 0
        ok = True
        for row in range(ROWS):
            for column in positions[row]:
                candidates = list(range(LIFT))
                rng.shuffle(candidates)
                for value in candidates:
                    shift[row][column] = value
                    if not _creates_four_cycle(shift, row, column) and not _breaks_schedule(shift, row, column):
                        break
                else:
                    ok = False
                    break
            if not ok:
                break
        if ok:
            return shift
    raise RuntimeError("no base matrix found")


_BASE = None


def base_matrix():
    """12 x 24 list of shifts, -1 where the block is zero."""
    global _BASE
    if _BASE is None:
        _BASE = _search_matrix(MATRIX_SEED)
    return [list(row) for row in _BASE]


def row_columns(layer):
    """Block columns of a layer in the order the decoder reads them."""
    return [c for c in range(COLUMNS) if base_matrix()[layer][c] >= 0]


def layer_order():
    """Layers in decoding order. Natural order works because the shift search
    rejects mod-8 steps of 1 and 2 between neighbouring layers."""
    return list(range(ROWS))


def group_order(layer):
    """Row groups of a layer in processing order."""
    return list(range(GROUPS))


def check_bits(layer, row):
    """Code bits of lifted check row `row` (0..95) of a layer, in read order."""
    matrix = base_matrix()
    return [LIFT * c + (row + matrix[layer][c]) % LIFT for c in row_columns(layer)]


def four_cycles():
    """Number of 4-cycles in the lifted graph (counted on the base matrix)."""
    matrix = base_matrix()
    count = 0
    for r1 in range(ROWS):
        for r2 in range(r1 + 1, ROWS):
            shared = [c for c in range(COLUMNS) if matrix[r1][c] >= 0 and matrix[r2][c] >= 0]
            for i, c1 in enumerate(shared):
                for c2 in shared[i + 1:]:
                    total = matrix[r1][c1] - matrix[r1][c2] + matrix[r2][c2] - matrix[r2][c1]
                    if total % LIFT == 0:
                        count += 1
    return count


def _lifted_gather():
    """Per layer: (8, 96) array of code-bit indices, [position, row]."""
    rows = np.arange(LIFT)
    gathers = []
    matrix = base_matrix()
    for layer in range(ROWS):
        index = [LIFT * c + (rows + matrix[layer][c]) % LIFT for c in row_columns(layer)]
        gathers.append(np.array(index))
    return gathers


def syndrome(code_bits):
    bits = np.asarray(code_bits, dtype=np.int64)
    return np.concatenate([np.bitwise_xor.reduce(bits[g], axis=0) for g in _lifted_gather()])


def encode(info_bits):
    """2,304 code bits: the info bits, then parity by back-substitution down
    the dual diagonal (parity block p_l = s_l + p_(l-1))."""
    info = np.asarray(info_bits, dtype=np.int64) & 1
    if info.shape != (INFO_BITS,):
        raise ValueError("need 1152 info bits")
    code = np.zeros(CODE_BITS, dtype=np.int64)
    code[:INFO_BITS] = info
    rows = np.arange(LIFT)
    matrix = base_matrix()
    previous = np.zeros(LIFT, dtype=np.int64)
    for layer in range(ROWS):
        partial = np.zeros(LIFT, dtype=np.int64)
        for c in range(INFO_COLUMNS):
            if matrix[layer][c] >= 0:
                partial ^= code[LIFT * c + (rows + matrix[layer][c]) % LIFT]
        parity = partial ^ previous
        code[LIFT * (INFO_COLUMNS + layer):LIFT * (INFO_COLUMNS + layer + 1)] = parity
        previous = parity
    return code


def channel_llrs(code_bits, ebn0_db, seed):
    """Receiver LLRs for BPSK or Gray QPSK over AWGN (each QPSK axis carries
    one bit with the same per-bit SNR). A noiseless bit gives +-12, bit 0
    positive: llr = clip(floor(12 y + 0.5), -127, 127) with y the received
    amplitude over the noiseless one."""
    bits = np.asarray(code_bits, dtype=np.int64)
    rng = np.random.default_rng(seed)
    rate = INFO_BITS / CODE_BITS
    sigma = np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
    received = (1.0 - 2.0 * bits) + sigma * rng.standard_normal(bits.shape)
    llrs = np.floor(CHANNEL_SCALE * received + 0.5)
    return np.clip(llrs, -LLR_MAX, LLR_MAX).astype(np.int64)


def llr_words(llrs):
    """192 load words of 96 bits: word (c, w) = index 8c + w, lane k holds
    the LLR of code bit 96c + w + 8k as an 8-bit two's complement byte."""
    values = np.asarray(llrs, dtype=np.int64)
    if values.shape != (CODE_BITS,) or values.min() < -LLR_MAX or values.max() > LLR_MAX:
        raise ValueError("need 2304 LLRs in -127..127")
    words = []
    for c in range(COLUMNS):
        for w in range(GROUPS):
            word = 0
            for k in range(LANES):
                word |= (int(values[LIFT * c + w + GROUPS * k]) & 0xFF) << (8 * k)
            words.append(word)
    return words


def _saturate(values):
    return np.clip(values, -LLR_MAX, LLR_MAX)


def decode(llrs, max_iter=10, early_stop=False):
    """Bit-exact model of the partition. Returns (info bits, iterations,
    parity_ok). An iteration converges when every check is satisfied by the
    hard decisions read in that iteration and no write-back changes a hard
    decision; parity_ok tells whether the last iteration converged."""
    posterior = _saturate(np.asarray(llrs, dtype=np.int64)).copy()
    max_iter = max(1, min(int(max_iter), 31))
    gathers = _lifted_gather()
    position = np.arange(ROW_WEIGHT)[:, None]
    min1 = np.zeros((ROWS, LIFT), dtype=np.int64)
    min2 = np.zeros((ROWS, LIFT), dtype=np.int64)
    index = np.zeros((ROWS, LIFT), dtype=np.int64)
    signs = np.zeros((ROWS, ROW_WEIGHT, LIFT), dtype=np.int64)
    iteration = 0
    converged = False
    for iteration in range(1, max_iter + 1):
        parity_fail = False
        changed = False
        for layer in layer_order():
            gather = gathers[layer]
            read = posterior[gather]
            read_sign = (read < 0).astype(np.int64)
            if np.any(np.bitwise_xor.reduce(read_sign, axis=0)):
                parity_fail = True

            # old messages
            if iteration == 1:
                old = np.zeros_like(read)
            else:
                total = np.bitwise_xor.reduce(signs[layer], axis=0)
                magnitude = np.where(position == index[layer], min2[layer], min1[layer])
                negative = signs[layer] ^ total
                old = np.where(negative == 1, -magnitude, magnitude)
            q = _saturate(read - old)

            # check-node update
            q_sign = (q < 0).astype(np.int64)
            q_mag = np.clip(np.abs(q) - OFFSET, 0, MESSAGE_MAX)
            first = np.full(LIFT, MESSAGE_MAX)
            second = np.full(LIFT, MESSAGE_MAX)
            where = np.zeros(LIFT, dtype=np.int64)
            for j in range(ROW_WEIGHT):
                m = q_mag[j]
                below_first = m < first
                below_second = (m < second) & ~below_first
                second = np.where(below_first, first, np.where(below_second, m, second))
                where = np.where(below_first, j, where)
                first = np.where(below_first, m, first)
            min1[layer] = first
            min2[layer] = second
            index[layer] = where
            signs[layer] = q_sign

            # new messages and write-back
            total = np.bitwise_xor.reduce(q_sign, axis=0)
            magnitude = np.where(position == where, second, first)
            new = np.where((q_sign ^ total) == 1, -magnitude, magnitude)
            written = _saturate(q + new)
            if np.any((written < 0) != (read < 0)):
                changed = True
            posterior[gather] = written
        converged = not parity_fail and not changed
        if early_stop and converged:
            break
    info = (posterior[:INFO_BITS] < 0).astype(np.int64)
    return info, iteration, converged


def output_words(info_bits, iterations, parity_ok):
    """36 data words (info bit i in word i/32, bit i%32), then the status word:
    bits 4..0 iterations, bit 5 parity_ok."""
    bits = np.asarray(info_bits, dtype=np.int64)
    words = []
    for n in range(INFO_BITS // 32):
        word = 0
        for b in range(32):
            word |= int(bits[32 * n + b]) << b
        words.append(word)
    words.append((int(iterations) & 0x1F) | (int(bool(parity_ok)) << 5))
    return words


# Schedule and timing

def schedule_entries():
    """Schedule ROM contents: for each layer and read position j, the block
    column, the shift modulo 8 (word offset) and the shift divided by 8
    (lane rotation)."""
    matrix = base_matrix()
    entries = []
    for layer in range(ROWS):
        row = []
        for column in row_columns(layer):
            value = matrix[layer][column]
            row.append((column, value % GROUPS, value // GROUPS))
        entries.append(row)
    return entries


def word_and_rotation(layer, group, position):
    """Posterior word (column, word) read by row group `group` of a layer at
    read position j, and the lane rotation: CNU k takes lane (k + rotation)
    mod 12 of the word."""
    column, low, high = schedule_entries()[layer][position]
    total = group + low
    word = total % GROUPS
    rotation = (high + total // GROUPS) % LANES
    return column, word, rotation


def read_sequence(iterations, gap_between_iterations=0):
    """(cycle, column, word) of every decode read, one per cycle, 8 reads a row
    group and one free cycle after every second row group."""
    reads = []
    cycle = 0
    for _iteration in range(iterations):
        for layer in layer_order():
            for slot, group in enumerate(group_order(layer)):
                for position in range(ROW_WEIGHT):
                    column, word, _rotation = word_and_rotation(layer, group, position)
                    reads.append((cycle, column, word))
                    cycle += 1
                if slot % 2 == 1:
                    cycle += 1
        cycle += gap_between_iterations
    return reads, cycle


def check_schedule(iterations=2, gap_between_iterations=0):
    """Replays the pipeline timing: every read at macro edge t is written back
    at edge t + 14. Asserts that no word is read while its write-back is
    pending (a write on the same edge as the read counts as pending) and that
    no two write-backs share an edge. Returns (cycles per iteration, largest
    write-back distance, smallest read-to-read distance of one word)."""
    reads, total = read_sequence(iterations, gap_between_iterations)
    pending = {}
    last_read = {}
    write_edges = set()
    closest = None
    for cycle, column, word in reads:
        key = (column, word)
        if key in pending and pending[key] >= cycle:
            raise AssertionError(f"word {key} read at {cycle}, written back at {pending[key]}")
        if key in last_read:
            distance = cycle - last_read[key]
            closest = distance if closest is None else min(closest, distance)
        write = cycle + WRITE_BACK_DELAY
        if write in write_edges:
            raise AssertionError(f"two write-backs at edge {write}")
        write_edges.add(write)
        pending[key] = write
        last_read[key] = cycle
    distance = WRITE_BACK_DELAY
    assert distance <= WRITE_BACK_LIMIT
    return total // iterations, distance, closest


def free_read_cycles(iterations):
    reads, total = read_sequence(iterations)
    busy = {cycle for cycle, _c, _w in reads}
    return [cycle for cycle in range(total) if cycle not in busy]


def hidden_load_cycles(iterations=10):
    """Replays one decode in steady state: the previous codeword drains its 96
    info words in free read cycles (8 per column, then 3 output cycles), and
    the next codeword loads 192 words in free write cycles, a word below 96
    only after its drain read. Returns (cycle of the last load write, cycle of
    the last drain read, decode length)."""
    free = free_read_cycles(iterations)
    drained = []
    column_done = -1
    for cycle in free:
        if len(drained) == DRAIN_WORDS:
            break
        if len(drained) % GROUPS == 0 and len(drained) > 0 and cycle < column_done:
            continue
        drained.append(cycle)
        if len(drained) % GROUPS == 0:
            column_done = cycle + 2 + 3
    free_writes = [cycle + WRITE_BACK_DELAY for cycle in free]
    loaded = []
    for cycle in free_writes:
        if len(loaded) == WORDS_PER_CODEWORD:
            break
        k = len(loaded)
        if k < DRAIN_WORDS and (k >= len(drained) or drained[k] >= cycle):
            continue
        loaded.append(cycle)
    if len(loaded) < WORDS_PER_CODEWORD:
        raise AssertionError("load not finished within the decode")
    return loaded[-1], drained[-1], iterations * ITERATION_CYCLES


def codeword_cycles(max_iter=10):
    """Steady-state cycles per codeword with loading hidden: the reads of one
    codeword follow the last read of the previous one without a gap."""
    hidden_load_cycles(max_iter)
    return max_iter * ITERATION_CYCLES
