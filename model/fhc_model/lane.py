from dataclasses import dataclass, field

from fhc_model import cpri
from fhc_model import iq

HUNT = "HUNT"
HF_CHECK = "HF_CHECK"
FRAME_NUMBER = "FRAME_NUMBER"
RF_SYNC = "RF_SYNC"
STATE_CODES = {HUNT: 0, HF_CHECK: 1, FRAME_NUMBER: 2, RF_SYNC: 3}
LOS_LIMIT_RESET = 16
LOF_MISSES = 3
MASK10 = 0x3FF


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
    """Lane partition's receive side at lane-clock level: aligner, decoder, frame sync, alarms and demapper.

    step() takes one 40-bit rx_data word; cycles count from the first word given, which is the first cycle after
    the lane reset. The aligned word lags rx_data by one cycle, so cycle 0 decodes nothing and the free-running
    violation window starts at cycle 1.
    """

    def __init__(self, lane, los_limit=LOS_LIMIT_RESET):
        self.lane = lane
        self.los_limit = los_limit
        self.cycle = -1
        self.previous = 0
        self.phase = 0
        self.decoder = cpri.Decoder()
        self.events = []
        self.entries = []
        self.alarm_los = False
        self.alarm_lof = False
        self.violations_total = 0
        self.frame_cycle = 0
        self.window_violations = 0
        self.window_whole = True
        self.state = HUNT
        self.enter_hunt()

    def enter_hunt(self):
        self.state = HUNT
        self.window_whole = False
        self.misses = 0
        self.far_end = 0
        self.hfn = None
        self.bfn = None
        self.received_hfn = 0
        self.received_bfn_low = 0
        self.writing = False
        self.frame_words = []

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
                comma = True
            else:
                byte, control, violation = self.decoder.decode(code)
                if violation is not None:
                    violations += 1
                    byte = 0
                elif control and index == 0:
                    comma = True
            data |= byte << (8 * index)
        self.frame_step(data, comma, violations, lock)

    def frame_step(self, word, comma, violations, lock):
        # a whole clean window in HUNT clears LOS in time for a comma in the next window's first cycle
        if self.frame_cycle == 0 and self.alarm_los and self.state == HUNT and self.window_whole \
                and self.window_violations <= self.los_limit:
            self.alarm_los = False
            self.log("los_clear")
        if lock and not self.alarm_los:
            self.state = HF_CHECK
            self.frame_cycle = 0
            self.log("hf_check", phase=self.phase)
        x = self.frame_cycle // cpri.CYCLES_PER_BASIC_FRAME
        cycle_in_frame = self.frame_cycle % cpri.CYCLES_PER_BASIC_FRAME
        self.frame_cycle = (self.frame_cycle + 1) % cpri.CYCLES_PER_HYPERFRAME
        boundary = x == 0 and cycle_in_frame == 0

        # violation window: the hyperframe once locked, free running in HUNT
        if boundary:
            self.window_violations = 0
            self.window_whole = self.state == HUNT
        self.violations_total += violations
        self.window_violations += violations
        if self.window_violations > self.los_limit:
            if not self.alarm_los:
                self.log("los", count=self.window_violations)
            self.alarm_los = True
            if self.state != HUNT:
                self.enter_hunt()
            return
        if self.state == HUNT:
            return

        if boundary and not lock:
            if comma:
                self.misses = 0
                if self.state == HF_CHECK:
                    self.state = FRAME_NUMBER
                    self.alarm_lof = False
                    self.log("frame_number")
            elif self.state == HF_CHECK:
                self.log("hunt")
                self.enter_hunt()
                return
            else:
                self.misses += 1
                self.log("comma_missing", misses=self.misses)
                if self.misses >= LOF_MISSES:
                    self.alarm_lof = True
                    self.log("lof")
                    self.enter_hunt()
                    return

        if cycle_in_frame == 0 and self.state in (FRAME_NUMBER, RF_SYNC):
            byte0 = word & 0xFF
            if x == 64:
                self.received_hfn = byte0
            elif x == 128:
                self.received_bfn_low = byte0
            elif x == 130:
                self.far_end = byte0
                self.log("far_end", value=byte0)
            elif x == 192 and self.state == FRAME_NUMBER:
                self.hfn = self.received_hfn
                self.bfn = ((byte0 & 0x0F) << 8) | self.received_bfn_low
                self.state = RF_SYNC
                self.log("rf_sync", hfn=self.hfn, bfn=self.bfn)

        if self.state != RF_SYNC:
            return
        if cycle_in_frame == 0:
            if self.writing and x == 0:
                self.bfn, self.hfn = iq.advance(self.bfn, self.hfn, 1)
            if x == 193 and not self.writing:
                self.writing = True
                self.log("first_entry", pos=2 * x)
            self.frame_words = []
        if self.writing:
            self.frame_words.append(word)
            if cycle_in_frame == cpri.CYCLES_PER_BASIC_FRAME - 1:
                self.demap(x)

    def demap(self, x):
        frame = 0
        for index, word in enumerate(self.frame_words):
            frame |= word << (32 * index)
        payload = frame >> 128
        for k in range(cpri.AXC_PER_LANE):
            for half in range(2):
                data = (payload >> (240 * k + 120 * half)) & ((1 << 120) - 1)
                self.entries.append(Entry(k, self.hfn, self.bfn, 2 * x + half, data, self.cycle))

    def first(self, name):
        for event in self.events:
            if event.name == name:
                return event
        return None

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
