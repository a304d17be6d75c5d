from fhc_model import iq

CYCLES_PER_BASIC_FRAME = 64
BASIC_FRAMES = 256
CYCLES_PER_HYPERFRAME = CYCLES_PER_BASIC_FRAME * BASIC_FRAMES
AXC_PER_LANE = 8
SAMPLES_PER_BASIC_FRAME = 8
K28_5 = 0xBC
MASK40 = (1 << 40) - 1

# 5b/6b and 3b/4b codes as line-order strings (a first, j last), negative then positive running disparity
SIX_BIT = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
FOUR_BIT = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_BIT_ALTERNATE = ("0111", "1000")
K28_SIX_BIT = ("001111", "110000")
K28_5_FOUR_BIT = ("0101", "1010")

# injected violation: neutral 6b code with an illegal 4b block that leaves the running disparity where the
# transmitter leaves it, so exactly one violation is seen and no comma can form across the neighbours
VIOLATION_SIX_BIT = "101010"
VIOLATION_FOUR_BIT = ("0000", "1111")


def line_to_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit == "1":
            value |= 1 << position
    return value


def block_disparity(bits, running):
    ones = bits.count("1")
    zeros = len(bits) - ones
    if ones > zeros:
        return 1
    if ones < zeros:
        return -1
    if bits in ("000111", "0011"):
        return 1
    if bits in ("111000", "1100"):
        return -1
    return running


def symbol_disparity(bits, running):
    running = block_disparity(bits[:6], running)
    return block_disparity(bits[6:], running)


def encode_bits(byte, control, running):
    low = byte & 0x1F
    high = byte >> 5
    side = 0 if running < 0 else 1
    if control:
        if byte != K28_5:
            raise ValueError("only K28.5 is used")
        six = K28_SIX_BIT[side]
    else:
        six = SIX_BIT[low][side]
    middle = block_disparity(six, running)
    middle_side = 0 if middle < 0 else 1
    if control:
        four = K28_5_FOUR_BIT[middle_side]
    elif high == 7 and ((middle < 0 and low in (17, 18, 20)) or (middle > 0 and low in (11, 13, 14))):
        four = FOUR_BIT_ALTERNATE[middle_side]
    else:
        four = FOUR_BIT[high][middle_side]
    bits = six + four
    return bits, block_disparity(four, middle)


def build_tables():
    encode = {}
    decode = {}
    symbols = [(byte, False) for byte in range(256)] + [(K28_5, True)]
    for byte, control in symbols:
        for running in (-1, 1):
            bits, after = encode_bits(byte, control, running)
            code = line_to_int(bits)
            encode[(byte, control, running)] = (code, after)
            entry = decode.setdefault(code, [byte, control, set()])
            entry[2].add(running)
    return encode, decode


ENCODE, DECODE = build_tables()
# lead-in of D21.5, neutral and alternating, so the bits before the first symbol neither move disparity nor form a comma
LEAD_IN_WORD = sum(ENCODE[(0xB5, False, -1)][0] << (10 * index) for index in range(4))
K28_5_NEGATIVE = ENCODE[(K28_5, True, -1)][0]
K28_5_POSITIVE = ENCODE[(K28_5, True, 1)][0]
CODE_DISPARITY = {}
for code_value in range(1024):
    code_bits = "".join("1" if (code_value >> position) & 1 else "0" for position in range(10))
    CODE_DISPARITY[code_value] = (symbol_disparity(code_bits, -1), symbol_disparity(code_bits, 1))


def violation_code(running_after):
    side = 0 if running_after < 0 else 1
    return line_to_int(VIOLATION_SIX_BIT + VIOLATION_FOUR_BIT[side])


class Encoder:
    def __init__(self, running=-1):
        self.running = running

    def encode(self, byte, control=False):
        code, self.running = ENCODE[(byte, control, self.running)]
        return code


class Decoder:
    """8B/10B decoder; one symbol counts at most one violation (code or disparity)."""

    def __init__(self, running=-1):
        self.running = running

    def decode(self, code):
        entry = DECODE.get(code)
        before = self.running
        self.running = CODE_DISPARITY[code][0 if before < 0 else 1]
        if entry is None:
            return None, False, "code"
        byte, control, allowed = entry
        if before not in allowed:
            return byte, control, "disparity"
        return byte, control, None


def control_byte(x, y, hfn, bfn, inband):
    if y != 0:
        return (x ^ (y * 37)) & 0xFF
    if x == 0:
        return K28_5
    if x == 64:
        return hfn
    if x == 128:
        return bfn & 0xFF
    if x == 192:
        return (bfn >> 8) & 0x0F
    if x == 130:
        return inband
    return x


def inband_byte(rai=False, sdi=False, los=False, lof=False):
    return (int(rai) << 1) | (int(sdi) << 2) | (int(los) << 3) | (int(lof) << 4)


def basic_frame_bits(lane, bfn, hfn, x, inband=0):
    frame = 0
    for y in range(16):
        frame |= control_byte(x, y, hfn, bfn, inband) << (8 * y)
    base = iq.absolute_index(bfn, hfn, SAMPLES_PER_BASIC_FRAME * x)
    for k in range(AXC_PER_LANE):
        g = AXC_PER_LANE * lane + k
        for n in range(SAMPLES_PER_BASIC_FRAME):
            frame |= iq.sample_word(g, base + n) << (128 + 240 * k + 30 * n)
    return frame


def next_basic_frame(bfn, hfn, x):
    x += 1
    if x == BASIC_FRAMES:
        x = 0
        bfn, hfn = iq.advance(bfn, hfn, 1)
    return bfn, hfn, x


class LaneStream:
    """Symbol stream of one lane, from cycle start_cycle of basic frame start_x of hyperframe (start_bfn, start_hfn).

    inband maps (bfn, hfn) to the #Z.130.0 byte; omit_comma holds (bfn, hfn) whose K28.5 is sent as D28.5;
    bad_comma holds (bfn, hfn) whose K28.5 is sent in the code of the wrong running disparity (one violation);
    violations holds (stream cycle, byte 0..3) of symbols replaced by an illegal code.
    """

    def __init__(self, lane, start_bfn=0, start_hfn=0, start_x=0, start_cycle=0, bit_offset=0,
                 inband=None, omit_comma=(), bad_comma=(), violations=(), running=-1):
        self.lane = lane
        self.start = (start_bfn, start_hfn, start_x)
        self.start_cycle = start_cycle
        self.bit_offset = bit_offset
        self.inband = dict(inband or {})
        self.omit_comma = set(omit_comma)
        self.bad_comma = set(bad_comma)
        self.violations = set(violations)
        self.running = running

    def symbol_words(self, cycles):
        encoder = Encoder(self.running)
        bfn, hfn, x = self.start
        cycle_in_frame = self.start_cycle
        words = []
        frame_bytes = None
        for cycle in range(cycles):
            if frame_bytes is None or cycle_in_frame == 0:
                frame = basic_frame_bits(self.lane, bfn, hfn, x, self.inband.get((bfn, hfn), 0))
                frame_bytes = frame.to_bytes(256, "little")
            word = 0
            for byte_index in range(4):
                position = 4 * cycle_in_frame + byte_index
                control = x == 0 and position == 0 and (bfn, hfn) not in self.omit_comma
                if control and (bfn, hfn) in self.bad_comma:
                    # the disparity after the wrong code follows the code, so only the comma is a violation
                    code = ENCODE[(K28_5, True, -encoder.running)][0]
                    encoder.running = CODE_DISPARITY[code][0 if encoder.running < 0 else 1]
                else:
                    code = encoder.encode(frame_bytes[position], control)
                if (cycle, byte_index) in self.violations:
                    code = violation_code(encoder.running)
                word |= code << (10 * byte_index)
            words.append(word)
            cycle_in_frame += 1
            if cycle_in_frame == CYCLES_PER_BASIC_FRAME:
                cycle_in_frame = 0
                bfn, hfn, x = next_basic_frame(bfn, hfn, x)
        return words

    def rx_words(self, cycles):
        """40-bit rx_data words; the symbol boundary sits at bit self.bit_offset of every word."""
        symbols = [LEAD_IN_WORD] + self.symbol_words(cycles)
        offset = self.bit_offset
        if offset == 0:
            return symbols[1:]
        return [((symbols[index] << offset) | (symbols[index - 1] >> (40 - offset))) & MASK40
                for index in range(1, len(symbols))]

