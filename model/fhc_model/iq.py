"""Sample (I, Q) of antenna-carrier g at absolute index a = (BFN*150 + HFN)*2048 + 4*pos + i is
I = ((a*40503) ^ (a>>13) ^ (g*4099)) & 0x7FFF and Q = ((a*30011) ^ (a>>11) ^ (g*2053) ^ 0x5555) & 0x7FFF,
as 15-bit two's complement, with a < 2**31 and products taken modulo 2**32."""

SAMPLES_PER_HYPERFRAME = 2048
HYPERFRAMES_PER_RADIO_FRAME = 150
BFN_COUNT = 4096
SAMPLE_WRAP = BFN_COUNT * HYPERFRAMES_PER_RADIO_FRAME * SAMPLES_PER_HYPERFRAME
MASK15 = 0x7FFF
MASK32 = 0xFFFFFFFF


def absolute_index(bfn, hfn, hyperframe_sample):
    return ((bfn * HYPERFRAMES_PER_RADIO_FRAME + hfn) * SAMPLES_PER_HYPERFRAME + hyperframe_sample) % SAMPLE_WRAP


def advance(bfn, hfn, hyperframes):
    total = bfn * HYPERFRAMES_PER_RADIO_FRAME + hfn + hyperframes
    total %= BFN_COUNT * HYPERFRAMES_PER_RADIO_FRAME
    return divmod(total, HYPERFRAMES_PER_RADIO_FRAME)


def iq_raw(g, a):
    i_value = (((a * 40503) & MASK32) ^ (a >> 13) ^ (g * 4099)) & MASK15
    q_value = (((a * 30011) & MASK32) ^ (a >> 11) ^ (g * 2053) ^ 0x5555) & MASK15
    return i_value, q_value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def iq_signed(g, a):
    i_value, q_value = iq_raw(g, a)
    return to_signed(i_value, 15), to_signed(q_value, 15)


def sample_word(g, a):
    i_value, q_value = iq_raw(g, a)
    return (q_value << 15) | i_value
