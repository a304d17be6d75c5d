import pytest

from fhc_model import cpri
from fhc_model import iq
from fhc_model import lane

HYPERFRAME = cpri.CYCLES_PER_HYPERFRAME


def receive(stream, cycles, **options):
    return lane.LaneReceiver(stream.lane, **options).run(stream.rx_words(cycles))


def cycle_of(receiver, name):
    event = receiver.first(name)
    return None if event is None else event.cycle


def test_sync_acquisition_time():
    stream = cpri.LaneStream(3, start_bfn=4095, start_hfn=148, start_x=250, bit_offset=0)
    receiver = receive(stream, 6 * 64 + 2 * HYPERFRAME)
    comma = 6 * 64
    assert cycle_of(receiver, "hf_check") == comma + 1
    assert cycle_of(receiver, "frame_number") == comma + 1 + HYPERFRAME
    assert cycle_of(receiver, "rf_sync") == comma + 1 + HYPERFRAME + 192 * 64
    assert receiver.first("rf_sync").detail == {"hfn": 0, "bfn": 0}
    entry = receiver.entries[0]
    assert (entry.axc, entry.pos, entry.hfn, entry.bfn) == (0, 386, 0, 0)
    assert entry.ent_pos == 386
    assert entry.cycle == comma + 1 + HYPERFRAME + 194 * 64 - 1
    assert receiver.violations_total == 0
    assert receiver.first("los") is None


@pytest.mark.parametrize("bit_offset", [10, 30])
def test_sync_with_byte_shift(bit_offset):
    stream = cpri.LaneStream(3, start_bfn=4095, start_hfn=148, start_x=250, bit_offset=bit_offset)
    receiver = receive(stream, 6 * 64 + 2 * HYPERFRAME)
    assert receiver.first("los") is None
    assert receiver.first("hf_check").detail == {"phase": bit_offset}
    assert cycle_of(receiver, "rf_sync") == 6 * 64 + 1 + HYPERFRAME + 192 * 64


@pytest.mark.parametrize("bit_offset", [7, 13, 39])
def test_sync_from_unaligned_start(bit_offset):
    # before the first comma the decoder runs at offset 0, so LOS rises at once and holds HUNT for a whole window
    stream = cpri.LaneStream(3, start_bfn=4095, start_hfn=148, start_x=250, bit_offset=bit_offset)
    receiver = receive(stream, 6 * 64 + 4 * HYPERFRAME)
    assert cycle_of(receiver, "los") < 64
    assert cycle_of(receiver, "los_clear") == 2 * HYPERFRAME + 1
    comma = 6 * 64 + 2 * HYPERFRAME
    assert cycle_of(receiver, "hf_check") == comma + 1
    assert receiver.first("hf_check").detail == {"phase": bit_offset}
    assert cycle_of(receiver, "rf_sync") == comma + 1 + HYPERFRAME + 192 * 64
    assert receiver.entries[0].pos == 386


def test_sync_across_radio_frame_and_entries():
    stream = cpri.LaneStream(5, start_bfn=17, start_hfn=149, start_x=0, bit_offset=13)
    receiver = receive(stream, 3 * HYPERFRAME + 10)
    assert receiver.first("rf_sync").detail == {"hfn": 0, "bfn": 18}
    later = [entry for entry in receiver.entries if entry.hfn == 1]
    assert later and later[0].bfn == 18 and later[0].pos == 0
    assert len(later) == 16 * 256
    for entry in receiver.entries:
        assert entry.data == lane.expected_entry(5, entry.axc, entry.bfn, entry.hfn, entry.pos)


def test_frame_layout_matches_contract():
    frame = cpri.basic_frame_bits(2, bfn=0x3A5, hfn=77, x=64, inband=0)
    assert frame & 0xFF == 77
    assert (cpri.basic_frame_bits(2, 0x3A5, 77, 128) & 0xFF) == 0xA5
    assert (cpri.basic_frame_bits(2, 0x3A5, 77, 192) & 0xFF) == 0x03
    assert (cpri.basic_frame_bits(2, 0x3A5, 77, 0) & 0xFF) == cpri.K28_5
    inband = cpri.inband_byte(rai=True, lof=True)
    assert inband == 0b10010
    assert (cpri.basic_frame_bits(2, 0x3A5, 77, 130, inband) & 0xFF) == inband
    base = iq.absolute_index(0x3A5, 77, 64 * 8)
    for k in range(8):
        for n in range(8):
            i_value, q_value = iq.iq_raw(16 + k, base + n)
            field = (frame >> (128 + 240 * k + 30 * n)) & ((1 << 30) - 1)
            assert field & 0x7FFF == i_value
            assert field >> 15 == q_value


def test_demapping_bit_layout():
    stream = cpri.LaneStream(6, start_bfn=2, start_hfn=10, start_x=255)
    receiver = receive(stream, 64 + HYPERFRAME + 200 * 64)
    by_position = {(entry.axc, entry.pos): entry for entry in receiver.entries}
    for k in range(8):
        for half in range(2):
            entry = by_position[(k, 2 * 195 + half)]
            assert (entry.hfn, entry.bfn) == (12, 2)
            base = iq.absolute_index(2, 12, 195 * 8 + 4 * half)
            for index in range(4):
                sample = (entry.data >> (30 * index)) & ((1 << 30) - 1)
                i_value, q_value = iq.iq_raw(48 + k, base + index)
                assert sample == (q_value << 15) | i_value
    order = [(entry.axc, entry.pos & 1) for entry in receiver.entries[:16]]
    assert order == [(k, half) for k in range(8) for half in range(2)]


def test_far_end_alarm_bits():
    inband = {(0, 2): cpri.inband_byte(rai=True), (0, 3): cpri.inband_byte(sdi=True, los=True)}
    stream = cpri.LaneStream(0, start_hfn=0, start_x=255, inband=inband)
    receiver = lane.LaneReceiver(0)
    words = stream.rx_words(64 + 2 * HYPERFRAME + 140 * 64)
    values = [event.detail["value"] for event in receiver.run(words).events if event.name == "far_end"]
    assert values == [cpri.inband_byte(rai=True), cpri.inband_byte(sdi=True, los=True)]
    assert receiver.far_end_alarms == {"rai": False, "sdi": True, "los": True, "lof": False}


@pytest.mark.parametrize("missing, lost", [(2, False), (3, True)])
def test_loss_of_frame(missing, lost):
    omitted = {(0, hfn) for hfn in range(3, 3 + missing)}
    stream = cpri.LaneStream(1, start_x=0, omit_comma=omitted)
    receiver = receive(stream, 7 * HYPERFRAME)
    assert receiver.first("rf_sync").cycle < 2 * HYPERFRAME
    assert receiver.violations_total == 0
    if lost:
        assert cycle_of(receiver, "lof") == 5 * HYPERFRAME + 1
        assert [event.name for event in receiver.events].count("rf_sync") == 1
        assert receiver.state == lane.HF_CHECK
        assert receiver.alarm_lof
        receiver.run(stream.rx_words(8 * HYPERFRAME)[7 * HYPERFRAME:])
        assert [event.cycle for event in receiver.events if event.name == "hf_check"] == [1, 6 * HYPERFRAME + 1]
        assert [event.cycle for event in receiver.events if event.name == "frame_number"][1] == 7 * HYPERFRAME + 1
        assert not receiver.alarm_lof
    else:
        assert receiver.first("lof") is None
        assert receiver.state == lane.RF_SYNC


def violation_list(hyperframe, count):
    return [(hyperframe * HYPERFRAME + 300 + 64 * index, index % 4) for index in range(count)]


@pytest.mark.parametrize("count, lost", [(16, False), (17, True)])
def test_loss_of_signal(count, lost):
    stream = cpri.LaneStream(4, start_x=0, violations=violation_list(2, count))
    receiver = receive(stream, 4 * HYPERFRAME)
    assert receiver.violations_total == count + (1 if lost else 0) * 0
    if lost:
        assert cycle_of(receiver, "los") == 2 * HYPERFRAME + 300 + 64 * 16 + 1
        assert receiver.alarm_los
        assert receiver.state == lane.HUNT
        assert cycle_of(receiver, "hf_check") == 1
        receiver.run(stream.rx_words(6 * HYPERFRAME)[4 * HYPERFRAME:])
        assert cycle_of(receiver, "los_clear") == 4 * HYPERFRAME + 1
        assert [event.cycle for event in receiver.events if event.name == "hf_check"][1] == 4 * HYPERFRAME + 1
        assert not receiver.alarm_los
    else:
        assert receiver.first("los") is None
        assert receiver.state == lane.RF_SYNC


def test_violations_counted_per_hyperframe():
    split = violation_list(2, 10) + violation_list(3, 10)
    stream = cpri.LaneStream(4, start_x=0, violations=split)
    receiver = receive(stream, 4 * HYPERFRAME + 100)
    assert receiver.violations_total == 20
    assert receiver.first("los") is None


def test_configured_limit():
    stream = cpri.LaneStream(4, start_x=0, violations=violation_list(2, 5))
    assert receive(stream, 3 * HYPERFRAME, los_limit=4).first("los") is not None
    assert receive(stream, 3 * HYPERFRAME, los_limit=5).first("los") is None
