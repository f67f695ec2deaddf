# ============================================================================
# fp_golden.py
# Exact integer golden for the binary32 units
# ============================================================================

from fractions import Fraction

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
HALF = 0x3F000000


# ----------------------------------------------------------------------------
# Fields and classes
# ----------------------------------------------------------------------------

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def flush(x):
    if exponent_of(x) == 0:
        return x & NEGATIVE_ZERO
    return x


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_infinite(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    return exponent_of(x) == 0


def neg(x):
    return x ^ NEGATIVE_ZERO


def value_of(x):
    # Finite operand after the flush, as an exact fraction.
    x = flush(x)
    if exponent_of(x) == 0:
        return Fraction(0)
    significand = (1 << 23) | fraction_of(x)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent_of(x) - 150)
    return -magnitude if sign_of(x) else magnitude


def signed_zero(sign):
    return NEGATIVE_ZERO if sign else 0


def signed_infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_half_even(value):
    # Nearest integer to a non-negative fraction, ties to even.
    floor = value.numerator // value.denominator
    remainder = value - floor
    if remainder > Fraction(1, 2):
        return floor + 1
    if remainder < Fraction(1, 2):
        return floor
    return floor + (floor & 1)


def round_to_binary32(value):
    # Round to 24 bits with an unbounded exponent, then apply the limits.
    assert value != 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    assert Fraction(2) ** exponent <= magnitude < Fraction(2) ** (exponent + 1)
    significand = round_half_even(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return signed_infinity(sign)
    if biased <= 0:
        return signed_zero(sign)
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


# ----------------------------------------------------------------------------
# Fused multiply-add and its forms
# ----------------------------------------------------------------------------

def fma(a, b, c):
    a = flush(a)
    b = flush(b)
    c = flush(c)
    product_sign = sign_of(a) ^ sign_of(b)

    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    product_infinite = is_infinite(a) or is_infinite(b)
    product_zero = is_zero(a) or is_zero(b)
    if product_infinite and product_zero:
        return QUIET_NAN
    if product_infinite and is_infinite(c) and product_sign != sign_of(c):
        return QUIET_NAN

    if product_infinite:
        return signed_infinity(product_sign)
    if is_infinite(c):
        return signed_infinity(sign_of(c))

    exact = value_of(a) * value_of(b) + value_of(c)
    if exact == 0:
        if product_zero and is_zero(c) and product_sign == 1 and sign_of(c) == 1:
            return NEGATIVE_ZERO
        return 0
    return round_to_binary32(exact)


def fmul(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def fadd(a, b):
    return fma(a, ONE, b)


def fsub(a, b):
    return fadd(a, neg(b))


# ----------------------------------------------------------------------------
# Seed tables
# ----------------------------------------------------------------------------

def recip_table(i):
    divisor = 257 + 2 * i
    nearest = (2 * 131072 + divisor) // (2 * divisor)
    twice = Fraction(2 * 131072, divisor)
    assert twice.denominator != 1 or twice.numerator % 2 == 0
    entry = nearest - 256
    assert 1 <= entry <= 254
    return entry


def rsqrt_table(j):
    m = j & 63
    limit = 134217728 if j < 64 else 67108864
    weight = 129 + 2 * m
    found = [n for n in range(256, 513)
             if (2 * n - 1) ** 2 * weight <= limit < (2 * n + 1) ** 2 * weight]
    assert len(found) == 1
    assert (2 * found[0] + 1) ** 2 * weight != limit
    entry = found[0] - 256
    assert 1 <= entry <= 254
    return entry


# ----------------------------------------------------------------------------
# Reciprocal and reciprocal square root
# ----------------------------------------------------------------------------

def recip_seed(d):
    # Returns (special, special_result, seed).
    d = flush(d)
    sign = sign_of(d)
    if is_nan(d):
        return 1, QUIET_NAN, 0
    if is_infinite(d):
        return 1, signed_zero(sign), 0
    if is_zero(d):
        return 1, signed_infinity(sign), 0
    if exponent_of(d) >= 253:
        return 1, signed_zero(sign), 0
    index = fraction_of(d) >> 16
    seed_exponent = 253 - exponent_of(d)
    seed = (sign << 31) | (seed_exponent << 23) | (recip_table(index) << 15)
    return 0, 0, seed


def recip(d):
    special, special_result, seed = recip_seed(d)
    if special:
        return special_result
    error = fma(neg(d), seed, ONE)
    return fma(seed, error, seed)


def rsqrt_seed(d):
    d = flush(d)
    sign = sign_of(d)
    if is_nan(d):
        return 1, QUIET_NAN, 0
    if is_zero(d):
        return 1, signed_infinity(sign), 0
    if sign:
        return 1, QUIET_NAN, 0
    if is_infinite(d):
        return 1, 0, 0
    unbiased = exponent_of(d) - 127
    half = unbiased // 2
    index = ((unbiased & 1) << 6) | (fraction_of(d) >> 17)
    seed_exponent = 126 - half
    seed = (seed_exponent << 23) | (rsqrt_table(index) << 15)
    return 0, 0, seed


def rsqrt(d):
    special, special_result, seed = rsqrt_seed(d)
    if special:
        return special_result
    t = fmul(d, seed)
    u = fma(neg(t), seed, ONE)
    h = fmul(seed, HALF)
    return fma(h, u, seed)


# ----------------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------------

def to_fix(a):
    a = flush(a)
    lowest = -(1 << 23)
    highest = (1 << 23) - 1
    if is_nan(a):
        return 0
    if is_infinite(a):
        result = lowest if sign_of(a) else highest
    else:
        scaled = value_of(a) * 256
        magnitude = round_half_even(abs(scaled))
        result = -magnitude if scaled < 0 else magnitude
        result = max(lowest, min(highest, result))
    return result & 0xFFFFFF


def to_unorm(a, width):
    a = flush(a)
    top = (1 << width) - 1
    if is_nan(a):
        return 0
    if is_infinite(a):
        return 0 if sign_of(a) else top
    clamped = min(Fraction(1), max(Fraction(0), value_of(a)))
    return round_half_even(clamped * top)


def to_float(k):
    # k is a 26-bit two's complement integer in units of 1/256.
    k &= (1 << 26) - 1
    if k >= 1 << 25:
        k -= 1 << 26
    if k == 0:
        return 0
    return round_to_binary32(Fraction(k, 256))


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def less(a, b):
    if is_nan(a) or is_nan(b):
        return 0
    return 1 if ordered_value(a) < ordered_value(b) else 0


def greater(a, b):
    return less(b, a)


def ordered_value(x):
    # Infinities compare beyond every finite value.
    x = flush(x)
    if is_infinite(x):
        return Fraction(-(1 << 300)) if sign_of(x) else Fraction(1 << 300)
    return value_of(x)


def maximum(a, b):
    return a if greater(a, b) else b


def minimum(a, b):
    return a if less(a, b) else b


def is_negative(a):
    return less(a, 0)


def is_positive(a):
    return greater(a, 0)
