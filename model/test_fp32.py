"""Checks of fp32.py against Python floats where they are exact, and against worked corner cases."""

import math
import random
import struct
import sys

from fp32 import alu, fadd, fma, fmul, lane, NAN

POS_ZERO, NEG_ZERO = 0x00000000, 0x80000000
POS_INF, NEG_INF = 0x7F800000, 0xFF800000
ONE, TWO, HALF = 0x3F800000, 0x40000000, 0x3F000000
MAX_NORMAL = 0x7F7FFFFF


def to_float(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def to_bits(x):
    """Round a double to binary32 the way IEEE 754 does (Python's packing rounds to nearest even)."""
    try:
        return struct.unpack('<I', struct.pack('<f', x))[0]
    except OverflowError:
        return POS_INF if x > 0 else NEG_INF


def random_bits(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.getrandbits(23) | (rng.getrandbits(1) << 31)
    if kind < 0.15:
        return rng.choice([POS_ZERO, NEG_ZERO])
    exponent = rng.randint(1, 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def near_bits(rng, base):
    """A finite pattern within 28 binades of base, so a double sum of the two is exact."""
    exponent = min(max(((base >> 23) & 0xFF) + rng.randint(-28, 28), 1), 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def exact_double_sum(p, c):
    """True when p + c in double precision has no rounding error (two-sum)."""
    s = p + c
    if math.isinf(s):
        return False
    bv = s - p
    return (p - (s - bv)) + (c - bv) == 0


# random checks against Python floats

def test_fmul_random():
    # A product of two binary32 values is exact in double precision, so one
    # packing to binary32 is the single rounding.
    rng = random.Random(1)
    for _ in range(20000):
        a, b = random_bits(rng), random_bits(rng)
        expected = to_bits(to_float(a) * to_float(b))
        assert fmul(a, b) == expected, (hex(a), hex(b), hex(fmul(a, b)), hex(expected))


def test_fadd_random():
    rng = random.Random(2)
    checked = 0
    for _ in range(20000):
        a = random_bits(rng)
        b = near_bits(rng, a) if rng.random() < 0.9 else random_bits(rng)
        x, y = to_float(a), to_float(b)
        if not exact_double_sum(x, y):
            continue
        expected = to_bits(x + y)
        assert fadd(a, b) == expected, (hex(a), hex(b), hex(fadd(a, b)), hex(expected))
        checked += 1
    assert checked > 15000


def test_ffma_random():
    rng = random.Random(3)
    checked = 0
    for _ in range(20000):
        a, b = random_bits(rng), random_bits(rng)
        p = to_float(a) * to_float(b)
        if p == 0 or math.isinf(p):
            c = random_bits(rng)
        else:
            c = near_bits(rng, to_bits(p))
        if not exact_double_sum(p, to_float(c)):
            continue
        expected = to_bits(p + to_float(c))
        assert fma(a, b, c) == expected, (hex(a), hex(b), hex(c), hex(fma(a, b, c)), hex(expected))
        checked += 1
    assert checked > 5000


# worked corner cases

FLOAT_CASES = [
    # signed zeros of FMUL
    (fmul, (0xC0000000, POS_ZERO), NEG_ZERO),
    (fmul, (TWO, NEG_ZERO), NEG_ZERO),
    (fmul, (TWO, POS_ZERO), POS_ZERO),
    (fmul, (0xC0000000, NEG_ZERO), POS_ZERO),
    (fmul, (NEG_ZERO, NEG_ZERO), POS_ZERO),

    # signed zeros of FADD
    (fadd, (NEG_ZERO, NEG_ZERO), NEG_ZERO),
    (fadd, (POS_ZERO, NEG_ZERO), POS_ZERO),
    (fadd, (NEG_ZERO, POS_ZERO), POS_ZERO),
    (fadd, (POS_ZERO, POS_ZERO), POS_ZERO),
    (fadd, (ONE, 0xBF800000), POS_ZERO),
    (fadd, (0xBF800000, ONE), POS_ZERO),
    (fadd, (0x80000001, 0x00000001), POS_ZERO),

    # signed zeros of FFMA
    (fma, (NEG_ZERO, ONE, NEG_ZERO), NEG_ZERO),
    (fma, (0xBF800000, POS_ZERO, POS_ZERO), POS_ZERO),
    (fma, (ONE, NEG_ZERO, NEG_ZERO), NEG_ZERO),
    (fma, (ONE, ONE, 0xBF800000), POS_ZERO),
    (fma, (0xBF800000, ONE, ONE), POS_ZERO),
    (fma, (TWO, 0x40400000, 0xC0C00000), POS_ZERO),

    # results that round to zero keep their sign
    (fmul, (0x80000001, HALF), NEG_ZERO),
    (fmul, (0x00000001, HALF), POS_ZERO),
    (fma, (0x00000001, HALF, NEG_ZERO), POS_ZERO),
    (fma, (0x80000001, 0x3E800000, POS_ZERO), NEG_ZERO),

    # subnormals
    (fmul, (0x00000001, 0x3F400000), 0x00000001),
    (fmul, (0x00000003, HALF), 0x00000002),
    (fmul, (0x00000005, HALF), 0x00000002),
    (fmul, (0x00000001, 0x3FC00000), 0x00000002),
    (fadd, (0x007FFFFF, 0x00000001), 0x00800000),
    (fadd, (0x00800000, 0x80000001), 0x007FFFFF),
    (fmul, (0x00800000, HALF), 0x00400000),
    (fmul, (0x00800001, HALF), 0x00400000),
    (fmul, (0x00800003, HALF), 0x00400002),
    (fma, (0x1F800000, 0x1F800000, 0x00000001), 0x00200001),
    (fma, (0x00000001, 0x00000001, 0x00000001), 0x00000001),
    (fma, (0x80000001, 0x00000001, 0x00000001), 0x00000001),
    (fma, (0x00000001, 0x00000001, NEG_ZERO), POS_ZERO),
    (fma, (0x80000001, 0x00000001, POS_ZERO), NEG_ZERO),

    # ties to even
    (fadd, (ONE, 0x33800000), ONE),
    (fadd, (0x3F800001, 0x33800000), 0x3F800002),
    (fadd, (ONE, 0x33800001), 0x3F800001),
    (fadd, (0x4B800000, 0x3F800000), 0x4B800000),
    (fadd, (0x4B800001, 0x3F800000), 0x4B800002),

    # one rounding: the unfused product would round to 1 + 2^-22 and give 0
    (fma, (0x3F800001, 0x3F800001, 0xBF800002), 0x28800000),
    (fma, (0x3F800001, 0x3F800001, 0x80000000), 0x3F800002),

    # overflow
    (fmul, (MAX_NORMAL, TWO), POS_INF),
    (fmul, (0xFF7FFFFF, TWO), NEG_INF),
    (fadd, (MAX_NORMAL, 0x73000000), POS_INF),
    (fadd, (MAX_NORMAL, 0x72FFFFFF), MAX_NORMAL),
    (fma, (MAX_NORMAL, TWO, 0xFF7FFFFF), MAX_NORMAL),

    # infinities and NaNs
    (fma, (0x7FC00001, ONE, ONE), NAN),
    (fma, (ONE, 0xFFC00000, ONE), NAN),
    (fma, (ONE, ONE, 0x7F800001), NAN),
    (fma, (POS_ZERO, POS_INF, 0x7FC00000), NAN),
    (fmul, (POS_INF, NEG_ZERO), NAN),
    (fmul, (POS_ZERO, NEG_INF), NAN),
    (fma, (POS_INF, ONE, NEG_INF), NAN),
    (fadd, (POS_INF, NEG_INF), NAN),
    (fadd, (POS_INF, POS_INF), POS_INF),
    (fmul, (POS_INF, 0xC0000000), NEG_INF),
    (fma, (TWO, 0x40400000, POS_INF), POS_INF),
    (fma, (NEG_INF, TWO, NEG_INF), NEG_INF),
    (fma, (MAX_NORMAL, MAX_NORMAL, NEG_INF), NEG_INF),
]


def test_float_cases():
    for function, operands, expected in FLOAT_CASES:
        got = function(*operands)
        assert got == expected, (function.__name__, [hex(x) for x in operands], hex(got), hex(expected))


INTEGER_CASES = [
    (0x08, 0xFFFFFFFF, 1, 0),
    (0x08, 0x7FFFFFFF, 1, 0x80000000),
    (0x09, 0, 1, 0xFFFFFFFF),
    (0x09, 0x80000000, 1, 0x7FFFFFFF),
    (0x0A, 0xF0F0F0F0, 0x3C3C3C3C, 0x30303030),
    (0x0B, 0xF0F0F0F0, 0x0F0F0F0F, 0xFFFFFFFF),
    (0x0C, 0xFFFFFFFF, 0x12345678, 0xEDCBA987),
    (0x0D, 1, 31, 0x80000000),
    (0x0D, 1, 32, 1),
    (0x0D, 0x80000001, 33, 2),
    (0x0E, 0x80000000, 31, 1),
    (0x0E, 0x80000000, 0xFFFFFFE1, 0x40000000),
    (0x0F, 0x80000000, 31, 0xFFFFFFFF),
    (0x0F, 0x80000000, 4, 0xF8000000),
    (0x0F, 0x7FFFFFFF, 30, 1),
    (0x10, 5, 5, 1),
    (0x10, 5, 6, 0),
    (0x11, 5, 5, 0),
    (0x11, 0, 0x80000000, 1),
    (0x12, 0x80000000, 0x7FFFFFFF, 1),
    (0x12, 0x7FFFFFFF, 0x80000000, 0),
    (0x12, 3, 3, 0),
    (0x13, 3, 3, 1),
    (0x13, 0xFFFFFFFF, 0, 1),
    (0x14, 0x80000000, 0x7FFFFFFF, 0),
    (0x14, 0, 0xFFFFFFFF, 1),
    (0x15, 0xFFFFFFFF, 0xFFFFFFFF, 1),
    (0x15, 0xFFFFFFFF, 0, 0),
    (0x18, 0x80000000, 1, 0x80000000),
    (0x18, 0xFFFFFFFF, 1, 0xFFFFFFFF),
    (0x19, 0x80000000, 1, 1),
    (0x19, 0x7FFFFFFF, 0x80000000, 0x7FFFFFFF),
    (0x1A, 0x80000000, 1, 1),
    (0x1A, 0xFFFFFFFF, 0, 0),
    (0x1B, 0x80000000, 1, 0x80000000),
    (0x1B, 0xFFFFFFFF, 0, 0xFFFFFFFF),
]


def test_integer_cases():
    for op, a, b, expected in INTEGER_CASES:
        got = alu(op, a, b)
        assert got == expected, (hex(op), hex(a), hex(b), hex(got), hex(expected))


def test_reserved_opcodes():
    for op in (0x03, 0x04, 0x05, 0x06, 0x07, 0x16, 0x17, 0x1C, 0x1D, 0x1E, 0x1F):
        assert alu(op, 0x12345678, 0xFFFFFFFF) == 0
        assert lane(op, 0x12345678, 0xFFFFFFFF, 1) == 0


def test_lane_dispatch():
    assert lane(0x00, TWO, 0x40400000, ONE) == 0x40E00000
    assert lane(0x01, 0xC0000000, POS_ZERO) == NEG_ZERO
    assert lane(0x02, NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert lane(0x08, 2, 3) == 5


def main():
    tests = [(name, obj) for name, obj in sorted(globals().items()) if name.startswith('test_') and callable(obj)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print('PASS', name)
        except AssertionError as error:
            failed += 1
            print('FAIL', name, error)
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
