import random

from fhc_model import cpri


def line(code):
    return "".join(str((code >> position) & 1) for position in range(10))


def test_known_codes():
    assert line(cpri.K28_5_NEGATIVE) == "0011111010"
    assert line(cpri.K28_5_POSITIVE) == "1100000101"
    assert line(cpri.ENCODE[(0x00, False, -1)][0]) == "1001110100"
    assert line(cpri.ENCODE[(0x00, False, 1)][0]) == "0110001011"
    assert line(cpri.ENCODE[(0xF1, False, -1)][0]) == "1000110111"
    assert line(cpri.ENCODE[(0xEB, False, 1)][0]) == "1101001000"
    assert line(cpri.ENCODE[(0xFF, False, -1)][0]) == "1010110001"
    assert line(cpri.ENCODE[(0xB5, False, -1)][0]) == "1010101010"


def test_round_trip_and_running_disparity():
    symbols = [(byte, False) for byte in range(256)] + [(cpri.K28_5, True)]
    for start in (-1, 1):
        for byte, control in symbols:
            for running in (-1, 1):
                code, after = cpri.ENCODE[(byte, control, running)]
                ones = line(code).count("1")
                assert ones in (4, 5, 6)
                if ones == 5:
                    assert after == running
                else:
                    assert after == (1 if ones == 6 else -1)
                    assert running == (-1 if ones == 6 else 1)
        encoder = cpri.Encoder(start)
        decoder = cpri.Decoder(start)
        sequence = symbols * 3
        random.Random(start).shuffle(sequence)
        stream = ""
        for byte, control in sequence:
            code = encoder.encode(byte, control)
            stream += line(code)
            assert decoder.decode(code) == (byte, control, None)
            assert decoder.running == encoder.running
        assert "000000" not in stream and "111111" not in stream
        disparity = start
        for bit in stream:
            disparity += 1 if bit == "1" else -1
            assert -3 <= disparity <= 3


def test_disparity_violation_detected():
    for byte in range(256):
        code, _ = cpri.ENCODE[(byte, False, -1)]
        other, _ = cpri.ENCODE[(byte, False, 1)]
        if code == other:
            continue
        decoder = cpri.Decoder(1)
        assert decoder.decode(code)[2] == "disparity"


def test_code_violation_and_recovery():
    encoder = cpri.Encoder(-1)
    decoder = cpri.Decoder(-1)
    data = list(range(256))
    counts = {"code": 0, "disparity": 0}
    for index, byte in enumerate(data):
        code = encoder.encode(byte)
        if index % 9 == 4:
            code = cpri.violation_code(encoder.running)
        result = decoder.decode(code)
        if result[2] is not None:
            counts[result[2]] += 1
    assert counts == {"code": len(range(4, 256, 9)), "disparity": 0}
    assert len(cpri.DECODE) == 256 * 2 - sum(
        1 for byte in range(256) if cpri.ENCODE[(byte, False, -1)][0] == cpri.ENCODE[(byte, False, 1)][0]) + 2


def test_comma_only_at_symbol_boundary():
    generator = random.Random(7)
    encoder = cpri.Encoder(-1)
    stream = ""
    for index in range(20000):
        if index % 500 == 0:
            stream += line(encoder.encode(cpri.K28_5, True))
        elif index % 97 == 3:
            encoder.encode(generator.randrange(256))
            stream += line(cpri.violation_code(encoder.running))
        else:
            stream += line(encoder.encode(generator.randrange(256)))
    commas = []
    for pattern in ("0011111010", "1100000101", "0011111", "1100000"):
        start = stream.find(pattern)
        while start >= 0:
            commas.append(start)
            start = stream.find(pattern, start + 1)
    assert commas
    assert all(position % 5000 == 0 for position in commas)


def test_rx_words_bit_offset():
    stream = cpri.LaneStream(1, start_x=0, bit_offset=0)
    plain = stream.rx_words(40)
    assert plain[0] & 0x3FF in (cpri.K28_5_NEGATIVE, cpri.K28_5_POSITIVE)
    for offset in (1, 9, 10, 23, 39):
        shifted = cpri.LaneStream(1, start_x=0, bit_offset=offset).rx_words(40)
        joined_plain = sum(word << (40 * index) for index, word in enumerate(plain))
        joined_shifted = sum(word << (40 * index) for index, word in enumerate(shifted))
        assert (joined_shifted >> offset) & ((1 << 1400) - 1) == joined_plain & ((1 << 1400) - 1)
