from dataclasses import dataclass, field

from fhc_model import compress

BEATS_PER_SYMBOL = 300
BEATS_PER_PRB = 3
PRBS = 100
SYMBOLS = 14
HEADER_BYTES = 18
PRB_BYTES = 28
BEAT_BYTES = 16
SECTIONS_PER_AXC = 4
UD_COMP_HDR = 0x91


@dataclass
class Section:
    frame: int
    subframe: int
    start_symbol: int
    symbols: int
    section_id: int
    start_prb: int
    prbs: int
    axc: int

    def word(self):
        return ((self.frame & 0xFF) << 56 | (self.subframe & 0xF) << 52 | (self.start_symbol & 0xF) << 48
                | (self.symbols & 0xF) << 44 | (self.section_id & 0xFFF) << 32 | (self.start_prb & 0x3FF) << 22
                | (self.prbs & 0xFF) << 14 | (self.axc & 0x3F) << 8)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 56) & 0xFF, (word >> 52) & 0xF, (word >> 48) & 0xF, (word >> 44) & 0xF,
                   (word >> 32) & 0xFFF, (word >> 22) & 0x3FF, (word >> 14) & 0xFF, (word >> 8) & 0x3F)

    def valid(self):
        return (1 <= self.prbs <= PRBS and self.start_prb + self.prbs <= PRBS and 1 <= self.symbols
                and self.start_symbol + self.symbols <= SYMBOLS and self.subframe <= 9)

    def covers(self, symbol):
        return self.start_symbol <= symbol < self.start_symbol + self.symbols


@dataclass
class MacBeat:
    data: int
    sop: bool
    eop: bool
    empty: int


@dataclass
class Message:
    axc: int
    frame: int
    subframe: int
    symbol: int
    section: Section
    sequence: int
    payload: bytes

    def beats(self):
        return mac_beats(self.payload)


def return_values(beats):
    """1,200 (I, Q) pairs of one AxC and symbol from its 300 fftr_data beats."""
    values = []
    for beat in beats:
        for j in range(4):
            word = (beat >> (32 * j)) & 0xFFFFFFFF
            values.append((to_signed16(word & 0xFFFF), to_signed16(word >> 16)))
    return values


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def return_beats(values):
    beats = []
    for beat in range(len(values) // 4):
        word = 0
        for j in range(4):
            i_value, q_value = values[4 * beat + j]
            word |= ((q_value & 0xFFFF) << 16 | (i_value & 0xFFFF)) << (32 * j)
        beats.append(word)
    return beats


def prb_values(values, prb):
    flat = []
    for i_value, q_value in values[12 * prb:12 * prb + 12]:
        flat.extend((i_value, q_value))
    return flat


def message_bytes(section, symbol, sequence, values):
    size = HEADER_BYTES + PRB_BYTES * section.prbs
    header = bytes([
        0x10, 0x00, ((size - 4) >> 8) & 0xFF, (size - 4) & 0xFF,
        0x00, section.axc & 0x3F,
        sequence & 0xFF, 0x80,
        0x10, section.frame & 0xFF, (section.subframe & 0xF) << 4, symbol & 0x3F,
        (section.section_id >> 4) & 0xFF, ((section.section_id & 0xF) << 4) | ((section.start_prb >> 8) & 0x3),
        section.start_prb & 0xFF, section.prbs & 0xFF,
        UD_COMP_HDR, 0x00,
    ])
    body = b"".join(compress.prb_bytes(prb_values(values, prb))
                    for prb in range(section.start_prb, section.start_prb + section.prbs))
    message = header + body
    assert len(message) == size
    return message


def mac_beats(message):
    beats = []
    count = -(-len(message) // BEAT_BYTES)
    for index in range(count):
        chunk = message[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        empty = BEAT_BYTES - len(chunk)
        data = int.from_bytes(chunk + bytes(empty), "big")
        beats.append(MacBeat(data, index == 0, index == count - 1, empty))
    return beats


@dataclass
class SectionTables:
    """Descriptors per slot (frameId, subframeId) and AxC, in arrival order, at most four each.

    Scheduler time, table states and release are not modelled; a table is closed by a descriptor with cpl_last.
    """

    tables: dict = field(default_factory=dict)
    closed: set = field(default_factory=set)
    discarded: int = 0

    def write(self, word, last=False):
        section = Section.from_word(word)
        slot = (section.frame, section.subframe)
        accepted = self.place(section, slot)
        if not accepted:
            self.discarded += 1
        if last and slot in self.tables:
            self.closed.add(slot)
        return accepted

    def place(self, section, slot):
        if not section.valid() or slot in self.closed:
            return False
        entries = self.tables.setdefault(slot, {}).setdefault(section.axc, [])
        if len(entries) == SECTIONS_PER_AXC:
            return False
        entries.append(section)
        return True

    def served(self, frame, subframe, symbol, axc):
        """Sections packed for one return block, in PRB order.

        At each PRB with no message open the lowest-index section that starts there is served; a section that starts
        inside a served one is skipped. The specification leaves overlapping sections open, so benches must not
        rely on which of them is served.
        """
        covering = [(section.start_prb, index, section)
                    for index, section in enumerate(self.tables.get((frame, subframe), {}).get(axc, []))
                    if section.covers(symbol)]
        served = []
        skipped = 0
        end = 0
        for start_prb, index, section in sorted(covering, key=lambda item: item[:2]):
            if start_prb < end:
                skipped += 1
                continue
            served.append(section)
            end = start_prb + section.prbs
        return served, skipped


class Packer:
    def __init__(self, tables):
        self.tables = tables
        self.sequence = [0] * 64
        self.messages = []
        self.skipped = 0

    def block(self, frame, subframe, symbol, axc, beats):
        if len(beats) != BEATS_PER_SYMBOL:
            raise ValueError("a return block has 300 beats")
        values = return_values(beats)
        sections, skipped = self.tables.served(frame, subframe, symbol, axc)
        self.skipped += skipped
        made = []
        for section in sections:
            payload = message_bytes(section, symbol, self.sequence[axc], values)
            message = Message(axc, frame, subframe, symbol, section, self.sequence[axc], payload)
            self.sequence[axc] = (self.sequence[axc] + 1) & 0xFF
            self.messages.append(message)
            made.append(message)
        return made

    def mac_stream(self):
        beats = []
        for message in self.messages:
            beats.extend(message.beats())
        return beats
