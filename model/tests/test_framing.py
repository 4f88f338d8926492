import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from henan import framing


def bits_of(text):
    return [(byte >> (7 - k)) & 1 for byte in text for k in range(8)]


def test_crc_check_value():
    # CRC-16/CCITT-FALSE check value of "123456789"
    assert framing.crc16(bits_of(b"123456789")) == 0x29B1


def test_crc_of_nothing_is_initial_value():
    assert framing.crc16([]) == 0xFFFF


def test_info_with_crc_places_crc_msb_first():
    data = [0] * framing.DATA_BITS
    data[5] = 1
    info = framing.info_with_crc(data)
    crc = framing.crc16(data)
    assert len(info) == framing.INFO_BITS
    assert info[:framing.DATA_BITS] == data
    assert info[1136] == (crc >> 15) & 1
    assert info[1151] == crc & 1
    assert framing.crc_ok(info)


def test_all_zero_codeword_fails():
    assert not framing.crc_ok([0] * framing.INFO_BITS)


def test_single_bit_errors_are_caught():
    rng = random.Random(3)
    info = framing.info_with_crc([rng.randrange(2) for _ in range(framing.DATA_BITS)])
    for i in rng.sample(range(framing.INFO_BITS), 40):
        bad = list(info)
        bad[i] ^= 1
        assert not framing.crc_ok(bad)


def test_wrong_lengths_raise():
    with pytest.raises(ValueError):
        framing.info_with_crc([0] * 1135)
    with pytest.raises(ValueError):
        framing.crc_ok([0] * 1151)


def test_frame_layout():
    data = [0] * framing.DATA_BITS
    data[70] = 1
    info = framing.info_with_crc(data)
    meta = {"slot_meta": 0x12345678, "antenna": 2, "decoder": 3, "sequence": 0xBEEF}
    frame = framing.output_frame(meta, info, True)
    assert len(frame) == 19
    assert frame[0] == (0xBEEF_0000_0000_0000 | (3 << 34) | (2 << 32) | 0x12345678, 0, 0)
    assert frame[2] == (0x40, 0, 0)
    assert [last for _, last, _ in frame] == [0] * 18 + [1]
    assert all(user == 0 for _, _, user in frame)
    crc = framing.crc16(data)
    assert (frame[18][0] >> 48) & 0xFFFF == int(f"{crc:016b}"[::-1], 2)


def test_frame_words_match_decoder_words():
    rng = random.Random(7)
    info = framing.info_with_crc([rng.randrange(2) for _ in range(framing.DATA_BITS)])
    words32 = framing.decoder_words(info, 6, True)
    assert len(words32) == 37
    assert words32[36] == 6 | 32
    frame = framing.output_frame(0, info, True)
    for j in range(18):
        assert frame[j + 1][0] == words32[2 * j] | (words32[2 * j + 1] << 32)


def test_failures_set_tuser_on_last_word_only():
    info = framing.info_with_crc([1] * framing.DATA_BITS)
    parity_failed = framing.output_frame(0, info, False)
    assert [user for _, _, user in parity_failed] == [0] * 18 + [1]
    bad = list(info)
    bad[1140] ^= 1
    crc_failed = framing.output_frame(0, bad, True)
    assert [user for _, _, user in crc_failed] == [0] * 18 + [1]
    zero = framing.output_frame(0, [0] * framing.INFO_BITS, True)
    assert zero[18] == (0, 1, 1)


def test_aborted_frame():
    info = framing.info_with_crc([1] * framing.DATA_BITS)
    full = framing.output_frame(5, info, True)
    cut = framing.aborted_frame(5, info, 4)
    assert len(cut) == 19
    assert cut[:4] == [(word, 0, 0) for word, _, _ in full[:4]]
    assert cut[4:18] == [(0, 0, 0)] * 14
    assert cut[18] == (0, 1, 1)
    with pytest.raises(ValueError):
        framing.aborted_frame(5, info, 0)
