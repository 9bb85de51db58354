#!/usr/bin/env python3

import argparse
import math
import random
from pathlib import Path

QNAN = 0x7FC00000
SIGN = 0x80000000
INF = 0x7F800000

ADD_SUM = 0
ADD_HALF = 1
ADD_MIN = 2
ADD_MAX = 3
ADD_SEL = 4

SHARED_DIV = 0
SHARED_SQRTG = 1


# OPERANDS

def fields(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def is_inf(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF == 0


def is_zero(word):
    """Zero or denormal, both read as zero."""
    return (word >> 23) & 0xFF == 0


def flush(word):
    return word & SIGN if is_zero(word) else word


def significand(word):
    """The integer significand and the exponent of its last place."""
    _, exponent, fraction = fields(word)
    return fraction | 0x800000, exponent - 150


def infinity(sign):
    return (sign << 31) | INF


def zero(sign):
    return sign << 31


# ROUNDING

def round_value(sign, integer, sticky, exponent):
    """Round (integer + f) * 2^exponent to FP32, f in (0, 1) if sticky else 0.

    The integer must be nonzero and carry at least two bits below the 24 kept
    ones whenever sticky is set. The exponent range is unbounded until the
    rounded value is judged against 2^-126 and 2^128.
    """
    length = integer.bit_length()
    if length > 24:
        drop = length - 24
        kept = integer >> drop
        rest = integer & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if sticky:
            assert drop >= 2
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        exponent += drop
    else:
        assert not sticky
        kept = integer << (24 - length)
        exponent -= 24 - length
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    biased = exponent + 23 + 127
    if biased >= 255:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def round_sum(terms, zero_sign):
    """Round an exact sum of (sign, integer, exponent) terms.

    zero_sign is the sign of an exactly zero result.
    """
    terms = [term for term in terms if term[1] != 0]
    if not terms:
        return zero(zero_sign)
    low = min(term[2] for term in terms)
    total = sum((-1 if sign else 1) * (integer << (exponent - low)) for sign, integer, exponent in terms)
    if total == 0:
        return zero(zero_sign)
    return round_value(1 if total < 0 else 0, abs(total), False, low)


# LANE OPERATIONS

def fma(a, b, c, negate_product=0, negate_addend=0):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = (a >> 31) ^ (b >> 31) ^ negate_product
    addend_sign = (c >> 31) ^ negate_addend
    product_inf = is_inf(a) or is_inf(b)
    product_zero = is_zero(a) or is_zero(b)
    if product_inf and product_zero:
        return QNAN
    if product_inf and is_inf(c) and product_sign != addend_sign:
        return QNAN
    if product_inf:
        return infinity(product_sign)
    if is_inf(c):
        return infinity(addend_sign)
    zero_sign = product_sign & addend_sign
    terms = []
    if not product_zero:
        significand_a, exponent_a = significand(a)
        significand_b, exponent_b = significand(b)
        terms.append((product_sign, significand_a * significand_b, exponent_a + exponent_b))
    if not is_zero(c):
        significand_c, exponent_c = significand(c)
        terms.append((addend_sign, significand_c, exponent_c))
    return round_sum(terms, zero_sign)


def modify(word, absolute, negate):
    if absolute:
        word &= ~SIGN
    if negate:
        word ^= SIGN
    return word


def order_key(word):
    """Integer key of a non-NaN word in which -0 sorts below +0."""
    if word & SIGN:
        return -(word & ~SIGN) - 1
    return word


def add(a, b, op, negate_a=0, negate_b=0, abs_a=0, abs_b=0, select=0):
    left = modify(a, abs_a, negate_a)
    right = modify(b, abs_b, negate_b)
    if op == ADD_SEL:
        chosen = right if select else left
        return QNAN if is_nan(chosen) else flush(chosen)
    if op in (ADD_MIN, ADD_MAX):
        if is_nan(left) or is_nan(right):
            return QNAN
        left = flush(left)
        right = flush(right)
        left_less = order_key(left) < order_key(right)
        if op == ADD_MIN:
            return left if left_less else right
        return right if left_less else left
    if op not in (ADD_SUM, ADD_HALF):
        raise ValueError(f"adder operation {op}")
    if is_nan(left) or is_nan(right):
        return QNAN
    if is_inf(left) and is_inf(right) and left != right:
        return QNAN
    if is_inf(left):
        return left
    if is_inf(right):
        return right
    zero_sign = (left >> 31) & (right >> 31)
    terms = []
    for word in (left, right):
        if not is_zero(word):
            integer, exponent = significand(word)
            if op == ADD_HALF:
                exponent -= 1
            terms.append((word >> 31, integer, exponent))
    return round_sum(terms, zero_sign)


# SHARED UNIT OPERATIONS

def divide(x, y):
    if is_nan(x) or is_nan(y):
        return QNAN
    sign = (x >> 31) ^ (y >> 31)
    if (is_zero(x) and is_zero(y)) or (is_inf(x) and is_inf(y)):
        return QNAN
    if is_inf(x) or is_zero(y):
        return infinity(sign)
    if is_zero(x) or is_inf(y):
        return zero(sign)
    significand_x, exponent_x = significand(x)
    significand_y, exponent_y = significand(y)
    scale = 30
    quotient, remainder = divmod(significand_x << scale, significand_y)
    return round_value(sign, quotient, remainder != 0, exponent_x - exponent_y - scale)


def multiply(a, b):
    return fma(a, b, SIGN)


def square_root(t):
    if is_nan(t):
        return QNAN
    if is_zero(t):
        return t & SIGN
    if t & SIGN:
        return QNAN
    if is_inf(t):
        return t
    integer, exponent = significand(t)
    # An even exponent and 56 bits of radicand leave 28 bits of root.
    if exponent % 2:
        integer <<= 1
        exponent -= 1
    integer <<= 32
    exponent -= 32
    root = math.isqrt(integer)
    return round_value(0, root, root * root != integer, exponent // 2)


def sqrt_gamma(x, gamma):
    return square_root(multiply(gamma, x))


def shared(op, x, y, gamma):
    if op == SHARED_DIV:
        return divide(x, y)
    return sqrt_gamma(x, gamma)


# VECTORS

def special_words():
    words = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000ABC,
        0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
        0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FFFFFFF, 0x40000000,
        0x3F000000, 0x3FC00000, 0x40490FDB, 0x3FB33333,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF, 0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF, 0x7FA00000,
        0x1F800000, 0x5F800000, 0x20000000, 0x5E800000,
    ]
    return words


class Generator:
    """Operand draws that reach the corners of the rounding and exponent rules."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.specials = special_words()

    def bits(self, count):
        return self.random.getrandbits(count)

    def word(self, exponent=None, sign=None):
        if sign is None:
            sign = self.bits(1)
        if exponent is None:
            exponent = self.random.randint(1, 254)
        return (sign << 31) | ((exponent & 0xFF) << 23) | self.bits(23)

    def sparse_fraction(self, ones):
        fraction = 0
        for _ in range(ones):
            fraction |= 1 << self.random.randrange(23)
        return fraction

    def sparse(self, exponent=None, sign=None, ones=3):
        if sign is None:
            sign = self.bits(1)
        if exponent is None:
            exponent = self.random.randint(1, 254)
        return (sign << 31) | ((exponent & 0xFF) << 23) | self.sparse_fraction(ones)

    def any(self):
        """A mix of uniform words, normal numbers, sparse fractions and specials."""
        pick = self.random.random()
        if pick < 0.15:
            return self.random.choice(self.specials) ^ (self.bits(1) << 31)
        if pick < 0.25:
            return self.bits(32)
        if pick < 0.35:
            return self.sparse()
        if pick < 0.40:
            return self.bits(1) << 31 | self.bits(23)
        if pick < 0.45:
            return self.word(self.random.choice([1, 2, 3, 252, 253, 254]))
        return self.word()

    def near(self, word, spread=3):
        """A normal word whose exponent lies within spread of the given word's."""
        exponent = (word >> 23) & 0xFF
        exponent = min(254, max(1, exponent + self.random.randint(-spread, spread)))
        return self.word(exponent)

    def neighbour(self, word, ulps=2):
        return (word + self.random.randint(-ulps, ulps)) & 0xFFFFFFFF

    def exponent(self, word):
        return (word >> 23) & 0xFF


def product_exponents(draw, total):
    """Biased exponents of two normal factors whose product has biased exponent about total."""
    low = max(1, total + 127 - 254)
    high = min(254, total + 127 - 1)
    if low > high:
        return draw.random.randint(1, 254), draw.random.randint(1, 254)
    exponent_a = draw.random.randint(low, high)
    return exponent_a, total + 127 - exponent_a


def fma_operands(draw, kind):
    """Operands of one FMA vector; kind picks a case family."""
    rnd = draw.random
    if kind == 0:
        return draw.any(), draw.any(), draw.any()
    if kind == 1:
        exponent_a, exponent_b = product_exponents(draw, rnd.randint(20, 234))
        a = draw.word(exponent_a)
        b = draw.word(exponent_b)
        c = draw.word(min(254, max(1, exponent_a + exponent_b - 127 + rnd.randint(-30, 30))))
        return a, b, c
    if kind == 2:
        exponent_a, exponent_b = product_exponents(draw, rnd.randint(20, 234))
        a = draw.word(exponent_a)
        b = draw.word(exponent_b)
        product = multiply(a, b)
        if is_zero(product) or is_inf(product):
            return a, b, draw.any()
        return a, b, draw.neighbour(product ^ SIGN, 3)
    if kind == 3:
        exponent_a, exponent_b = product_exponents(draw, rnd.randint(30, 224))
        a = draw.sparse(exponent_a, ones=rnd.randint(0, 2))
        b = draw.sparse(exponent_b, ones=rnd.randint(0, 2))
        product = multiply(a, b)
        if rnd.random() < 0.3:
            return a, b, product ^ SIGN
        offset = rnd.choice([-48, -40, -30, -27, -26, -25, -24, -23, -1, 0, 1, 23, 24, 25, 26])
        c = draw.sparse(min(254, max(1, draw.exponent(product) + offset)), ones=rnd.randint(0, 2))
        return a, b, c
    if kind == 4:
        a = draw.word()
        b = draw.word()
        product_exponent = draw.exponent(a) + draw.exponent(b) - 127
        c = draw.word(min(254, max(1, product_exponent + rnd.choice([-1, 1]) * rnd.randint(40, 200))))
        return a, b, c
    if kind == 5:
        total = rnd.choice([-24, -2, -1, 0, 1, 2, 3, 253, 254, 255, 256])
        exponent_a, exponent_b = product_exponents(draw, total)
        a = draw.word(exponent_a)
        b = draw.word(exponent_b)
        c = rnd.choice([SIGN, 0, draw.word(rnd.choice([1, 2, 3, 253, 254])), draw.any()])
        return a, b, c
    if kind == 6:
        a = rnd.choice(draw.specials) ^ (draw.bits(1) << 31)
        b = rnd.choice(draw.specials + [draw.any()]) ^ (draw.bits(1) << 31)
        c = rnd.choice(draw.specials + [draw.any()]) ^ (draw.bits(1) << 31)
        return a, b, c
    if kind == 7:
        # A product on a tie point, nudged by an addend far below it.
        exponent_a, exponent_b = product_exponents(draw, rnd.randint(60, 194))
        place = rnd.randint(1, 22)
        a = (draw.bits(1) << 31) | (exponent_a << 23) | (1 << (23 - place))
        b = (draw.bits(1) << 31) | (exponent_b << 23) | (1 << (place - rnd.choice([0, 1, 1, 2])) if place > 1 else 1)
        product_exponent = exponent_a + exponent_b - 127
        c = draw.sparse(min(254, max(1, product_exponent - rnd.randint(25, 70))), ones=rnd.randint(0, 2))
        return a, b, c
    # A product half a unit below an addend of all ones rounds up into the next binade.
    exponent_c = rnd.randint(30, 254)
    c = (draw.bits(1) << 31) | (exponent_c << 23) | 0x7FFFFF
    exponent_a, exponent_b = product_exponents(draw, exponent_c - rnd.choice([23, 24, 25]))
    a = draw.sparse(exponent_a, ones=rnd.randint(0, 1))
    b = draw.sparse(exponent_b, ones=0)
    return a, b, c


def fma_vectors(seed, count):
    draw = Generator(seed)
    vectors = []
    for index in range(2 * count):
        negate_product = draw.bits(1)
        negate_addend = draw.bits(1)
        if index % 2:
            a, b, c = fma_operands(draw, draw.random.randrange(9))
        else:
            a, b, _ = fma_operands(draw, draw.random.randrange(9))
            c = SIGN
            negate_addend = 0
        vectors.append((a, b, c, negate_product, negate_addend, fma(a, b, c, negate_product, negate_addend)))
    return vectors


def add_operands(draw, op):
    rnd = draw.random
    kind = rnd.randrange(9)
    if op in (ADD_MIN, ADD_MAX, ADD_SEL) and kind < 3:
        pool = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
                0x00800000, 0x80800000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001]
        a = rnd.choice(pool + [draw.any()])
        b = rnd.choice(pool + [draw.any(), a, a ^ SIGN])
        return a, b
    if kind == 0:
        return draw.any(), draw.any()
    if kind == 1:
        a = draw.word()
        return a, draw.near(a, 2)
    if kind == 2:
        a = draw.word()
        return a, draw.neighbour(a ^ SIGN, 4)
    if kind == 3:
        a = draw.word()
        exponent = min(254, max(1, draw.exponent(a) + rnd.choice([-1, 1]) * rnd.randint(22, 60)))
        return a, draw.word(exponent)
    if kind == 4:
        a = draw.word(rnd.choice([1, 2, 3, 4]))
        b = draw.word(rnd.choice([1, 2, 3, 4]))
        return a, b
    if kind == 5:
        a = draw.word(rnd.choice([252, 253, 254]))
        b = draw.word(rnd.choice([250, 252, 253, 254]))
        return a, b
    if kind == 6:
        a = draw.sparse(ones=2)
        shift = rnd.randint(23, 30)
        b = draw.sparse(min(254, max(1, draw.exponent(a) - shift)), ones=rnd.choice([0, 1, 2]))
        return a, b
    if kind == 7:
        a = (draw.bits(1) << 31) | (draw.random.randint(1, 254) << 23) | 0x7FFFFF
        b = draw.sparse(min(254, max(1, draw.exponent(a) - rnd.randint(23, 25))), ones=rnd.choice([0, 1]))
        return a, b
    return rnd.choice(draw.specials) ^ (draw.bits(1) << 31), draw.any()


def add_vectors(seed, count_per_op):
    draw = Generator(seed)
    vectors = []
    for op in (ADD_SUM, ADD_HALF, ADD_MIN, ADD_MAX, ADD_SEL):
        for _ in range(count_per_op):
            a, b = add_operands(draw, op)
            if draw.bits(1):
                a, b = b, a
            modifiers = draw.bits(5) if draw.bits(1) else 0
            negate_a = modifiers & 1
            negate_b = (modifiers >> 1) & 1
            abs_a = (modifiers >> 2) & 1
            abs_b = (modifiers >> 3) & 1
            select = draw.bits(1)
            expected = add(a, b, op, negate_a, negate_b, abs_a, abs_b, select)
            vectors.append((a, b, op, negate_a, negate_b, abs_a, abs_b, select, expected))
    draw.random.shuffle(vectors)
    return vectors


def divide_operands(draw):
    rnd = draw.random
    kind = rnd.randrange(7)
    if kind == 0:
        return draw.any(), draw.any()
    if kind == 1:
        return draw.word(), draw.word()
    if kind == 2:
        x = draw.word()
        return x, (draw.bits(1) << 31) | (rnd.randint(1, 254) << 23)
    if kind == 3:
        y = draw.sparse(rnd.randint(100, 154), ones=2)
        q = draw.sparse(rnd.randint(100, 154), ones=2)
        x = multiply(q, y)
        return x, y
    if kind == 4:
        x = draw.word(rnd.choice([1, 2, 3, 250, 252, 254]))
        y = draw.word(rnd.choice([1, 2, 3, 126, 127, 128, 252, 254]))
        return x, y
    if kind == 5:
        x = draw.word()
        return x, draw.neighbour(x, 2)
    return rnd.choice(draw.specials) ^ (draw.bits(1) << 31), rnd.choice(draw.specials + [draw.any()])


def sqrt_operands(draw):
    rnd = draw.random
    kind = rnd.randrange(7)
    if kind == 0:
        return draw.any(), draw.any()
    if kind == 1:
        return draw.word(sign=0), draw.word(rnd.randint(100, 154), sign=0)
    if kind == 2:
        root = (rnd.randint(64, 190) << 23) | (draw.bits(11) << 12)
        return multiply(root, root), 0x3F800000
    if kind == 3:
        return draw.word(sign=0), 0x3F800000
    if kind == 4:
        gamma = draw.word(rnd.randint(120, 134), sign=0)
        x = draw.word(rnd.choice([1, 2, 3, 4, 250, 253, 254]), sign=rnd.choice([0, 0, 1]))
        return x, gamma
    if kind == 5:
        gamma = rnd.choice([0x3FB33333, 0x3FC00000, 0x3F800000, 0x3FAAAAAB])
        return draw.word(sign=rnd.choice([0, 0, 0, 1])), gamma
    return rnd.choice(draw.specials) ^ (draw.bits(1) << 31), rnd.choice(draw.specials + [draw.any()])


def shared_vectors(seed, count_per_op):
    draw = Generator(seed)
    vectors = []
    # Issues without valid come on top of the count, one for every ten.
    for op in (SHARED_DIV, SHARED_SQRTG):
        for index in range(count_per_op + count_per_op // 10):
            if op == SHARED_DIV:
                x, y = divide_operands(draw)
                gamma = draw.bits(32)
            else:
                x, gamma = sqrt_operands(draw)
                y = draw.bits(32)
            valid = 1 if index < count_per_op else 0
            vectors.append((valid, op, x, y, gamma, shared(op, x, y, gamma)))
    draw.random.shuffle(vectors)
    return vectors


# FILES

def write_hex(path, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as file:
        file.write(f"{len(words):0{digits}x}\n")
        for word in words:
            file.write(f"{word:0{digits}x}\n")


def pack_fma(vector):
    a, b, c, negate_product, negate_addend, expected = vector
    return (negate_product << 129) | (negate_addend << 128) | (a << 96) | (b << 64) | (c << 32) | expected


def pack_add(vector):
    a, b, op, negate_a, negate_b, abs_a, abs_b, select, expected = vector
    flags = (op << 5) | (negate_a << 4) | (negate_b << 3) | (abs_a << 2) | (abs_b << 1) | select
    return (flags << 96) | (a << 64) | (b << 32) | expected


def pack_shared(vector):
    valid, op, x, y, gamma, expected = vector
    return (valid << 129) | (op << 128) | (x << 96) | (y << 64) | (gamma << 32) | expected


def generate(unit, seed, count, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if unit == "fma":
        vectors = fma_vectors(seed, count)
        write_hex(folder / "fma.hex", 132, [pack_fma(vector) for vector in vectors])
    elif unit == "add":
        vectors = add_vectors(seed, count)
        write_hex(folder / "add.hex", 104, [pack_add(vector) for vector in vectors])
    elif unit == "shared":
        vectors = shared_vectors(seed, count)
        write_hex(folder / "shared.hex", 132, [pack_shared(vector) for vector in vectors])
    else:
        raise ValueError(f"unit {unit}")
    return len(vectors)


def main():
    parser = argparse.ArgumentParser(description="Exact reference of the FP32 lane and shared units, and their test vectors.")
    parser.add_argument("unit", choices=["fma", "add", "shared"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000, help="vectors per operation")
    parser.add_argument("--out", default="build/fp")
    arguments = parser.parse_args()
    total = generate(arguments.unit, arguments.seed, arguments.count, arguments.out)
    print(f"{arguments.unit}: {total} vectors")


if __name__ == "__main__":
    main()
