import random

import frx_model as fm


def test_crc_known_answers():
    assert fm.crc16(b"123456789") == 0x29B1
    assert fm.crc16(b"") == 0xFFFF
    assert fm.crc16(b"\x00") == 0xE1F0


def test_crc_covers_beats_most_significant_bit_first():
    beats = [0x12345678, 0x9ABCDEF0]
    assert fm.crc_of_beats(beats) == fm.crc16(bytes.fromhex("123456789abcdef0"))


def test_stripe_layout():
    payload = list(range(32))
    beats = fm.stripe_beats(0xBEEF, 7, payload, reserved=0xABC, trailer_high=0x1234)
    assert len(beats) == 10
    assert beats[0] == 0xBEEFABC7
    assert beats[1] == 0x03020100
    assert beats[8] == 0x1F1E1D1C
    assert beats[9] >> 16 == 0x1234
    assert beats[9] & 0xFFFF == fm.crc_of_beats(beats[:9])


def test_single_bit_errors_are_detected():
    rng = random.Random(4)
    beats = fm.stripe_beats(0x0102, 3, [rng.randrange(256) for _ in range(32)])
    for beat in range(9):
        for bit in range(32):
            damaged = list(beats)
            damaged[beat] ^= 1 << bit
            assert fm.crc_of_beats(damaged[:9]) != beats[9] & 0xFFFF


def test_sequence_difference_wraps():
    assert fm.sdiff(0x0001, 0xFFFF) == 2
    assert fm.sdiff(0xFFFF, 0x0001) == -2
    assert fm.sdiff(0x8000, 0x0000) == -32768
