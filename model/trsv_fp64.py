# FP64 reference arithmetic

QNAN = 0x7FF8000000000000
SIGN = 1 << 63
EXP_MASK = 0x7FF
FRAC_BITS = 52
FRAC_MASK = (1 << FRAC_BITS) - 1
HIDDEN = 1 << FRAC_BITS
PRECISION = 53
EXP_BIAS = 1023
EXP_MIN = -1022
EXP_MAX = 1023

ZERO, FINITE, INF, NAN = range(4)


def decode(bits):
    sign = (bits >> 63) & 1
    exponent = (bits >> FRAC_BITS) & EXP_MASK
    fraction = bits & FRAC_MASK

    if exponent == EXP_MASK:
        return (NAN if fraction else INF), sign, 0, 0

    # Take a subnormal operand as a zero of the same sign
    if exponent == 0:
        return ZERO, sign, 0, 0

    return FINITE, sign, HIDDEN | fraction, exponent - EXP_BIAS - FRAC_BITS


def zero(sign):
    return sign << 63


def infinity(sign):
    return (sign << 63) | (EXP_MASK << FRAC_BITS)


def round_exact(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP64 bits and the overflow flag."""
    length = magnitude.bit_length()

    # Round to nearest even at 53 bits
    if length > PRECISION:
        shift = length - PRECISION
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> PRECISION:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (PRECISION - length)
        exponent -= PRECISION - length

    # Check the range after rounding
    leading = exponent + FRAC_BITS
    if leading < EXP_MIN:
        return zero(sign), False
    if leading > EXP_MAX:
        return infinity(sign), True

    return (sign << 63) | ((leading + EXP_BIAS) << FRAC_BITS) | (kept & FRAC_MASK), False


def fmul(a_bits, b_bits):
    """Return (bits, invalid, overflow) of a_bits x b_bits."""
    a_class, a_sign, a_mant, a_exp = decode(a_bits)
    b_class, b_sign, b_mant, b_exp = decode(b_bits)
    sign = a_sign ^ b_sign

    if a_class == NAN or b_class == NAN:
        return QNAN, False, False

    if (a_class, b_class) in ((INF, ZERO), (ZERO, INF)):
        return QNAN, True, False

    if a_class == INF or b_class == INF:
        return infinity(sign), False, False

    if a_class == ZERO or b_class == ZERO:
        return zero(sign), False, False

    bits, overflow = round_exact(sign, a_mant * b_mant, a_exp + b_exp)
    return bits, False, overflow


def fadd(a_bits, b_bits):
    """Return (bits, invalid, overflow) of a_bits + b_bits."""
    a_class, a_sign, a_mant, a_exp = decode(a_bits)
    b_class, b_sign, b_mant, b_exp = decode(b_bits)

    if a_class == NAN or b_class == NAN:
        return QNAN, False, False

    if a_class == INF and b_class == INF:
        if a_sign != b_sign:
            return QNAN, True, False
        return infinity(a_sign), False, False

    if a_class == INF:
        return infinity(a_sign), False, False
    if b_class == INF:
        return infinity(b_sign), False, False

    # Add exactly on a common exponent
    base = min(a_exp, b_exp)
    a_value = (a_mant << (a_exp - base)) * (-1 if a_sign else 1)
    b_value = (b_mant << (b_exp - base)) * (-1 if b_sign else 1)
    total = a_value + b_value

    if total == 0:
        return zero(a_sign & b_sign), False, False

    bits, overflow = round_exact(1 if total < 0 else 0, abs(total), base)
    return bits, False, overflow


def fneg(bits):
    """Invert the sign bit, keeping the canonical NaN as it is."""
    if decode(bits)[0] == NAN:
        return QNAN
    return bits ^ SIGN
