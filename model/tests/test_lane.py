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
    assert cycle_of(receiver, "aligned") == comma + 1
    assert cycle_of(receiver, "hf_sync") == comma + 1 + HYPERFRAME
    assert cycle_of(receiver, "rf_sync") == comma + 1 + HYPERFRAME + 192 * 64
    assert receiver.first("rf_sync").detail == {"hfn": 0, "bfn": 0}
    assert cycle_of(receiver, "run_start") == comma + 1 + HYPERFRAME + 193 * 64 + 3
    assert receiver.first("run_start").detail == {"pos": 386}
    entry = receiver.entries[0]
    assert (entry.axc, entry.pos, entry.hfn, entry.bfn) == (0, 386, 0, 0)
    assert entry.ent_pos == 386
    assert entry.cycle == comma + 1 + HYPERFRAME + 193 * 64 + 7
    assert receiver.violations_total == 0
    assert receiver.sync_losses == 0
    assert receiver.first("los") is None


@pytest.mark.parametrize("bit_offset", [10, 30])
def test_sync_with_byte_shift(bit_offset):
    stream = cpri.LaneStream(3, start_bfn=4095, start_hfn=148, start_x=250, bit_offset=bit_offset)
    receiver = receive(stream, 6 * 64 + 2 * HYPERFRAME)
    assert receiver.first("los") is None
    assert receiver.first("aligned").detail == {"phase": bit_offset}
    assert cycle_of(receiver, "rf_sync") == 6 * 64 + 1 + HYPERFRAME + 192 * 64


@pytest.mark.parametrize("bit_offset", [7, 13, 39])
def test_sync_from_unaligned_start(bit_offset):
    # nothing is counted in HUNT, so the misaligned words before the first comma raise no LOS
    stream = cpri.LaneStream(3, start_bfn=4095, start_hfn=148, start_x=250, bit_offset=bit_offset)
    receiver = receive(stream, 6 * 64 + 2 * HYPERFRAME)
    assert receiver.first("los") is None
    assert receiver.violations_total == 0
    comma = 6 * 64
    assert cycle_of(receiver, "aligned") == comma + 1
    assert receiver.first("aligned").detail == {"phase": bit_offset}
    assert cycle_of(receiver, "rf_sync") == comma + 1 + HYPERFRAME + 192 * 64
    assert receiver.entries[0].pos == 386


def test_violations_of_lock_word_counted():
    # violations before the lock and in the comma's own word: only symbols 1 to 3 of the lock word count
    hunting = [(cycle, cycle % 4) for cycle in range(2, 300, 7)]
    stream = cpri.LaneStream(2, start_x=250, violations=hunting + [(6 * 64, 1), (6 * 64, 3)])
    receiver = receive(stream, 6 * 64 + 100)
    assert cycle_of(receiver, "aligned") == 6 * 64 + 1
    assert receiver.violations_total == 2
    assert receiver.window_violations == 2
    receiver = receive(stream, 6 * 64 + 100, los_limit=1)
    assert cycle_of(receiver, "los") == 6 * 64 + 2
    assert receiver.state == lane.HUNT
    assert receiver.sync_losses == 0


def test_sync_across_radio_frame_and_entries():
    stream = cpri.LaneStream(5, start_bfn=17, start_hfn=149, start_x=0, bit_offset=13)
    receiver = receive(stream, 3 * HYPERFRAME + 10)
    assert receiver.first("rf_sync").detail == {"hfn": 0, "bfn": 18}
    later = [entry for entry in receiver.entries if entry.hfn == 1]
    assert later and later[0].bfn == 18 and later[0].pos == 0
    assert len(later) == 16 * 256
    for entry in receiver.entries:
        assert entry.data == lane.expected_entry(5, entry.axc, entry.bfn, entry.hfn, entry.pos)


def test_frame_layout_matches_specification():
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
    assert (receiver.lane_status() >> 4) & 0xF == 0b0110

    # held through HUNT
    receiver.lane_enable = False
    receiver.run(stream.rx_words(64 + 3 * HYPERFRAME)[len(words):])
    assert receiver.state == lane.HUNT
    assert receiver.far_end_alarms == {"rai": False, "sdi": True, "los": True, "lof": False}


@pytest.mark.parametrize("missing, lost", [(2, False), (3, True)])
def test_loss_of_frame(missing, lost):
    omitted = {(0, hfn) for hfn in range(3, 3 + missing)}
    stream = cpri.LaneStream(1, start_x=0, omit_comma=omitted)
    words = stream.rx_words(8 * HYPERFRAME)
    receiver = lane.LaneReceiver(1).run(words[:7 * HYPERFRAME + 100])
    assert receiver.first("rf_sync").cycle < 2 * HYPERFRAME
    assert receiver.violations_total == 0
    if lost:
        assert cycle_of(receiver, "lof") == 5 * HYPERFRAME + 1
        assert receiver.sync_losses == 1
        assert receiver.state == lane.HF_SYNC
        assert [event.cycle for event in receiver.events if event.name == "aligned"] == [1, 6 * HYPERFRAME + 1]
        assert [event.cycle for event in receiver.events if event.name == "hf_sync"][1] == 7 * HYPERFRAME + 1
        assert receiver.alarm_lof
        assert receiver.lane_status() & 0xF == 0b1010
        receiver.run(words[7 * HYPERFRAME + 100:])
        assert [event.cycle for event in receiver.events if event.name == "rf_sync"][1] == \
            7 * HYPERFRAME + 1 + 192 * 64
        assert not receiver.alarm_lof
        assert not receiver.alarm_los
    else:
        assert receiver.first("lof") is None
        assert receiver.sync_losses == 0
        assert receiver.state == lane.RF_SYNC


@pytest.mark.parametrize("fault", ["omit", "violation"])
def test_second_comma_missing_without_lof(fault):
    stream = cpri.LaneStream(1, start_x=0, **{("omit_comma" if fault == "omit" else "bad_comma"): {(0, 1)}})
    receiver = receive(stream, 2 * HYPERFRAME + 100)
    assert [event.cycle for event in receiver.events if event.name == "aligned"] == [1, 2 * HYPERFRAME + 1]
    assert receiver.events[1].name == "hunt" and receiver.events[1].cycle == HYPERFRAME + 1
    assert receiver.first("lof") is None
    assert not receiver.alarm_lof
    assert receiver.sync_losses == 0
    assert receiver.violations_total == (1 if fault == "violation" else 0)


def test_comma_with_violation_counts_as_missing():
    stream = cpri.LaneStream(1, start_x=0, bad_comma={(0, hfn) for hfn in range(3, 6)})
    receiver = receive(stream, 5 * HYPERFRAME + 100)
    assert receiver.violations_total == 3
    assert [event.detail["misses"] for event in receiver.events if event.name == "comma_missing"] == [1, 2, 3]
    assert cycle_of(receiver, "lof") == 5 * HYPERFRAME + 1
    assert receiver.alarm_lof and not receiver.alarm_los


def violation_list(hyperframe, count):
    return [(hyperframe * HYPERFRAME + 300 + 64 * index, index % 4) for index in range(count)]


@pytest.mark.parametrize("count, lost", [(16, False), (17, True)])
def test_loss_of_signal(count, lost):
    stream = cpri.LaneStream(4, start_x=0, violations=violation_list(2, count))
    words = stream.rx_words(5 * HYPERFRAME)
    receiver = lane.LaneReceiver(4).run(words[:4 * HYPERFRAME + 100])
    assert receiver.violations_total == count
    if lost:
        assert cycle_of(receiver, "los") == 2 * HYPERFRAME + 300 + 64 * 16 + 1
        assert receiver.sync_losses == 1
        assert receiver.first("lof") is None
        # the lane hunts as usual while LOS stays set
        assert [event.cycle for event in receiver.events if event.name == "aligned"] == [1, 3 * HYPERFRAME + 1]
        assert cycle_of(receiver, "run_end") == 2 * HYPERFRAME + 300 + 64 * 16 + 1
        assert receiver.state == lane.HF_SYNC
        assert receiver.alarm_los
        assert receiver.lane_status() & 0x7 == 0b110
        receiver.run(words[4 * HYPERFRAME + 100:])
        assert [event.cycle for event in receiver.events if event.name == "rf_sync"][1] == \
            4 * HYPERFRAME + 1 + 192 * 64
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


def test_limit_change_applies_at_once():
    stream = cpri.LaneStream(4, start_x=0, violations=violation_list(2, 5))
    words = stream.rx_words(3 * HYPERFRAME)
    change = 2 * HYPERFRAME + 300 + 64 * 4 + 500
    receiver = lane.LaneReceiver(4).run(words[:change])
    assert receiver.first("los") is None
    receiver.los_limit = 5
    receiver.run(words[change:change + 10])
    assert receiver.first("los") is None
    receiver.los_limit = 4
    receiver.run(words[change + 10:])
    assert cycle_of(receiver, "los") == change + 10


def test_lane_enable_and_stall():
    stream = cpri.LaneStream(6, start_x=0)
    words = stream.rx_words(9 * HYPERFRAME)
    receiver = lane.LaneReceiver(6).run(words[:2 * HYPERFRAME])
    assert receiver.running
    receiver.lane_enable = False
    receiver.run(words[2 * HYPERFRAME:4 * HYPERFRAME])
    assert receiver.state == lane.HUNT
    assert cycle_of(receiver, "hunt") == 2 * HYPERFRAME
    assert receiver.events[-1].name == "hunt"
    assert not receiver.alarm_los and not receiver.alarm_lof
    assert receiver.sync_losses == 1
    assert not receiver.running
    receiver.lane_enable = True
    receiver.run(words[4 * HYPERFRAME:6 * HYPERFRAME])
    assert receiver.state == lane.RF_SYNC

    # the stall sets LOS, ends the run and holds HUNT while it lasts
    receiver.stall = True
    receiver.run(words[6 * HYPERFRAME:7 * HYPERFRAME + 100])
    assert receiver.alarm_los
    assert receiver.state == lane.HUNT
    assert receiver.sync_losses == 2
    assert cycle_of(receiver, "run_end") == 2 * HYPERFRAME
    assert [event.cycle for event in receiver.events if event.name == "run_end"][1] == 6 * HYPERFRAME
    receiver.stall = False
    receiver.run(words[7 * HYPERFRAME + 100:])
    assert [event.cycle for event in receiver.events if event.name == "aligned"][-1] == 8 * HYPERFRAME + 1
    assert receiver.alarm_los
    assert receiver.state == lane.ALIGNED


def test_core_ready_runs():
    stream = cpri.LaneStream(7, start_x=0)
    words = stream.rx_words(3 * HYPERFRAME)
    frame_start = HYPERFRAME + 1
    cut = frame_start + 200 * 64 + 20
    receiver = lane.LaneReceiver(7).run(words[:cut])
    written = len(receiver.entries)
    assert written == 16 * 7 + 4
    receiver.core_ready = False
    receiver.run(words[cut:frame_start + 203 * 64 + 1])
    assert len(receiver.entries) == written
    receiver.core_ready = True
    receiver.run(words[frame_start + 203 * 64 + 1:])
    starts = [event for event in receiver.events if event.name == "run_start"]
    assert [event.detail["pos"] for event in starts] == [386, 408]
    assert starts[1].cycle == frame_start + 204 * 64 + 3
    assert receiver.entries[written].pos == 408 and receiver.entries[written].axc == 0

    # a run never begins at X = 192
    later = frame_start + HYPERFRAME
    receiver = lane.LaneReceiver(7).run(words[:later + 190 * 64 + 10])
    receiver.core_ready = False
    receiver.run(words[later + 190 * 64 + 10:later + 191 * 64 + 30])
    receiver.core_ready = True
    receiver.run(words[later + 191 * 64 + 30:])
    starts = [event for event in receiver.events if event.name == "run_start"]
    assert [event.detail["pos"] for event in starts] == [386, 386]
    assert starts[1].cycle == later + 193 * 64 + 3
    resumed = [entry for entry in receiver.entries if entry.cycle > later + 191 * 64]
    assert (resumed[0].pos, resumed[0].hfn) == (386, 2)


def test_position_count_steps():
    stream = cpri.LaneStream(0, start_bfn=9, start_hfn=149, start_x=0)
    receiver = receive(stream, 3 * HYPERFRAME)
    first = receiver.first("run_start")
    assert first.detail["pos"] == 386
    assert receiver.steps[0][1] == 387
    last_of_axc7 = [entry for entry in receiver.entries if entry.axc == 7]
    assert [cycle for cycle, _ in receiver.steps] == [entry.cycle + 1 for entry in last_of_axc7]
    counts = [count for _, count in receiver.steps]
    assert counts == [(387 + index) % 512 for index in range(len(counts))]
    gaps = {later[0] - earlier[0] for earlier, later in zip(receiver.steps, receiver.steps[1:])}
    assert gaps == {3, 61}
    wrap = counts.index(0)
    assert (receiver.entries[8 * wrap + 7].pos, receiver.entries[8 * wrap + 7].hfn) == (511, 0)
    assert (receiver.entries[8 * wrap + 8].pos, receiver.entries[8 * wrap + 8].hfn) == (0, 1)
