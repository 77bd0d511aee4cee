# FP32 golden

"""Exact integer reference for the lane arithmetic.

Values are binary32 bit patterns held in Python integers. Rounding is done on
exact integers, never through Python floats.
"""

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000


def split(value):
    sign = (value >> 31) & 1
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    return sign, exponent, fraction


def is_nan(value):
    _, exponent, fraction = split(value)
    return exponent == 0xFF and fraction != 0


def is_infinity(value):
    _, exponent, fraction = split(value)
    return exponent == 0xFF and fraction == 0


def is_zero(value):
    # Denormal inputs count as zeros of their sign
    _, exponent, _ = split(value)
    return exponent == 0


def significand(value):
    _, exponent, fraction = split(value)
    return (1 << 23) | fraction, exponent - 150


def round_pack(sign, magnitude, scale):
    """Round sign * magnitude * 2^scale to FP32 with the block's rules."""
    if magnitude == 0:
        return sign << 31
    length = magnitude.bit_length()

    # Round to 24 significant bits with an unbounded exponent
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        shift = length - 24
        kept = magnitude << (24 - length)

    # Flush below 2^-126, saturate at 2^128
    biased = scale + shift + 23 + 127
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fp_mul(a, b):
    sign_a, _, _ = split(a)
    sign_b, _, _ = split(b)
    sign = sign_a ^ sign_b
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if is_zero(a) or is_zero(b):
        return sign << 31
    mantissa_a, scale_a = significand(a)
    mantissa_b, scale_b = significand(b)
    return round_pack(sign, mantissa_a * mantissa_b, scale_a + scale_b)


def fp_add(a, b):
    sign_a, _, _ = split(a)
    sign_b, _, _ = split(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) and is_infinity(b):
        if sign_a != sign_b:
            return CANONICAL_NAN
        return a
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b
    if is_zero(a) and is_zero(b):
        return (sign_a & sign_b) << 31

    # Sum both operands exactly at the smaller scale
    terms = []
    for value, sign in ((a, sign_a), (b, sign_b)):
        if is_zero(value):
            continue
        mantissa, scale = significand(value)
        terms.append((sign, mantissa, scale))
    low = min(scale for _, _, scale in terms)
    total = 0
    for sign, mantissa, scale in terms:
        aligned = mantissa << (scale - low)
        total += -aligned if sign else aligned
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low)


def accumulate(terms):
    """Running sum of (weight, operand) terms, with None for a skipped term."""
    total = 0
    for term in terms:
        if term is None:
            continue
        weight, operand = term
        total = fp_add(total, fp_mul(weight, operand))
    return total


def combine(sums):
    result = sums[0]
    for value in sums[1:]:
        result = fp_add(result, value)
    return result
