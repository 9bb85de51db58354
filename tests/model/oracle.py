import math
from fractions import Fraction
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fp32  # noqa: E402

MIN_NORMAL = Fraction(2) ** -126
OVERFLOW = Fraction(2) ** 128


def value(x):
    """Exact value of a word, None for NaN, a float infinity for infinities."""
    if fp32.is_nan(x):
        return None
    if fp32.is_inf(x):
        return -math.inf if x >> 31 else math.inf
    if (x & 0x7F800000) == 0:
        return Fraction(0)
    sign = -1 if x >> 31 else 1
    exponent = (x >> 23) & 0xFF
    return sign * Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)


def encode(sign, exponent, significand):
    """Word of (-1)**sign * significand * 2**(exponent - 23), significand in [2**23, 2**24)."""
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def round_exact(v, toward_zero=False):
    """Round a nonzero rational with an unbounded exponent, then flush or overflow."""
    sign = 1 if v < 0 else 0
    v = abs(v)
    exponent = v.numerator.bit_length() - v.denominator.bit_length()
    while Fraction(2) ** exponent > v:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= v:
        exponent += 1
    scaled = v / Fraction(2) ** (exponent - 23)
    significand = math.floor(scaled)
    remainder = scaled - significand
    if not toward_zero:
        if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand % 2 == 1):
            significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    rounded = Fraction(significand) * Fraction(2) ** (exponent - 23)
    if rounded < MIN_NORMAL:
        return sign << 31
    if rounded >= OVERFLOW:
        return (sign << 31) | 0x7F800000
    return encode(sign, exponent, significand)


def signed_zero_sum(x_zero_sign, y_zero_sign):
    return 0x80000000 if x_zero_sign and y_zero_sign else 0


def sign_of(x):
    return x >> 31


def oracle_fma(a, b, c, scale=Fraction(1)):
    va, vb, vc = value(a), value(b), value(c)
    if va is None or vb is None or vc is None:
        return fp32.QNAN
    product_sign = sign_of(a) ^ sign_of(b)
    a_inf, b_inf, c_inf = isinstance(va, float), isinstance(vb, float), isinstance(vc, float)
    if a_inf or b_inf:
        if va == 0 or vb == 0:
            return fp32.QNAN
        if c_inf and sign_of(c) != product_sign:
            return fp32.QNAN
        return (product_sign << 31) | 0x7F800000
    if c_inf:
        return c
    exact = (va * vb + vc) * scale
    if exact == 0:
        product_zero = va * vb == 0
        if product_zero and vc == 0:
            return signed_zero_sum(product_sign, sign_of(c))
        return 0
    return round_exact(exact)


def oracle_half(a, b):
    va, vb = value(a), value(b)
    if va is None or vb is None:
        return fp32.QNAN
    if isinstance(va, float) or isinstance(vb, float):
        if isinstance(va, float) and isinstance(vb, float) and va != vb:
            return fp32.QNAN
        return a if isinstance(va, float) else b
    exact = (va + vb) / 2
    if exact == 0:
        if va == 0 and vb == 0:
            return signed_zero_sum(sign_of(a), sign_of(b))
        return 0
    return round_exact(exact)


def oracle_div(a, b, toward_zero=False):
    va, vb = value(a), value(b)
    if va is None or vb is None:
        return fp32.QNAN
    sign = sign_of(a) ^ sign_of(b)
    if isinstance(va, float):
        return fp32.QNAN if isinstance(vb, float) else (sign << 31) | 0x7F800000
    if isinstance(vb, float):
        return sign << 31
    if vb == 0:
        return fp32.QNAN if va == 0 else (sign << 31) | 0x7F800000
    if va == 0:
        return sign << 31
    return round_exact(va / vb, toward_zero)


def oracle_sqrt(x):
    vx = value(x)
    if vx is None:
        return fp32.QNAN
    if isinstance(vx, float):
        return fp32.QNAN if vx < 0 else 0x7F800000
    if vx == 0:
        return x & 0x80000000
    if vx < 0:
        return fp32.QNAN
    # Start from the double root, then move until the midpoints bracket the root.
    word = round_exact(Fraction(math.sqrt(float(vx))))
    for _ in range(8):
        low = (value(word - 1) + value(word)) / 2 if word > 0x00800000 else Fraction(0)
        high = (value(word) + value(word + 1)) / 2
        if low * low > vx:
            word -= 1
        elif high * high < vx:
            word += 1
        else:
            return word
    raise AssertionError("square root did not converge")


def order(v, x):
    if v == 0:
        return (0, -1 if x >> 31 else 0)
    return (v, 0)


def oracle_extreme(a, b, larger):
    va, vb = value(a), value(b)
    if va is None or vb is None:
        return fp32.QNAN
    ca, cb = fp32.canonical(a), fp32.canonical(b)
    if larger:
        return ca if order(va, ca) >= order(vb, cb) else cb
    return ca if order(va, ca) <= order(vb, cb) else cb
