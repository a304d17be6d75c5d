import heapq
from dataclasses import dataclass, field

from fhc_model import iq
from fhc_model import slot

LANES = 8
AXC_PER_LANE = 8
CYCLES_PER_BASIC_FRAME = 64
SAMPLES_PER_BASIC_FRAME = 8
ENTRIES_PER_BURST = 16
REGROUP_ENTRIES = 64
LANE_CYCLES_PER_CORE_CYCLE = 245.76 / 1125.0
DECISION_MARGIN = 256.0


@dataclass
class UpInterval:
    """Lane writes basic frames first_frame, first_frame + 1, ... (absolute basic-frame numbers) until down_time.

    down_time is in lane cycles of the common time base (None: never drops).
    """

    first_frame: int
    down_time: float = None


@dataclass
class LaneTimeline:
    lane: int
    offset: float
    intervals: list

    def frame_time(self, frame, origin):
        """End of basic frame frame on this lane, in lane cycles after the origin frame began on a lane with offset 0."""
        return CYCLES_PER_BASIC_FRAME * (frame - origin + 1) + self.offset


@dataclass
class Burst:
    symbol_number: int
    burst: int
    axc: int
    frame: int
    subframe: int
    symbol: int
    start_sample: int
    samples: list
    zero: bool
    stale: int
    time: float

    def sample_values(self):
        """64 (I, Q) pairs as signed integers; zeros for a zero burst or a stale entry."""
        values = []
        for sample in self.samples:
            if sample is None:
                values.append((0, 0))
            else:
                values.append(iq.iq_signed(self.axc, sample % iq.SAMPLE_WRAP))
        return values

    def beats(self):
        return ffts_beats(self.sample_values())


def ffts_beats(values):
    beats = []
    for beat in range(ENTRIES_PER_BURST):
        word = 0
        for j in range(4):
            i_value, q_value = values[4 * beat + j]
            word |= ((q_value & 0xFFFF) << 16 | (i_value & 0xFFFF)) << (32 * j)
        beats.append(word)
    return beats


@dataclass
class Decision:
    kind: str
    lane: int
    symbol_number: int
    time: float
    other_time: float

    @property
    def ambiguous(self):
        return abs(self.time - self.other_time) < DECISION_MARGIN


@dataclass
class Schedule:
    bursts: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    stale: int = 0
    log: list = field(default_factory=list)

    def sweeps(self):
        grouped = {}
        for burst in self.bursts:
            grouped.setdefault((burst.symbol_number, burst.burst), []).append(burst)
        return grouped

    def ambiguous(self):
        return [decision for decision in self.decisions if decision.ambiguous]


class Scheduler:
    """Regroup banks, deskew and burst scheduler of the top, in lane cycles of a common time base.

    Each lane writes all sixteen entries of a basic frame at the end of that frame; a sweep starts once every lane
    in it has written the burst and takes 16 core cycles per AxC. Pipeline and crossing latencies are left out, so decisions closer than
    DECISION_MARGIN lane cycles to the event that could change them are marked ambiguous.
    """

    def __init__(self, timelines, origin_frame, end_time):
        self.timelines = {timeline.lane: timeline for timeline in timelines}
        self.origin = origin_frame
        self.end_time = end_time
        self.memory = {}
        self.written = {}
        self.first_sample = {}
        self.up = set()
        self.symbol_number = None
        self.burst = 0
        self.participants = ()
        self.busy_until = 0.0
        self.result = Schedule()
        self.up_times = {}
        self.down_times = {}
        for timeline in timelines:
            self.up_times[timeline.lane] = [timeline.frame_time(interval.first_frame, origin_frame)
                                            for interval in timeline.intervals]
            self.down_times[timeline.lane] = [interval.down_time for interval in timeline.intervals
                                              if interval.down_time is not None]

    def events(self):
        queue = []
        for timeline in self.timelines.values():
            for interval_index, interval in enumerate(timeline.intervals):
                frame = interval.first_frame
                while True:
                    time = timeline.frame_time(frame, self.origin)
                    if time > self.end_time:
                        break
                    if interval.down_time is not None and time >= interval.down_time:
                        break
                    heapq.heappush(queue, (time, 1, timeline.lane, frame, interval_index))
                    frame += 1
                if interval.down_time is not None and interval.down_time <= self.end_time:
                    heapq.heappush(queue, (interval.down_time, 0, timeline.lane, None, interval_index))
        return queue

    def run(self):
        queue = self.events()
        time = 0.0
        while queue or self.symbol_number is not None:
            next_event = queue[0][0] if queue else None
            start = self.try_start(time, next_event)
            if start is not None:
                time = start
                continue
            if not queue:
                break
            time, kind, lane, frame, interval_index = heapq.heappop(queue)
            if kind == 0:
                self.drop(lane, time)
            else:
                self.write(lane, frame, time)
        return self.result

    def drop(self, lane, time):
        self.up.discard(lane)
        self.written.pop(lane, None)

    def note(self, kind, lane, time, candidates):
        if candidates:
            nearest = min(candidates, key=lambda candidate: abs(candidate - time))
            self.result.decisions.append(Decision(kind, lane, self.symbol_number, time, nearest))

    def write(self, lane, frame, time):
        if lane not in self.up:
            self.up.add(lane)
            self.first_sample[lane] = frame * SAMPLES_PER_BASIC_FRAME
        for entry in range(2):
            sample = frame * SAMPLES_PER_BASIC_FRAME + 4 * entry
            bfn, hfn, offset = slot.hyperframe_of_sample(sample)
            pos = offset // 4
            tag = ((hfn & 0x1F) << 3) | (pos >> 6)
            for k in range(AXC_PER_LANE):
                key = (AXC_PER_LANE * lane + k, pos % REGROUP_ENTRIES)
                self.memory[key] = (tag, sample)
        self.written[lane] = (frame + 1) * SAMPLES_PER_BASIC_FRAME

    def written_past(self, lanes, sample):
        return all(self.written[lane] >= sample for lane in lanes if lane in self.up)

    def first_joinable(self):
        return min(slot.first_symbol_at_or_after(self.first_sample[lane]) for lane in self.up)

    def try_start(self, now, next_event):
        """Start the next sweep if it can start before the next event; return its start time."""
        start = max(now, self.busy_until)
        if next_event is not None and start > next_event:
            return None
        if self.symbol_number is None:
            if not self.up:
                return None
            self.symbol_number = self.first_joinable()
            self.burst = 0
        burst_begin = slot.burst_start(self.symbol_number, self.burst)
        burst_end = burst_begin + slot.BURST_SAMPLES
        if self.burst == 0:
            body = slot.body_start(self.symbol_number)
            candidates = tuple(sorted(lane for lane in self.up if self.first_sample[lane] <= body))
            if not candidates:
                if not self.up:
                    self.symbol_number = None
                    return None
                self.symbol_number = self.first_joinable()
                return start
            if not self.written_past(candidates, burst_end):
                return None
            self.participants = candidates
            for lane in self.timelines:
                self.note("join", lane, start, self.up_times[lane])
        elif not self.written_past(self.participants, burst_end):
            return None
        self.sweep(start, burst_begin)
        return start

    def sweep(self, start, burst_begin):
        self.result.log.append((self.symbol_number, self.burst, start, dict(self.written)))
        frame, subframe, symbol = slot.slot_tags(self.symbol_number)
        index = 0
        for lane in self.participants:
            zero = lane not in self.up
            self.note("drop", lane, start, self.down_times[lane])
            for k in range(AXC_PER_LANE):
                g = AXC_PER_LANE * lane + k
                read_time = start + ENTRIES_PER_BURST * index * LANE_CYCLES_PER_CORE_CYCLE
                samples, stale = self.read(g, burst_begin, zero)
                self.result.stale += stale
                self.result.bursts.append(Burst(self.symbol_number, self.burst, g, frame, subframe, symbol,
                                                burst_begin, samples, zero, stale, read_time))
                index += 1
        self.busy_until = start + ENTRIES_PER_BURST * index * LANE_CYCLES_PER_CORE_CYCLE
        self.burst += 1
        if self.burst == slot.BURSTS:
            self.advance_symbol()

    def advance_symbol(self):
        self.burst = 0
        self.participants = ()
        self.symbol_number += 1

    def read(self, g, burst_begin, zero):
        samples = []
        stale = 0
        for entry in range(ENTRIES_PER_BURST):
            sample = burst_begin + 4 * entry
            if zero:
                samples.extend([None] * 4)
                continue
            bfn, hfn, offset = slot.hyperframe_of_sample(sample)
            pos = offset // 4
            tag = ((hfn & 0x1F) << 3) | (pos >> 6)
            word = self.memory.get((g, pos % REGROUP_ENTRIES))
            if word is None or word[0] != tag:
                stale += 1
                samples.extend([None] * 4)
                continue
            samples.extend(word[1] + index for index in range(4))
        return samples, stale


def first_written_frame(stream_start_frame, stream_start_cycle=0):
    """Absolute basic frame of a lane's first entry when its stream starts at that frame and cycle (no errors)."""
    frame = stream_start_frame if stream_start_cycle == 0 else stream_start_frame + 1
    comma_frame = -(-frame // 256) * 256
    return comma_frame + 256 + 193


def schedule(timelines, origin_frame, end_time):
    return Scheduler(timelines, origin_frame, end_time).run()
