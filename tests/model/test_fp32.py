import random
import unittest

import numpy as np

from oracle import (fp32, oracle_div, oracle_extreme, oracle_fma, oracle_half,
                    oracle_sqrt)

CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F000000, 0x3F800001, 0x3F7FFFFF,
    0x40000000, 0x33800000, 0x34000000, 0x4B800000, 0x4B7FFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF, 0x1F800000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x3FB33333, 0x3ECCCCCC, 0x40200000, 0x20000000, 0x5F800000,
]

SEED = 20240611
COUNT = 4000


def random_word(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice(CORNERS)
    if choice < 0.5:
        return rng.getrandbits(32)
    # Normal values of moderate exponent, where cancellation and ties happen.
    exponent = rng.randint(100, 154)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def near_product(rng, a, b):
    """An addend that cancels most of a * b, to reach the deep cancellation paths."""
    product = fp32.mul(a, b)
    if not fp32.is_finite(product) or fp32.is_zero(product):
        return random_word(rng)
    return (product ^ 0x80000000) + rng.randint(-3, 3)


def tie_operands(rng):
    """Operands whose exact sum sits on a rounding midpoint."""
    a = (rng.randint(120, 135) << 23) | rng.getrandbits(23)
    shift = rng.randint(24, 26)
    b = ((((a >> 23) - shift) & 0xFF) << 23) | rng.choice([0, rng.getrandbits(23)])
    return a | (rng.getrandbits(1) << 31), b | (rng.getrandbits(1) << 31)


def edge_exponent(rng):
    """Values whose products and quotients land at the flush and overflow edges."""
    exponent = rng.choice([1, 2, 62, 63, 64, 65, 190, 191, 192, 253, 254])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


class ScalarAgainstExact(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(SEED)

    def check(self, name, got, want, operands):
        self.assertEqual(got, want, "%s(%s): got %08x want %08x" % (
            name, ", ".join("%08x" % x for x in operands), got, want))

    def test_corners(self):
        for a in CORNERS:
            for b in CORNERS:
                self.check("sum", fp32.sum(a, b), oracle_fma(a, fp32.ONE, b), (a, b))
                self.check("mul", fp32.mul(a, b), oracle_fma(a, b, fp32.NEGZERO), (a, b))
                self.check("half", fp32.half(a, b), oracle_half(a, b), (a, b))
                self.check("div", fp32.div(a, b), oracle_div(a, b), (a, b))
                self.check("div_rz", fp32.div_rz(a, b), oracle_div(a, b, True), (a, b))
                self.check("min", fp32.min(a, b), oracle_extreme(a, b, False), (a, b))
                self.check("max", fp32.max(a, b), oracle_extreme(a, b, True), (a, b))
                for c in CORNERS[::3]:
                    self.check("fma", fp32.fma(a, b, c), oracle_fma(a, b, c), (a, b, c))
            self.check("sqrt", fp32.sqrt(a), oracle_sqrt(a), (a,))

    def test_fma_random(self):
        for index in range(COUNT):
            a = random_word(self.rng)
            b = edge_exponent(self.rng) if index % 5 == 0 else random_word(self.rng)
            c = near_product(self.rng, a, b) if index % 3 == 0 else random_word(self.rng)
            self.check("fma", fp32.fma(a, b, c), oracle_fma(a, b, c), (a, b, c))

    def test_sum_and_half_random(self):
        for index in range(COUNT):
            if index % 4 == 0:
                a, b = tie_operands(self.rng)
            else:
                a, b = random_word(self.rng), random_word(self.rng)
            self.check("sum", fp32.sum(a, b), oracle_fma(a, fp32.ONE, b), (a, b))
            self.check("half", fp32.half(a, b), oracle_half(a, b), (a, b))

    def test_div_random(self):
        for index in range(COUNT):
            a = random_word(self.rng)
            b = edge_exponent(self.rng) if index % 4 == 0 else random_word(self.rng)
            self.check("div", fp32.div(a, b), oracle_div(a, b), (a, b))
            self.check("div_rz", fp32.div_rz(a, b), oracle_div(a, b, True), (a, b))

    def test_sqrtg_random(self):
        gammas = [0x3FB33333, 0x3FAAAAAB, 0x3F800000, 0x3FCCCCCD]
        for _ in range(COUNT):
            a = random_word(self.rng)
            gamma = self.rng.choice(gammas)
            want = oracle_sqrt(oracle_fma(gamma, a, fp32.NEGZERO))
            self.check("sqrtg", fp32.sqrtg(a, gamma), want, (a, gamma))

    def test_sel(self):
        for a in CORNERS:
            for b in CORNERS:
                for flag in (0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0xFFC00000):
                    want = fp32.canonical(b if flag >> 31 else a)
                    self.check("sel", fp32.sel(flag, a, b), want, (flag, a, b))

    def test_named_cases(self):
        one, tiny = 0x3F800000, 0x33800000
        self.assertEqual(fp32.sum(one, tiny), one)                          # tie to even
        self.assertEqual(fp32.sum(0x3F800001, tiny), 0x3F800002)           # tie to even, up
        self.assertEqual(fp32.sum(one, 0xBF800000), 0)                     # +0
        self.assertEqual(fp32.sum(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.mul(0x00800000, 0x3F000000), 0)              # flushed
        self.assertEqual(fp32.mul(0x80800000, 0x3F000000), 0x80000000)
        self.assertEqual(fp32.mul(0x00800001, 0x3F7FFFFF), 0x00800000)     # rounds up to 2^-126
        self.assertEqual(fp32.mul(0x7F7FFFFF, 0x40000000), 0x7F800000)
        self.assertEqual(fp32.half(0x7F7FFFFF, 0x7F7FFFFF), 0x7F7FFFFF)
        self.assertEqual(fp32.div(one, 0), 0x7F800000)
        self.assertEqual(fp32.div(one, 0x00000001), 0x7F800000)             # denormal divisor
        self.assertEqual(fp32.div(0, 0), fp32.QNAN)
        self.assertEqual(fp32.div_rz(one, 0x40400000), 0x3EAAAAAA)
        self.assertEqual(fp32.div(one, 0x40400000), 0x3EAAAAAB)
        self.assertEqual(fp32.sqrt(0x80000000), 0x80000000)
        self.assertEqual(fp32.sqrt(0xBF800000), fp32.QNAN)
        self.assertEqual(fp32.fma(0x7F800000, 0, one), fp32.QNAN)
        self.assertEqual(fp32.min(0, 0x80000000), 0x80000000)
        self.assertEqual(fp32.max(0x80000001, 0), 0)                       # denormal -> -0 < +0


class ArrayAgainstScalar(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(SEED + 1)

    def operands(self, count, arity):
        rows = []
        for index in range(count):
            row = [random_word(self.rng) for _ in range(arity)]
            if arity == 3 and index % 3 == 0:
                row[2] = near_product(self.rng, row[0], row[1])
            if arity == 2 and index % 4 == 0:
                row[0], row[1] = tie_operands(self.rng)
            if index % 5 == 0:
                row[-1] = edge_exponent(self.rng)
            rows.append(row)
        for a in CORNERS:
            for b in CORNERS:
                rows.append([a, b, CORNERS[(a + b) % len(CORNERS)]][:arity])
        return [np.array(column, dtype=np.uint32) for column in zip(*rows)]

    def compare(self, name, array_function, scalar_function, arity):
        columns = self.operands(20 * COUNT, arity)
        got = array_function(*columns)
        for index in range(len(got)):
            operands = [int(column[index]) for column in columns]
            want = scalar_function(*operands)
            if int(got[index]) != want:
                self.fail("%s(%s): array %08x scalar %08x" % (
                    name, ", ".join("%08x" % x for x in operands), int(got[index]), want))

    def test_fma(self):
        self.compare("fma", fp32.fma_array, fp32.fma, 3)

    def test_mul(self):
        self.compare("mul", fp32.mul_array, fp32.mul, 2)

    def test_sum(self):
        self.compare("sum", fp32.sum_array, fp32.sum, 2)

    def test_half(self):
        self.compare("half", fp32.half_array, fp32.half, 2)

    def test_div(self):
        self.compare("div", fp32.div_array, fp32.div, 2)
        self.compare("div_rz", fp32.div_rz_array, fp32.div_rz, 2)

    def test_sqrt(self):
        self.compare("sqrt", fp32.sqrt_array, fp32.sqrt, 1)

    def test_sqrtg(self):
        gamma = 0x3FB33333
        self.compare("sqrtg", lambda a: fp32.sqrtg_array(a, gamma), lambda a: fp32.sqrtg(a, gamma), 1)

    def test_min_max_sel(self):
        self.compare("min", fp32.min_array, fp32.min, 2)
        self.compare("max", fp32.max_array, fp32.max, 2)
        self.compare("sel", fp32.sel_array, fp32.sel, 3)


class Conversion(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(SEED + 2)
        for _ in range(COUNT):
            word = random_word(rng)
            if fp32.is_finite(word) and not fp32.is_zero(word):
                self.assertEqual(fp32.from_float(fp32.to_float(word)), word)
        self.assertEqual(fp32.from_float(0.1), 0x3DCCCCCD)
        self.assertEqual(fp32.from_float(1.4), 0x3FB33333)
        self.assertEqual(fp32.from_float(1e-40), 0)


if __name__ == "__main__":
    unittest.main()
