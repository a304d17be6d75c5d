from fhc_model import iq

SLOT_SAMPLES = 30720
SYMBOLS = 14
BODY = 2048
BURST_SAMPLES = 64
BURSTS = BODY // BURST_SAMPLES
LONG_PREFIX = 160
SHORT_PREFIX = 144
HYPERFRAMES_PER_SLOT = 15


def prefix(symbol):
    return LONG_PREFIX if symbol in (0, 7) else SHORT_PREFIX


def symbol_starts():
    starts = []
    position = 0
    for symbol in range(SYMBOLS):
        starts.append(position)
        position += prefix(symbol) + BODY
    assert position == SLOT_SAMPLES
    return starts


SYMBOL_STARTS = symbol_starts()
BODY_STARTS = [SYMBOL_STARTS[symbol] + prefix(symbol) for symbol in range(SYMBOLS)]


def body_start(symbol_number):
    """Absolute sample index of the body of symbol number symbol_number (slot * 14 + symbolId)."""
    slot, symbol = divmod(symbol_number, SYMBOLS)
    return slot * SLOT_SAMPLES + BODY_STARTS[symbol]


def burst_start(symbol_number, burst):
    return body_start(symbol_number) + BURST_SAMPLES * burst


def first_symbol_at_or_after(sample):
    slot = sample // SLOT_SAMPLES
    for candidate in range(slot * SYMBOLS, (slot + 2) * SYMBOLS):
        if body_start(candidate) >= sample:
            return candidate
    raise AssertionError("no symbol found")


def slot_tags(symbol_number):
    """frameId, subframeId and symbolId of an absolute symbol number."""
    slot, symbol = divmod(symbol_number, SYMBOLS)
    hyperframe = slot * HYPERFRAMES_PER_SLOT
    bfn, hfn = divmod(hyperframe % (iq.BFN_COUNT * iq.HYPERFRAMES_PER_RADIO_FRAME), iq.HYPERFRAMES_PER_RADIO_FRAME)
    return bfn & 0xFF, hfn // HYPERFRAMES_PER_SLOT, symbol


def hyperframe_of_sample(sample):
    """(bfn, hfn, sample within hyperframe) of an absolute sample index."""
    hyperframe, offset = divmod(sample % iq.SAMPLE_WRAP, iq.SAMPLES_PER_HYPERFRAME)
    bfn, hfn = divmod(hyperframe, iq.HYPERFRAMES_PER_RADIO_FRAME)
    return bfn, hfn, offset
