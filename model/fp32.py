# FP32 arithmetic of the block

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF
HIDDEN_BIT = 0x00800000


def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & FRACTION_MASK) != 0


def is_infinity(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def is_zero(bits):
    # Count denormals as zero, as every operation of the block does
    return (bits & EXPONENT_MASK) == 0


def sign_of(bits):
    return bits >> 31


def signed_zero(sign):
    return sign << 31


def signed_infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def significand(bits):
    # Return the integer significand and the exponent of its last bit
    exponent = (bits >> 23) & 0xFF
    return HIDDEN_BIT | (bits & FRACTION_MASK), exponent - 150


def round_exact(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to FP32 with the block's rules."""
    if magnitude == 0:
        return signed_zero(sign)

    # Round to 24 bits, nearest even
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    # Flush below 2^-126 and saturate from 2^128
    biased = exponent + 150
    if biased < 1:
        return signed_zero(sign)
    if biased > 254:
        return signed_infinity(sign)
    return (sign << 31) | (biased << 23) | (kept - HIDDEN_BIT)


def round_scaled_48(value):
    """Round a nonnegative integer scaled by 2^48 to FP32."""
    if value < 0:
        raise ValueError("weight integer must not be negative")
    return round_exact(0, value, -48)


def multiply(a, b):
    sign = sign_of(a) ^ sign_of(b)

    # Handle NaN, infinity and zero operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return signed_infinity(sign)
    if is_zero(a) or is_zero(b):
        return signed_zero(sign)

    # Form the exact product and round it once
    mantissa_a, exponent_a = significand(a)
    mantissa_b, exponent_b = significand(b)
    return round_exact(sign, mantissa_a * mantissa_b, exponent_a + exponent_b)


def add(a, b):
    # Handle NaN and infinity operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) and is_infinity(b):
        if sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # Handle zero operands
    if is_zero(a) and is_zero(b):
        return signed_zero(sign_of(a) & sign_of(b))
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # Align both significands to the smaller exponent
    mantissa_a, exponent_a = significand(a)
    mantissa_b, exponent_b = significand(b)
    exponent = min(exponent_a, exponent_b)
    value_a = mantissa_a << (exponent_a - exponent)
    value_b = mantissa_b << (exponent_b - exponent)
    if sign_of(a):
        value_a = -value_a
    if sign_of(b):
        value_b = -value_b

    # Round the exact sum once
    total = value_a + value_b
    if total == 0:
        return 0
    if total < 0:
        return round_exact(1, -total, exponent)
    return round_exact(0, total, exponent)


def from_fraction(numerator, denominator):
    """Round an exact rational to FP32, for tests and stimulus."""
    if denominator <= 0:
        raise ValueError("denominator must be positive")
    sign = 1 if numerator < 0 else 0
    numerator = abs(numerator)
    if numerator == 0:
        return signed_zero(sign)

    # Scale so that the quotient keeps at least 26 bits, then fold the rest into a sticky bit
    shift = 26 + denominator.bit_length() - numerator.bit_length()
    shift = max(shift, 0)
    quotient, remainder = divmod(numerator << shift, denominator)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return round_exact(sign, quotient, -shift - 1)


def to_fraction(bits):
    """Return the exact value of a finite FP32 pattern as (numerator, denominator)."""
    if is_nan(bits) or is_infinity(bits):
        raise ValueError("not a finite value")
    if is_zero(bits):
        return 0, 1
    mantissa, exponent = significand(bits)
    if sign_of(bits):
        mantissa = -mantissa
    if exponent >= 0:
        return mantissa << exponent, 1
    return mantissa, 1 << -exponent
