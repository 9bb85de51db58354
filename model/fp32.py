from fractions import Fraction
from math import isqrt

import numpy as np

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
INF = 0x7F800000
QNAN = 0x7FC00000
ZERO = 0x00000000
NEGZERO = 0x80000000
ONE = 0x3F800000
HALF = 0x3F000000


# CLASSIFICATION

def is_nan(x):
    return (x & MAGNITUDE) > INF


def is_inf(x):
    return (x & MAGNITUDE) == INF


def is_finite(x):
    return (x & INF) != INF


def is_zero(x):
    # Denormals are read as zeros of their sign.
    return (x & INF) == 0


def canonical(x):
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return x & SIGN
    return x


def _unpack(x):
    """Sign, 24-bit significand and exponent of a normal word: x = m * 2**e."""
    return x >> 31, (x & 0x7FFFFF) | 0x800000, ((x >> 23) & 0xFF) - 150


# ROUNDING

def _round(sign, magnitude, exponent, toward_zero=False):
    """Word for (-1)**sign * magnitude * 2**exponent, magnitude a positive integer.

    A caller that cannot give the exact magnitude passes twice its truncated
    value plus one, with at least 26 bits, so that the low bit only breaks ties
    the way the discarded remainder would.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        keep = magnitude >> shift
        if not toward_zero:
            rest = magnitude & ((1 << shift) - 1)
            halfway = 1 << (shift - 1)
            if rest > halfway or (rest == halfway and keep & 1):
                keep += 1
                if keep == 1 << 24:
                    keep >>= 1
                    shift += 1
        exponent += shift
    else:
        keep = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | INF
    return (sign << 31) | (biased << 23) | (keep - (1 << 23))


def _combine(sign1, mag1, exp1, sign2, mag2, exp2, adjust=0):
    """Round the exact sum of two signed terms, scaled by 2**adjust."""
    if mag1 == 0 and mag2 == 0:
        return (sign1 & sign2) << 31
    if mag1 == 0:
        exp1 = exp2
    if mag2 == 0:
        exp2 = exp1
    low = exp1 if exp1 < exp2 else exp2
    term1 = mag1 << (exp1 - low)
    term2 = mag2 << (exp2 - low)
    total = (-term1 if sign1 else term1) + (-term2 if sign2 else term2)
    if total == 0:
        return ZERO
    return _round(1 if total < 0 else 0, abs(total), low + adjust)


# LANE OPERATIONS

def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = (a ^ b) >> 31
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and c >> 31 != product_sign:
            return QNAN
        return (product_sign << 31) | INF
    if is_inf(c):
        return c
    if is_zero(a) or is_zero(b):
        product_mag, product_exp = 0, 0
    else:
        _, mant_a, exp_a = _unpack(a)
        _, mant_b, exp_b = _unpack(b)
        product_mag, product_exp = mant_a * mant_b, exp_a + exp_b
    if is_zero(c):
        addend_sign, addend_mag, addend_exp = c >> 31, 0, 0
    else:
        addend_sign, addend_mag, addend_exp = _unpack(c)
    return _combine(product_sign, product_mag, product_exp,
                    addend_sign, addend_mag, addend_exp)


def mul(a, b):
    return fma(a, b, NEGZERO)


def sum(a, b):
    return fma(a, ONE, b)


def half(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b) and (a ^ b) & SIGN:
        return QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    terms = []
    for x in (a, b):
        terms += [x >> 31, 0, 0] if is_zero(x) else list(_unpack(x))
    return _combine(*terms, adjust=-1)


def _order(x):
    return -(x & MAGNITUDE) - 1 if x & SIGN else x


def min(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    a, b = canonical(a), canonical(b)
    return a if _order(a) <= _order(b) else b


def max(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    a, b = canonical(a), canonical(b)
    return a if _order(a) >= _order(b) else b


def sel(flag, a, b):
    return canonical(b if flag & SIGN else a)


# SHARED UNIT

def _divide(a, b, toward_zero):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = (a ^ b) >> 31
    if is_inf(a):
        return QNAN if is_inf(b) else (sign << 31) | INF
    if is_inf(b):
        return sign << 31
    if is_zero(b):
        return QNAN if is_zero(a) else (sign << 31) | INF
    if is_zero(a):
        return sign << 31
    _, mant_a, exp_a = _unpack(a)
    _, mant_b, exp_b = _unpack(b)
    quotient, remainder = divmod(mant_a << 26, mant_b)
    magnitude = (quotient << 1) | (remainder != 0)
    return _round(sign, magnitude, exp_a - exp_b - 27, toward_zero)


def div(a, b):
    return _divide(a, b, False)


def div_rz(a, b):
    return _divide(a, b, True)


def sqrt(x):
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return x & SIGN
    if x & SIGN:
        return QNAN
    if is_inf(x):
        return INF
    _, mant, exp = _unpack(x)
    odd = exp & 1
    mant <<= 28 + odd
    exp -= 28 + odd
    root = isqrt(mant)
    magnitude = (root << 1) | (root * root != mant)
    return _round(0, magnitude, exp // 2 - 1)


def sqrtg(a, gamma):
    return sqrt(mul(gamma, a))


# CONVERSION

def from_fraction(value):
    """Round a rational number to a word, flushing as the lanes do."""
    value = Fraction(value)
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    # Scale to at least 26 integer bits, then keep a sticky bit below them.
    scale = 26 - (value.numerator.bit_length() - value.denominator.bit_length())
    scaled = value * Fraction(2) ** scale
    whole = scaled.numerator // scaled.denominator
    sticky = scaled.numerator % scaled.denominator != 0
    return _round(sign, (whole << 1) | sticky, -scale - 1)


def from_float(value):
    if value != value:
        return QNAN
    if value in (float("inf"), float("-inf")):
        return INF | (SIGN if value < 0 else 0)
    if value == 0.0:
        return NEGZERO if str(value).startswith("-") else ZERO
    return from_fraction(Fraction(value))


def to_fraction(x):
    """Exact value of a finite word, denormals read as zero."""
    if is_zero(x):
        return Fraction(0)
    sign, mant, exp = _unpack(x)
    value = Fraction(mant) * Fraction(2) ** exp
    return -value if sign else value


def to_float(x):
    if is_nan(x):
        return float("nan")
    if is_inf(x):
        return float("-inf") if x & SIGN else float("inf")
    if is_zero(x):
        return -0.0 if x & SIGN else 0.0
    return float(to_fraction(x))


# ARRAY OPERATIONS
#
# The same operations on numpy arrays of words, used by the machine model to
# evaluate every cell of a stage at once. A sum of two terms is formed in a
# signed 64-bit window 61 bits below the larger term's top. A term that falls
# partly below the window leaves a sticky bit in a bit position of its own,
# which happens only when the terms are at least 12 bits apart, so that the
# result keeps more than 26 bits above it and rounds as the exact sum would.

_U64 = np.uint64
_ONE64 = np.uint64(1)


def words(x):
    return np.asarray(x, dtype=np.uint32)


def _fields_array(x):
    x = x.astype(np.int64)
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    mant = np.where(biased == 0, 0, (x & 0x7FFFFF) | 0x800000).astype(_U64)
    return sign, biased, mant, biased - 150


def _nan_array(x):
    return (x & MAGNITUDE) > INF


def _inf_array(x):
    return (x & MAGNITUDE) == INF


def _bit_length(m):
    _, length = np.frexp(m.astype(np.float64))
    length = length.astype(np.int64)
    # Conversion to double can round up to the next power of two.
    shift = np.maximum(length - 1, 0).astype(_U64)
    return length - ((length > 0) & ((m >> shift) == 0))


def _round_array(sign, magnitude, exponent, toward_zero=False):
    length = _bit_length(magnitude)
    shift = length - 24
    right = np.maximum(shift, 0).astype(_U64)
    left = np.maximum(-shift, 0).astype(_U64)
    keep = (magnitude >> right) << left
    if not toward_zero:
        rest = magnitude & ((_ONE64 << right) - _ONE64)
        halfway = (_ONE64 << right) >> _ONE64
        up = (right > 0) & ((rest > halfway) | ((rest == halfway) & ((keep & _ONE64) == 1)))
        keep = keep + up.astype(_U64)
        carry = keep >> _U64(24)
        keep = keep >> carry
        shift = shift + carry.astype(np.int64)
    biased = exponent + shift + 150
    packed = (sign << 31) | (np.clip(biased, 0, 255) << 23) | ((keep.astype(np.int64)) & 0x7FFFFF)
    packed = np.where(biased < 1, sign << 31, packed)
    packed = np.where(biased > 254, (sign << 31) | INF, packed)
    return packed.astype(np.uint32)


def _align(mant, exponent, low):
    offset = exponent - low
    right = np.clip(-offset, 0, 63).astype(_U64)
    kept = mant >> right
    sticky = ((mant & ((_ONE64 << right) - _ONE64)) != 0).astype(_U64)
    left = (np.clip(offset, 0, 62) + 1).astype(_U64)
    return ((kept << left) | sticky).astype(np.int64)


def _combine_array(sign1, mag1, exp1, sign2, mag2, exp2, adjust=0, toward_zero=False):
    zero1 = mag1 == 0
    zero2 = mag2 == 0
    top1 = exp1 + _bit_length(mag1)
    top2 = exp2 + _bit_length(mag2)
    top = np.where(zero1, top2, np.where(zero2, top1, np.maximum(top1, top2)))
    low = top - 60
    term1 = _align(mag1, exp1, low)
    term2 = _align(mag2, exp2, low)
    total = np.where(sign1 == 1, -term1, term1) + np.where(sign2 == 1, -term2, term2)
    negative = (total < 0).astype(np.int64)
    result = _round_array(negative, np.abs(total).astype(_U64), low - 1 + adjust, toward_zero)
    zero_sign = np.where(zero1 & zero2, sign1 & sign2, 0)
    return np.where(total == 0, (zero_sign << 31).astype(np.uint32), result)


def fma_array(a, b, c):
    a, b, c = np.broadcast_arrays(words(a), words(b), words(c))
    sign_a, _, mant_a, exp_a = _fields_array(a)
    sign_b, _, mant_b, exp_b = _fields_array(b)
    sign_c, _, mant_c, exp_c = _fields_array(c)
    inf_a, inf_b, inf_c = _inf_array(a), _inf_array(b), _inf_array(c)
    zero_a, zero_b = mant_a == 0, mant_b == 0
    product_sign = sign_a ^ sign_b
    product_inf = inf_a | inf_b
    invalid = (_nan_array(a) | _nan_array(b) | _nan_array(c)
               | (product_inf & (zero_a | zero_b))
               | (product_inf & inf_c & (product_sign != sign_c)))
    mant_a = np.where(inf_a, 0, mant_a).astype(_U64)
    mant_b = np.where(inf_b, 0, mant_b).astype(_U64)
    mant_c = np.where(inf_c, 0, mant_c).astype(_U64)
    result = _combine_array(product_sign, mant_a * mant_b, exp_a + exp_b,
                            sign_c, mant_c, exp_c)
    result = np.where(inf_c, c, result)
    result = np.where(product_inf, ((product_sign << 31) | INF).astype(np.uint32), result)
    return np.where(invalid, np.uint32(QNAN), result).astype(np.uint32)


def _add_array(a, b, adjust):
    a, b = np.broadcast_arrays(words(a), words(b))
    sign_a, _, mant_a, exp_a = _fields_array(a)
    sign_b, _, mant_b, exp_b = _fields_array(b)
    inf_a, inf_b = _inf_array(a), _inf_array(b)
    invalid = _nan_array(a) | _nan_array(b) | (inf_a & inf_b & (sign_a != sign_b))
    mant_a = np.where(inf_a | inf_b, 0, mant_a).astype(_U64)
    mant_b = np.where(inf_a | inf_b, 0, mant_b).astype(_U64)
    result = _combine_array(sign_a, mant_a, exp_a, sign_b, mant_b, exp_b, adjust)
    result = np.where(inf_b, b, result)
    result = np.where(inf_a, a, result)
    return np.where(invalid, np.uint32(QNAN), result).astype(np.uint32)


def mul_array(a, b):
    return fma_array(a, b, NEGZERO)


def sum_array(a, b):
    return _add_array(a, b, 0)


def half_array(a, b):
    return _add_array(a, b, -1)


def canonical_array(x):
    x = words(x)
    x = np.where((x & INF) == 0, x & np.uint32(SIGN), x)
    return np.where(_nan_array(x), np.uint32(QNAN), x).astype(np.uint32)


def order_array(x):
    """Signed key of canonical non-NaN words that sorts them by value, -0 below +0."""
    x = x.astype(np.int64)
    return np.where(x & SIGN, -(x & MAGNITUDE) - 1, x)


def _select_extreme(a, b, larger):
    a, b = np.broadcast_arrays(canonical_array(a), canonical_array(b))
    key_a, key_b = order_array(a), order_array(b)
    pick_a = key_a >= key_b if larger else key_a <= key_b
    result = np.where(pick_a, a, b)
    return np.where(_nan_array(a) | _nan_array(b), np.uint32(QNAN), result).astype(np.uint32)


def min_array(a, b):
    return _select_extreme(a, b, False)


def max_array(a, b):
    return _select_extreme(a, b, True)


def sel_array(flag, a, b):
    flag, a, b = np.broadcast_arrays(words(flag), words(a), words(b))
    return canonical_array(np.where(flag & np.uint32(SIGN), b, a))


def _divide_array(a, b, toward_zero):
    a, b = np.broadcast_arrays(words(a), words(b))
    sign_a, _, mant_a, exp_a = _fields_array(a)
    sign_b, _, mant_b, exp_b = _fields_array(b)
    sign = sign_a ^ sign_b
    inf_a, inf_b = _inf_array(a), _inf_array(b)
    zero_a, zero_b = mant_a == 0, mant_b == 0
    invalid = _nan_array(a) | _nan_array(b) | (inf_a & inf_b) | (zero_a & zero_b)
    numerator = mant_a << _U64(26)
    divisor = np.where(zero_b | inf_b, 1, mant_b).astype(_U64)
    quotient = numerator // divisor
    remainder = numerator - quotient * divisor
    magnitude = (quotient << _ONE64) | (remainder != 0).astype(_U64)
    magnitude = np.where(magnitude == 0, _ONE64, magnitude)
    result = _round_array(sign, magnitude, exp_a - exp_b - 27, toward_zero)
    signed_zero = (sign << 31).astype(np.uint32)
    signed_inf = ((sign << 31) | INF).astype(np.uint32)
    result = np.where(zero_a | inf_b, signed_zero, result)
    result = np.where(inf_a | zero_b, signed_inf, result)
    return np.where(invalid, np.uint32(QNAN), result).astype(np.uint32)


def div_array(a, b):
    return _divide_array(a, b, False)


def div_rz_array(a, b):
    return _divide_array(a, b, True)


def sqrt_array(x):
    x = words(x)
    sign, _, mant, exponent = _fields_array(x)
    zero = mant == 0
    odd = exponent & 1
    mant = mant << (odd + 28).astype(_U64)
    exponent = exponent - odd - 28
    root = np.floor(np.sqrt(mant.astype(np.float64))).astype(_U64)
    root = np.where(root * root > mant, root - _ONE64, root)
    root = np.where((root + _ONE64) * (root + _ONE64) <= mant, root + _ONE64, root)
    magnitude = (root << _ONE64) | (root * root != mant).astype(_U64)
    magnitude = np.where(zero, _ONE64, magnitude)
    result = _round_array(np.zeros_like(sign), magnitude, exponent // 2 - 1)
    result = np.where(_inf_array(x), np.uint32(INF), result)
    result = np.where(zero, x & np.uint32(SIGN), result)
    invalid = _nan_array(x) | ((sign == 1) & ~zero)
    return np.where(invalid, np.uint32(QNAN), result).astype(np.uint32)


def sqrtg_array(a, gamma):
    return sqrt_array(mul_array(gamma, a))


def finite_array(x):
    return (words(x) & INF) != INF


SCALAR = {
    "fma": fma, "mul": mul, "sum": sum, "half": half, "min": min, "max": max,
    "sel": sel, "div": div, "sqrtg": sqrtg,
}

ARRAY = {
    "fma": fma_array, "mul": mul_array, "sum": sum_array, "half": half_array,
    "min": min_array, "max": max_array, "sel": sel_array, "div": div_array,
    "sqrtg": sqrtg_array,
}
