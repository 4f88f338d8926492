"""CRC-16 of a burst and the packet that carries a decoded burst on m_axis."""

DATA_BITS = 1136
INFO_BITS = 1152
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
DATA_WORDS = INFO_BITS // 64
FRAME_WORDS = DATA_WORDS + 1
MASK64 = (1 << 64) - 1


def crc16(bits):
    """CRC-16 (0x1021, initial 0xFFFF, no final XOR) over bits, first bit as the most significant."""
    crc = CRC_INIT
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ (int(bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def info_with_crc(data_bits):
    """The 1,152 info bits of a burst: 1,136 data bits, then the CRC with its bit 15 first."""
    data = [int(b) & 1 for b in data_bits]
    if len(data) != DATA_BITS:
        raise ValueError(f"expected {DATA_BITS} data bits, got {len(data)}")
    crc = crc16(data)
    return data + [(crc >> (15 - k)) & 1 for k in range(16)]


def crc_ok(info_bits):
    """True when the last 16 of the 1,152 info bits are the CRC of the first 1,136."""
    info = [int(b) & 1 for b in info_bits]
    if len(info) != INFO_BITS:
        raise ValueError(f"expected {INFO_BITS} info bits, got {len(info)}")
    return crc16(info) == 0


def pack_words(bits, width):
    """Bit i goes to word i // width at bit i % width."""
    words = [0] * ((len(bits) + width - 1) // width)
    for i, bit in enumerate(bits):
        if int(bit) & 1:
            words[i // width] |= 1 << (i % width)
    return words


def decoder_words(info_bits, iterations, parity_ok):
    """What a decoder sends for one codeword: 36 info words and the status word."""
    status = (iterations & 0x1F) | (int(bool(parity_ok)) << 5)
    return pack_words(info_bits, 32) + [status]


def header_word(slot_meta=0, antenna=0, decoder=0, sequence=0):
    """The first word of a packet."""
    word = slot_meta & 0xFFFFFFFF
    word |= (antenna & 3) << 32
    word |= (decoder & 3) << 34
    word |= (sequence & 0xFFFF) << 48
    return word


def output_frame(meta, info_bits, ok):
    """The 19 words (tdata, tlast, tuser) of a packet.

    meta is the header word, or a mapping with any of slot_meta, antenna, decoder
    and sequence. ok is the decoder's parity verdict. The burst fails, and
    tuser is set on its last word, when ok is false or the CRC does not match.
    """
    if isinstance(meta, int):
        header = meta & MASK64
    else:
        header = header_word(**meta)
    info = [int(b) & 1 for b in info_bits]
    good = bool(ok) and crc_ok(info)
    frame = [(header, 0, 0)]
    data = pack_words(info, 64)
    for j, word in enumerate(data):
        last = int(j == DATA_WORDS - 1)
        frame.append((word, last, last & int(not good)))
    return frame


def aborted_frame(meta, info_bits, words_sent):
    """A packet cut by the memory BIST after words_sent words (1 to 18) were loaded for output.

    The words already loaded are sent as usual, the rest are zero, and the
    19th word ends the packet with tuser set.
    """
    if not 1 <= words_sent < FRAME_WORDS:
        raise ValueError("an aborted packet has sent its header and at most 17 data words")
    full = output_frame(meta, info_bits, True)
    frame = [(word, 0, 0) for word, _, _ in full[:words_sent]]
    frame += [(0, 0, 0)] * (FRAME_WORDS - words_sent - 1)
    frame.append((0, 1, 1))
    return frame
