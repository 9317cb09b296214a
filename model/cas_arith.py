# FIXED POINT

def rhu(value, shift):
    """Round half up while dropping `shift` bits; a negative shift is an exact left shift."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    return max(bottom, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_signed(value, bits):
    return wrap(value, bits)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ENGINE FLOAT
# A value is (m, e): m a 16-bit two's complement mantissa with 2^14 <= |m| <= 2^15 - 1, or -2^15
# when rounding half up carries a negative magnitude over,
# e an 8-bit exponent from 1 to 255, value = m * 2^(e - 142). Zero is (0, 0).

FLOAT_BIAS = 142
ZERO = (0, 0)
FLOAT_MAX = (32767, 255)


def normalize(value, exponent):
    """Round an exact integer `value` * 2^(exponent - 142) to the engine float."""
    if value == 0:
        return ZERO
    shift = abs(value).bit_length() - 15
    if shift > 0:
        mantissa = rhu(value, shift)
    else:
        mantissa = value << (-shift)
    exponent += shift
    if mantissa == 32768:
        mantissa = 16384
        exponent += 1
    if exponent > 255:
        return (32767 if value > 0 else -32767, 255)
    if exponent < 1:
        return ZERO
    return (mantissa, exponent)


def fneg(a):
    return (-a[0], a[1])


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return ZERO
    return normalize(a[0] * b[0], a[1] + b[1] - FLOAT_BIAS)


def fadd(a, b):
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    if b[1] > a[1]:
        a, b = b, a
    distance = a[1] - b[1]
    aligned = 0 if distance >= 32 else rhu(b[0] << 16, distance)
    return normalize((a[0] << 16) + aligned, a[1] - 16)


def fsub(a, b):
    return fadd(a, fneg(b))


def recip_table():
    return [(((1 << 23) + (2 * (index + 128) + 1) // 2) // (2 * (index + 128) + 1)) for index in range(128)]


RECIP_TABLE = recip_table()


def frecip(a):
    """Table seed and one Newton step; only positive inputs have a defined result."""
    mantissa, exponent = a
    if mantissa <= 0:
        return FLOAT_MAX
    seed = RECIP_TABLE[(mantissa >> 7) - 128]
    product = mantissa * seed
    error = rhu((1 << 30) - product, 14)
    refined = rhu(seed * error, 15)
    return normalize(refined, 255 - exponent)


def xmul(k, x, shift, bits=16):
    """Float gain times a fixed value, result in fixed point scaled by 2^shift, saturated."""
    if k[0] == 0 or x == 0:
        return 0
    drop = FLOAT_BIAS - k[1] - shift
    product = k[0] * x
    if drop >= 40:
        return 0
    return sat(rhu(product, drop), bits)


def float_from_fixed(value, fraction_bits):
    return normalize(value, FLOAT_BIAS - fraction_bits)


def float_value(a):
    return a[0] * 2.0 ** (a[1] - FLOAT_BIAS)


# REGISTER FLOAT (RF16): value = (1024 + f) * 2^(E - 58), E = [15:10], f = [9:0], E = 0 is zero

def float_from_register(word):
    code = (word >> 10) & 63
    fraction = word & 1023
    if code == 0:
        return ZERO
    return ((1024 + fraction) << 4, code + 80)


def register_from_value(value):
    """Nearest RF16 word to a real value, for writing test registers."""
    if value <= 0:
        return 0
    import math
    code = math.floor(math.log2(value)) + 48
    fraction = int(round((value / 2.0 ** (code - 48) - 1.0) * 1024))
    if fraction == 1024:
        fraction = 0
        code += 1
    code = max(1, min(63, code))
    return (code << 10) | fraction


# STORED COVARIANCE (10 bits): [9:5] exponent code, [4:0] mantissa field, biases per term

STORE_BIAS = {"p00": 107, "p01": 97, "p11": 87}


def store_diagonal(a, term):
    """Positive term: six-bit mantissa with a hidden one, rounded up so that the stored matrix stays positive definite."""
    bias = STORE_BIAS[term]
    mantissa, exponent = a
    if mantissa <= 0:
        return (1 << 5) | 0
    short = (mantissa + 511) >> 9
    if short == 64:
        short = 32
        exponent += 1
    code = exponent - bias
    if code < 1:
        return (1 << 5) | 0
    if code > 31:
        return (31 << 5) | 31
    return (code << 5) | (short - 32)


def load_diagonal(word, term):
    code = (word >> 5) & 31
    return ((32 + (word & 31)) << 9, code + STORE_BIAS[term])


def store_offdiagonal(a):
    """Signed term: five-bit magnitude with a hidden one, rounded toward zero for the same reason."""
    bias = STORE_BIAS["p01"]
    mantissa, exponent = a
    if mantissa == 0:
        return 0
    magnitude = abs(mantissa) >> 10
    code = exponent - bias
    if code < 1:
        return 0
    if code > 31:
        code = 31
        magnitude = 31
    sign = 1 if mantissa < 0 else 0
    return (code << 5) | (sign << 4) | (magnitude & 15)


def load_offdiagonal(word):
    code = (word >> 5) & 31
    if code == 0:
        return ZERO
    magnitude = 16 + (word & 15)
    if (word >> 4) & 1:
        magnitude = -magnitude
    return (magnitude << 10, code + STORE_BIAS["p01"])
