from dataclasses import dataclass, field

from fhc_model import cpri
from fhc_model import iq

HUNT = "HUNT"
ALIGNED = "ALIGNED"
HF_SYNC = "HF_SYNC"
RF_SYNC = "RF_SYNC"
STATE_CODES = {HUNT: 0, ALIGNED: 1, HF_SYNC: 2, RF_SYNC: 3}
LOS_LIMIT_RESET = 16
LOF_MISSES = 3
NO_RUN_FRAME = 192
RUN_START_DELAY = 3
POSITIONS = 512
MASK10 = 0x3FF


def entry_completion():
    """Word of the basic frame that carries the last bit of each entry (k, h)."""
    words = {}
    for k in range(cpri.AXC_PER_LANE):
        for half in range(2):
            last_bit = 128 + 240 * k + 120 * half + 119
            words[last_bit // 32] = (k, half)
    return words


ENTRY_COMPLETION = entry_completion()


@dataclass
class Entry:
    axc: int
    hfn: int
    bfn: int
    pos: int
    data: int
    cycle: int

    @property
    def ent_pos(self):
        return ((self.hfn & 0xFF) << 9) | self.pos


@dataclass
class Event:
    cycle: int
    name: str
    detail: dict = field(default_factory=dict)


class LaneReceiver:
    """Lane partition's receive side at lane-clock level: aligner, decoder, frame sync, alarms, runs and demapper.

    step() takes one 40-bit rx_data word; cycles count from the first word given, which is the first cycle after
    the lane reset. The aligned word lags rx_data by one cycle, so cycle 0 decodes nothing. los_limit, lane_enable,
    stall (the core side's stopped-clock alarm as the lane sees it) and core_ready may be changed between steps.
    """

    def __init__(self, lane, los_limit=LOS_LIMIT_RESET):
        self.lane = lane
        self.los_limit = los_limit
        self.lane_enable = True
        self.stall = False
        self.core_ready = True
        self.cycle = -1
        self.previous = 0
        self.phase = 0
        self.decoder = cpri.Decoder()
        self.events = []
        self.entries = []
        self.steps = []
        self.alarm_los = False
        self.alarm_lof = False
        self.far_end = 0
        self.violations_total = 0
        self.sync_losses = 0
        self.frame_cycle = 0
        self.window_violations = 0
        self.misses = 0
        self.hfn = 0
        self.bfn = 0
        self.received_hfn = 0
        self.received_bfn_low = 0
        self.running = False
        self.count = 0
        self.frame_words = []
        self.state = HUNT

    def log(self, name, **detail):
        self.events.append(Event(self.cycle, name, detail))

    def run(self, words):
        for word in words:
            self.step(word)
        return self

    def step(self, word):
        self.cycle += 1
        window = self.previous | (word << 40)
        self.previous = word
        if self.cycle == 0:
            return
        lock = False
        if self.state == HUNT:
            lock = self.hunt(window)
        self.receive((window >> self.phase) & cpri.MASK40, lock)

    def hunt(self, window):
        # the symbol must start in the previous word; the lowest offset wins
        for phase in range(40):
            code = (window >> phase) & MASK10
            if code == cpri.K28_5_NEGATIVE or code == cpri.K28_5_POSITIVE:
                self.phase = phase
                self.decoder.running = -1 if code == cpri.K28_5_POSITIVE else 1
                return True
        return False

    def receive(self, symbols, lock):
        data = 0
        violations = 0
        comma = False
        for index in range(4):
            code = (symbols >> (10 * index)) & MASK10
            if lock and index == 0:
                byte = cpri.K28_5
            else:
                byte, control, violation = self.decoder.decode(code)
                if violation is not None:
                    violations += 1
                    byte = 0
                elif control and index == 0:
                    comma = True
            data |= byte << (8 * index)
        self.frame_step(data, comma, violations, lock)

    def leave(self, cause):
        if self.state in (HF_SYNC, RF_SYNC):
            self.sync_losses += 1
        self.end_run()
        self.state = HUNT
        self.misses = 0
        self.log("hunt", cause=cause)

    def end_run(self):
        if self.running:
            self.running = False
            self.log("run_end")

    def frame_step(self, word, comma, violations, lock):
        force_hunt = self.stall or not self.lane_enable
        if self.state == HUNT:
            # the lock word opens the window with the violations of its symbols 1 to 3
            if lock and not force_hunt:
                self.state = ALIGNED
                self.frame_cycle = 1
                self.window_violations = violations
                self.violations_total += violations
                self.log("aligned", phase=self.phase)
            return

        x, cycle_in_frame = divmod(self.frame_cycle, cpri.CYCLES_PER_BASIC_FRAME)
        self.frame_cycle = (self.frame_cycle + 1) % cpri.CYCLES_PER_HYPERFRAME
        boundary = x == 0 and cycle_in_frame == 0
        self.violations_total += violations
        if boundary:
            self.window_violations = violations
        else:
            self.window_violations += violations

        # limit compared in every cycle, so a new limit applies at once
        over_limit = self.window_violations > self.los_limit
        if over_limit or force_hunt:
            if over_limit or self.stall:
                if not self.alarm_los:
                    self.log("los", count=self.window_violations)
                self.alarm_los = True
            self.leave("los" if over_limit else "stall" if self.stall else "disabled")
            return

        if boundary:
            if self.state == ALIGNED:
                if not comma:
                    self.state = HUNT
                    self.log("hunt", cause="aligned")
                    return
                self.state = HF_SYNC
                self.log("hf_sync")
            elif comma:
                self.misses = 0
            else:
                self.misses += 1
                self.log("comma_missing", misses=self.misses)
                if self.misses >= LOF_MISSES:
                    self.alarm_lof = True
                    self.log("lof")
                    self.leave("lof")
                    return

        if cycle_in_frame == 0 and self.state in (HF_SYNC, RF_SYNC):
            byte0 = word & 0xFF
            if x == 0 and self.state == RF_SYNC:
                self.bfn, self.hfn = iq.advance(self.bfn, self.hfn, 1)
            elif x == 64:
                self.received_hfn = byte0
            elif x == 128:
                self.received_bfn_low = byte0
            elif x == 130:
                self.far_end = byte0 & 0x1E
                self.log("far_end", value=self.far_end)
            elif x == 192 and self.state == HF_SYNC:
                self.hfn = self.received_hfn
                self.bfn = ((byte0 & 0x0F) << 8) | self.received_bfn_low
                self.state = RF_SYNC
                self.alarm_los = False
                self.alarm_lof = False
                self.log("rf_sync", hfn=self.hfn, bfn=self.bfn)

        if self.state != RF_SYNC:
            return
        if not self.core_ready:
            self.end_run()
        if cycle_in_frame == 0:
            self.frame_words = []
            if not self.running and self.core_ready and x != NO_RUN_FRAME:
                self.running = True
                self.count = 2 * x
                self.events.append(Event(self.cycle + RUN_START_DELAY, "run_start", {"pos": 2 * x}))
        self.frame_words.append(word)
        completed = ENTRY_COMPLETION.get(cycle_in_frame)
        if self.running and completed is not None:
            self.write_entry(x, *completed)

    def write_entry(self, x, k, half):
        frame = 0
        for index, word in enumerate(self.frame_words):
            frame |= word << (32 * index)
        pos = 2 * x + half
        data = (frame >> (128 + 240 * k + 120 * half)) & ((1 << 120) - 1)
        self.entries.append(Entry(k, self.hfn, self.bfn, pos, data, self.cycle))
        if k == cpri.AXC_PER_LANE - 1:
            self.count = (pos + 1) % POSITIONS
            self.steps.append((self.cycle + 1, self.count))

    def first(self, name):
        for event in self.events:
            if event.name == name:
                return event
        return None

    def lane_status(self):
        """LANE_STATUS as read through the ring."""
        return (STATE_CODES[self.state] | int(self.alarm_los) << 2 | int(self.alarm_lof) << 3
                | (self.far_end >> 1) << 4 | self.phase << 8 | int(self.running) << 14
                | int(self.core_ready) << 15 | (self.hfn & 0xFF) << 16)

    @property
    def far_end_alarms(self):
        return {"rai": bool(self.far_end & 2), "sdi": bool(self.far_end & 4),
                "los": bool(self.far_end & 8), "lof": bool(self.far_end & 16)}


def expected_entry(lane, k, bfn, hfn, pos):
    g = cpri.AXC_PER_LANE * lane + k
    base = iq.absolute_index(bfn, hfn, 4 * pos)
    data = 0
    for index in range(4):
        data |= iq.sample_word(g, base + index) << (30 * index)
    return data
