MANTISSA_BITS = 9
MAX_EXPONENT = 7
VALUES_PER_PRB = 24


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def exponent(values):
    """Smallest shift 0..7 for which every value, shifted right arithmetically, fits 9-bit two's complement."""
    for shift in range(MAX_EXPONENT + 1):
        if all(fits(value >> shift, MANTISSA_BITS) for value in values):
            return shift
    raise ValueError("value outside 16-bit two's complement")


def compress(values):
    """Exponent and 9-bit mantissas (as signed integers) of one PRB's 24 values I0, Q0, ... I11, Q11."""
    if len(values) != VALUES_PER_PRB:
        raise ValueError("a PRB has 24 values")
    for value in values:
        if not fits(value, 16):
            raise ValueError("value outside 16-bit two's complement")
    shift = exponent(values)
    return shift, [value >> shift for value in values]


def prb_bytes(values):
    """udCompParam and the 27 bytes of 24 mantissas packed MSB first: 28 bytes."""
    shift, mantissas = compress(values)
    packed = 0
    for mantissa in mantissas:
        packed = (packed << MANTISSA_BITS) | (mantissa & ((1 << MANTISSA_BITS) - 1))
    return bytes([shift & 0x0F]) + packed.to_bytes(27, "big")


def decompress(shift, mantissas):
    return [mantissa << shift for mantissa in mantissas]
