from fhc_model import iq
from fhc_model import scenarios
from fhc_model import slot
from fhc_model import top

PREFIXES = [160, 144, 144, 144, 144, 144, 144, 160, 144, 144, 144, 144, 144, 144]


def bodies():
    starts = []
    position = 0
    for prefix in PREFIXES:
        starts.append(position + prefix)
        position += prefix + 2048
    assert position == 30720
    return starts


def test_four_microsecond_offset_aligned_bursts():
    timelines, origin, end = scenarios.aligned_lanes(offsets=scenarios.SPREAD_OFFSETS, hyperframes=4)
    assert max(scenarios.SPREAD_OFFSETS) - min(scenarios.SPREAD_OFFSETS) == 983
    result = top.schedule(timelines, origin, end)
    sweeps = result.sweeps()
    assert len(sweeps) > 100
    assert result.stale == 0
    assert not result.ambiguous()
    straddling = 0
    for (symbol_number, burst), bursts in sweeps.items():
        assert [item.axc for item in bursts] == list(range(64))
        begin = slot.burst_start(symbol_number, burst)
        expected = list(range(begin, begin + 64))
        for item in bursts:
            assert item.samples == expected
            assert not item.zero
        if begin // 2048 != (begin + 63) // 2048:
            straddling += 1
    assert straddling >= 2

    # sweeps started with the lanes on both sides of a hyperframe boundary (DR-1)
    split = 0
    for symbol_number, burst, start, written in result.log:
        hyperframes = {position // 2048 for position in written.values()}
        if len(hyperframes) > 1:
            split += 1
    assert split >= 3


def test_ffts_beat_format():
    burst = top.Burst(0, 0, 9, 0, 0, 0, 160, list(range(160, 224)), False, 0, 0.0)
    beats = burst.beats()
    assert len(beats) == 16
    i_value, q_value = iq.iq_signed(9, 160 + 4 * 3 + 2)
    word = (beats[3] >> 64) & 0xFFFFFFFF
    assert word & 0xFFFF == i_value & 0xFFFF
    assert word >> 16 == q_value & 0xFFFF
    negative = top.ffts_beats([(-1, -16384)] + [(0, 0)] * 63)
    assert negative[0] & 0xFFFFFFFF == 0xC000FFFF


def one_lane_run(hyperframes):
    first = top.first_written_frame(0)
    timelines = [top.LaneTimeline(0, 0, [top.UpInterval(first)])]
    return top.schedule(timelines, 0, top.CYCLES_PER_BASIC_FRAME * (first + 256 * hyperframes))


def test_slot_schedule():
    result = one_lane_run(32)
    sweeps = result.sweeps()
    slot_bursts = [item for item in result.bursts if item.axc == 0 and 30720 <= item.start_sample < 61440]
    assert len(slot_bursts) == 14 * 32
    assert [item.symbol for item in slot_bursts] == [symbol for symbol in range(14) for _ in range(32)]
    assert [item.burst for item in slot_bursts] == list(range(32)) * 14
    body = bodies()
    assert [item.start_sample - 30720 for item in slot_bursts] == [
        body[symbol] + 64 * burst for symbol in range(14) for burst in range(32)]
    assert {(item.frame, item.subframe) for item in slot_bursts} == {(0, 1)}
    assert all(len(bursts) == 8 for bursts in sweeps.values())
    later = [item for item in result.bursts if item.start_sample >= 61440]
    assert {(item.frame, item.subframe) for item in later} == {(0, 2)}


def test_slot_tags_at_radio_frame_wrap():
    slots_per_frame = 10
    assert slot.slot_tags(14 * (slots_per_frame * 258 + 9) + 13) == (2, 9, 13)
    assert slot.slot_tags(14 * slots_per_frame * 4096) == (0, 0, 0)


def rejoin_case(late_lane_offset, other_offset, first_sample_from_body, symbol_number=30):
    body = slot.body_start(symbol_number)
    first_frame = (body + first_sample_from_body) // 8
    others_first = first_frame - 700
    timelines = []
    for lane in range(8):
        if lane == 3:
            intervals = [top.UpInterval(others_first, down_time=64 * (first_frame - 600)),
                         top.UpInterval(first_frame)]
            timelines.append(top.LaneTimeline(lane, late_lane_offset, intervals))
        else:
            timelines.append(top.LaneTimeline(lane, other_offset, [top.UpInterval(others_first)]))
    end = 64 * (first_frame + 600)
    return top.schedule(timelines, 0, end), symbol_number


def lane_symbols(result, lane):
    symbols = {}
    for item in result.bursts:
        if item.axc // 8 == lane:
            symbols.setdefault(item.symbol_number, []).append(item)
    return symbols


def test_rejoin_late_lane_waits_for_next_symbol():
    # lane 123 samples late, first entry 16 samples before the body
    result, symbol_number = rejoin_case(984, 0, -16)
    symbols = lane_symbols(result, 3)
    assert symbol_number not in symbols
    assert symbol_number + 1 in symbols
    joined = symbols[symbol_number + 1]
    assert len(joined) == 32 * 8
    assert all(not item.zero and item.stale == 0 for item in joined)
    assert not [decision for decision in result.ambiguous() if decision.kind == "join"]


def test_rejoin_early_lane_needs_whole_body():
    # lane 123 samples early, first entry 40 samples into the body
    result, symbol_number = rejoin_case(0, 984, 40)
    symbols = lane_symbols(result, 3)
    assert symbol_number not in symbols
    assert len(symbols[symbol_number + 1]) == 32 * 8
    assert all(item.samples[0] == item.start_sample for item in symbols[symbol_number + 1])


def test_rejoin_in_time_joins_that_symbol():
    result, symbol_number = rejoin_case(0, 984, -200)
    symbols = lane_symbols(result, 3)
    assert len(symbols[symbol_number]) == 32 * 8
    assert symbol_number - 1 not in symbols


def test_drop_in_mid_symbol_sends_zero_bursts():
    # lane 3 leaves after burst 10 of a symbol
    timelines, origin, end = scenarios.aligned_lanes(offsets=scenarios.SPREAD_OFFSETS, hyperframes=4)
    reference = top.schedule(timelines, origin, end)
    symbol_number = min(reference.sweeps())[0] + 2
    starts = {(entry[0], entry[1]): entry[2] for entry in reference.log}
    down_time = (starts[(symbol_number, 10)] + starts[(symbol_number, 11)]) / 2
    timelines[3].intervals[0].down_time = down_time
    result = top.schedule(timelines, origin, end)
    symbols = lane_symbols(result, 3)
    dropped = symbols[symbol_number]
    assert len(dropped) == 32 * 8
    for item in dropped:
        frame, subframe, symbol = slot.slot_tags(symbol_number)
        assert (item.frame, item.subframe, item.symbol) == (frame, subframe, symbol)
        assert item.zero == (item.burst >= 11)
        assert item.stale == 0
        if item.zero:
            assert item.sample_values() == [(0, 0)] * 64
            assert item.beats() == [0] * 16
        else:
            assert item.samples[0] == item.start_sample
    assert symbol_number + 1 not in symbols
    assert max(symbols) == symbol_number
    assert result.stale == 0
    others = [item for item in result.bursts if item.axc // 8 != 3]
    assert all(not item.zero for item in others)
    later = result.sweeps()[(symbol_number + 1, 0)]
    assert [item.axc for item in later] == [g for g in range(64) if g // 8 != 3]
    assert not [decision for decision in result.ambiguous() if decision.kind == "drop"]


def test_all_lanes_drop_zero_bursts_without_waiting():
    timelines, origin, end = scenarios.aligned_lanes(offsets=[0] * 8, hyperframes=4)
    reference = top.schedule(timelines, origin, end)
    symbol_number = min(reference.sweeps())[0]
    starts = {(entry[0], entry[1]): entry[2] for entry in reference.log}
    down_time = starts[(symbol_number, 5)] + 300
    for timeline in timelines:
        timeline.intervals[0].down_time = down_time
    result = top.schedule(timelines, origin, end)
    tail = [entry for entry in result.log if entry[0] == symbol_number and entry[1] >= 6]
    assert len(tail) == 26
    for previous, current in zip(tail, tail[1:]):
        assert abs(current[2] - previous[2] - 1024 * top.LANE_CYCLES_PER_CORE_CYCLE) < 1e-6
    assert max(result.sweeps())[0] == symbol_number
