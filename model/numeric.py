# Fixed-point arithmetic

SIG_KNOTS = (
    1, 2, 5, 14, 37, 97, 244, 551, 1024, 1497, 1804, 1951, 2011, 2034,
    2043, 2046, 2047,
)

TANH_KNOTS = (
    -2047, -2044, -2038, -2021, -1974, -1854, -1560, -946, 0, 946, 1560,
    1854, 1974, 2021, 2038, 2044, 2047,
)

SIG_RANGE = (0, 128)
TANH_RANGE = (-128, 127)


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return sat(value, -128, 127)


def sat6(value):
    return sat(value, -32, 31)


def interpolate(knots, code):
    # Unclamped value, before the activation's own range
    if not -128 <= code <= 127:
        raise ValueError(f"activation input {code} out of range")
    segment = (code + 128) >> 4
    position = (code + 128) & 15
    return rhe(16 * knots[segment] + (knots[segment + 1] - knots[segment]) * position, 8)


# Tabulate both activations over the 256 input codes
SIG_RAW = tuple(interpolate(SIG_KNOTS, code) for code in range(-128, 128))
TANH_RAW = tuple(interpolate(TANH_KNOTS, code) for code in range(-128, 128))
SIG_TABLE = tuple(sat(value, *SIG_RANGE) for value in SIG_RAW)
TANH_TABLE = tuple(sat(value, *TANH_RANGE) for value in TANH_RAW)


def sig(code):
    return SIG_TABLE[code + 128]


def tanh(code):
    return TANH_TABLE[code + 128]


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def to_signed(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code
