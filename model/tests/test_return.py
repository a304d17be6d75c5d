import random

import pytest

from fhc_model import compress
from fhc_model import packer


def test_exponent_zero_values():
    assert compress.compress([0] * 24) == (0, [0] * 24)


def test_full_scale_negative():
    shift, mantissas = compress.compress([-32768] + [0] * 23)
    assert shift == 7
    assert mantissas[0] == -256
    assert compress.compress([32767] * 24) == (7, [255] * 24)


@pytest.mark.parametrize("shift", range(8))
def test_each_exponent(shift):
    top_positive = (256 << shift) - 1
    bottom_negative = -(256 << shift)
    assert compress.exponent([top_positive] + [0] * 23) == shift
    assert compress.exponent([0] * 23 + [bottom_negative]) == shift
    if shift < 7:
        assert compress.exponent([top_positive + 1] + [0] * 23) == shift + 1
        assert compress.exponent([bottom_negative - 1] + [0] * 23) == shift + 1


def test_truncation_toward_minus_infinity():
    shift, mantissas = compress.compress([300, -1, -3, 3, 511, -512] + [0] * 18)
    assert shift == 1
    assert mantissas[:6] == [150, -1, -2, 1, 255, -256]


def test_prb_bytes_msb_first():
    values = [-256, 255] + [1] * 22
    packed = compress.prb_bytes(values)
    assert len(packed) == 28
    assert packed[0] == 0x00
    bits = "".join(format(byte, "08b") for byte in packed[1:])
    assert bits[:9] == "100000000"
    assert bits[9:18] == "011111111"
    assert bits[18:27] == "000000001"
    assert len(bits) == 216
    assert compress.prb_bytes([-4096] + [0] * 23)[0] == 0x04


def test_message_sizes_and_mac_empty():
    seen = set()
    for prbs in range(1, 101):
        section = packer.Section(1, 2, 0, 1, 5, 0, prbs, 3)
        values = [(0, 0)] * 1200
        message = packer.message_bytes(section, 0, 0, values)
        assert len(message) == 18 + 28 * prbs
        assert (message[2] << 8 | message[3]) == len(message) - 4
        beats = packer.mac_beats(message)
        assert len(beats) == -(-len(message) // 16)
        assert [beat.sop for beat in beats] == [True] + [False] * (len(beats) - 1)
        assert [beat.eop for beat in beats] == [False] * (len(beats) - 1) + [True]
        assert all(beat.empty == 0 for beat in beats[:-1])
        seen.add(beats[-1].empty)
        assert beats[-1].empty == {0: 14, 1: 2, 2: 6, 3: 10}[prbs % 4]
    assert seen == {14, 10, 6, 2}
    assert len(packer.mac_beats(bytes(18 + 2800))) == 177


def test_header_bytes():
    section = packer.Section(0xA7, 9, 2, 12, 0xABC, 0x3FE & 0x63, 1, 45)
    values = [(index, -index) for index in range(1200)]
    message = packer.message_bytes(section, 13, 0x5C, values)
    assert message[:18] == bytes([0x10, 0x00, 0x00, 0x2A, 0x00, 45, 0x5C, 0x80, 0x10, 0xA7, 0x90, 13,
                                  0xAB, 0xC0, 0x62, 0x01, 0x91, 0x00])
    wide = packer.Section(0, 0, 0, 1, 0x001, 99, 1, 0)
    assert packer.message_bytes(wide, 0, 0, values)[12:16] == bytes([0x00, 0x10, 0x63, 0x01])
    beat = packer.mac_beats(message)[0]
    assert beat.data >> 120 == 0x10
    assert (beat.data >> 64) & 0xFF == 0x80


def test_descriptor_word_layout():
    section = packer.Section(0x12, 3, 4, 5, 0x678, 0x1F3 & 0x3FF, 0x63, 0x2A)
    word = section.word()
    assert word == (0x12 << 56) | (3 << 52) | (4 << 48) | (5 << 44) | (0x678 << 32) | (0x1F3 << 22) | (0x63 << 14) \
        | (0x2A << 8)
    assert packer.Section.from_word(word) == section


def return_block(seed):
    generator = random.Random(seed)
    values = [(generator.randrange(-32768, 32768) >> generator.randrange(16),
               generator.randrange(-32768, 32768) >> generator.randrange(16)) for _ in range(1200)]
    return values, packer.return_beats(values)


def test_packer_sections_and_sequence():
    tables = packer.SectionTables()
    sections = [packer.Section(7, 4, 0, 14, 1, 0, 10, 5), packer.Section(7, 4, 3, 2, 2, 10, 90, 5),
                packer.Section(7, 4, 0, 14, 3, 50, 5, 5), packer.Section(7, 4, 0, 1, 4, 95, 5, 5),
                packer.Section(7, 4, 0, 14, 6, 0, 1, 5), packer.Section(7, 4, 0, 14, 7, 0, 100, 6),
                packer.Section(7, 4, 0, 14, 8, 99, 2, 6)]
    accepted = [tables.write(section.word()) for section in sections]
    assert accepted == [True, True, True, True, False, True, False]
    assert tables.discarded == 2
    pack = packer.Packer(tables)
    values, beats = return_block(1)
    made = pack.block(7, 4, 3, 5, beats)
    assert [message.section.section_id for message in made] == [1, 2]
    assert pack.skipped == 1
    made = pack.block(7, 4, 0, 5, beats)
    assert [message.section.section_id for message in made] == [1, 3, 4]
    assert [message.sequence for message in pack.messages] == [0, 1, 2, 3, 4]
    assert pack.block(7, 5, 0, 5, beats) == []
    assert pack.block(7, 4, 0, 4, beats) == []
    message = pack.messages[3]
    assert message.payload[18:46] == compress.prb_bytes(packer.prb_values(values, 50))
    assert len(message.payload) == 18 + 28 * 5
    assert packer.return_values(beats) == values


def test_sequence_wraps_per_axc():
    tables = packer.SectionTables()
    tables.write(packer.Section(0, 0, 0, 14, 0, 0, 1, 2).word())
    tables.write(packer.Section(0, 0, 0, 14, 0, 0, 1, 3).word())
    pack = packer.Packer(tables)
    _, beats = return_block(2)
    for symbol in range(14):
        for repeat in range(20):
            pack.block(0, 0, symbol, 2, beats)
    pack.block(0, 0, 0, 3, beats)
    sequences = [message.sequence for message in pack.messages if message.axc == 2]
    assert sequences[:3] == [0, 1, 2]
    assert sequences[256] == 0 and sequences[255] == 255
    assert [message.sequence for message in pack.messages if message.axc == 3] == [0]


def test_sections_served_in_prb_order():
    tables = packer.SectionTables()
    for section in (packer.Section(1, 0, 0, 14, 10, 50, 6, 9), packer.Section(1, 0, 0, 14, 11, 0, 3, 9),
                    packer.Section(1, 0, 0, 14, 12, 20, 10, 9), packer.Section(1, 0, 0, 14, 13, 20, 5, 9)):
        tables.write(section.word())
    pack = packer.Packer(tables)
    _, beats = return_block(3)
    made = pack.block(1, 0, 6, 9, beats)
    assert [message.section.section_id for message in made] == [11, 12, 10]
    assert [message.sequence for message in made] == [0, 1, 2]
    assert pack.skipped == 1


def test_last_descriptor_closes_table():
    tables = packer.SectionTables()
    assert tables.write(packer.Section(2, 1, 0, 14, 1, 0, 10, 4).word())
    assert tables.write(packer.Section(2, 1, 0, 14, 2, 10, 10, 4).word(), last=True)
    assert not tables.write(packer.Section(2, 1, 0, 14, 3, 20, 10, 4).word())
    assert tables.write(packer.Section(2, 2, 0, 14, 4, 0, 10, 4).word())

    # a discarded last descriptor still closes a slot that has a table, not one without
    for index in range(4):
        assert tables.write(packer.Section(3, 0, 0, 14, index, 10 * index, 10, 5).word())
    assert not tables.write(packer.Section(3, 0, 0, 14, 4, 50, 10, 5).word(), last=True)
    assert not tables.write(packer.Section(3, 0, 0, 14, 5, 60, 10, 6).word())
    assert not tables.write(packer.Section(4, 0, 0, 14, 6, 0, 0, 5).word(), last=True)
    assert tables.write(packer.Section(4, 0, 0, 14, 7, 0, 10, 5).word())
    assert tables.discarded == 4
