#!/usr/bin/env python3
"""Writes tests/cases/lane_vectors.hex, the lane testbench's vectors, from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import fp32  # noqa: E402

SEED = 20251
RANDOM_FLOAT = 40000
RANDOM_INTEGER = 10000

POS_ZERO, NEG_ZERO = 0x00000000, 0x80000000
POS_INF, NEG_INF = 0x7F800000, 0xFF800000
ONE, MAX_NORMAL, MIN_NORMAL = 0x3F800000, 0x7F7FFFFF, 0x00800000

# values that meet every special case of the FMA when combined
FLOAT_EDGES = [
    POS_ZERO, NEG_ZERO, ONE, ONE | 0x80000000, 0x40000000, 0xC0000000, 0x3F000000, 0x3FC00000,
    0x3F800001, 0x3F7FFFFF, 0x00000001, 0x80000001, 0x007FFFFF, 0x00400000, MIN_NORMAL,
    0x80800000, MAX_NORMAL, 0xFF7FFFFF, 0x7F000000, 0x0C000000, POS_INF, NEG_INF, 0x7FC00000,
    0x7F800001, 0xFFC00000, 0x34000000, 0x33800000,
]

INTEGER_EDGES = [
    0x00000000, 0x00000001, 0x00000002, 0x0000001F, 0x00000020, 0x00000021, 0x7FFFFFFE,
    0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFE, 0xFFFFFFFF, 0x55555555, 0xAAAAAAAA,
    0x12345678, 0xFEDCBA98,
]

RESERVED_OPS = [op for op in range(0x20) if op not in fp32.FLOAT_OPS + fp32.INTEGER_OPS]


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def float_of_class(rng):
    """A pattern from an exponent class: zero, subnormal, tiny, ordinary, huge or special."""
    sign = rng.getrandbits(1)
    kind = rng.random()
    if kind < 0.03:
        return pack(sign, 0, 0)
    if kind < 0.13:
        return pack(sign, 0, rng.getrandbits(23))
    if kind < 0.25:
        return pack(sign, rng.randint(1, 24), rng.getrandbits(23))
    if kind < 0.85:
        return pack(sign, rng.randint(90, 164), rng.getrandbits(23))
    if kind < 0.97:
        return pack(sign, rng.randint(230, 254), rng.getrandbits(23))
    if kind < 0.985:
        return pack(sign, 255, 0)
    return pack(sign, 255, rng.getrandbits(23) | 1)


def float_near(rng, exponent):
    """A finite pattern with the given biased exponent, clamped into range (0 gives a subnormal)."""
    exponent = min(max(exponent, 0), 254)
    return pack(rng.getrandbits(1), exponent, rng.getrandbits(23))


def product_exponent(a, b):
    return ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127


def random_float_case(rng):
    op = rng.choice([fp32.FFMA, fp32.FFMA, fp32.FFMA, fp32.FMUL, fp32.FADD])
    a = float_of_class(rng)
    b = float_of_class(rng)
    kind = rng.random()
    if op == fp32.FADD:
        # addends within a few binades of each other cancel and round most
        if kind < 0.6:
            b = float_near(rng, ((a >> 23) & 0xFF) + rng.randint(-30, 30))
        return op, a, b, rng.getrandbits(32)
    if kind < 0.35:
        c = float_of_class(rng)
    elif kind < 0.8:
        # addend placed around the product, over the whole alignment range
        c = float_near(rng, product_exponent(a, b) + rng.randint(-80, 80))
    else:
        # addend cancelling the rounded product, a few units away
        rounded = fp32.fmul(a, b)
        if (rounded >> 23) & 0xFF == 0xFF:
            c = float_of_class(rng)
        else:
            c = ((rounded ^ 0x80000000) + rng.randint(-3, 3)) & 0xFFFFFFFF
    return op, a, b, c


def directed_float_cases(rng):
    cases = []

    # every pairing of the edge values
    for a in FLOAT_EDGES:
        for b in FLOAT_EDGES:
            cases.append((fp32.FMUL, a, b, rng.getrandbits(32)))
            cases.append((fp32.FADD, a, b, rng.getrandbits(32)))
            for c in FLOAT_EDGES:
                cases.append((fp32.FFMA, a, b, c))

    # x + (-x), x * 0 and 0 + 0 with random finite x
    for _ in range(200):
        x = float_of_class(rng) & 0x7FFFFFFF
        if (x >> 23) == 0xFF:
            continue
        cases.append((fp32.FADD, x, x ^ 0x80000000, 0))
        cases.append((fp32.FADD, x ^ 0x80000000, x, 0))
        cases.append((fp32.FMUL, x | (rng.getrandbits(1) << 31), rng.choice([POS_ZERO, NEG_ZERO]), 0))
        cases.append((fp32.FFMA, x, ONE, x ^ 0x80000000))
        cases.append((fp32.FFMA, x, rng.choice([POS_ZERO, NEG_ZERO]),
                      rng.choice([POS_ZERO, NEG_ZERO])))

    # ties to even: the addend is an odd multiple of half a unit in the last place
    for _ in range(2000):
        exponent = rng.randint(2, 253)
        a = pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
        half_units = 2 * rng.randint(0, 7) + 1
        shift = (half_units).bit_length() - 1
        b_exponent = exponent - 24 + shift
        if b_exponent < 1:
            continue
        fraction = (half_units << (23 - shift)) & 0x7FFFFF
        b = pack(rng.getrandbits(1), b_exponent, fraction)
        cases.append((fp32.FADD, a, b, 0))

    # ties from exact products: (1 + 2^-k) squared lands between two values
    for k in range(1, 24):
        x = pack(0, 127, 1 << (23 - k))
        for c in (POS_ZERO, NEG_ZERO, 0x34000000, 0xB4000000, 0x33800000, 0xB3800000):
            cases.append((fp32.FFMA, x, x, c))
            cases.append((fp32.FFMA, x | 0x80000000, x, c))

    # subnormal products and sums
    for _ in range(3000):
        a = float_near(rng, rng.randint(0, 60))
        b = float_near(rng, rng.randint(0, 127) + (1 if rng.random() < 0.5 else 60))
        c = float_near(rng, rng.choice([0, 0, rng.randint(1, 30)]))
        cases.append((fp32.FFMA, a, b, c))
        cases.append((fp32.FMUL, a, b, 0))
        cases.append((fp32.FADD, c, float_near(rng, rng.randint(0, 3)), 0))

    # A subnormal factor with few bits leaves the product short, so an addend just below it
    # reaches the bottom of the sum and decides the rounding there.
    for _ in range(6000):
        a = pack(rng.getrandbits(1), 0, rng.choice([1, 2, 3, rng.randint(1, 15), rng.getrandbits(8) | 1]))
        b = pack(rng.getrandbits(1), rng.randint(1, 254),
                 rng.choice([0, rng.getrandbits(23), rng.getrandbits(3) << 20, 0x7FFFFF]))
        rounded = fp32.fmul(a, b)
        c = float_near(rng, max((rounded >> 23) & 0xFF, 1) + rng.randint(-30, 3))
        cases.append((fp32.FFMA, a, b, c))
        cases.append((fp32.FFMA, b, a, c))

    # The same with a product of exactly 2^23 units and the addend's lowest set bit stepped
    # through the bottom of the sum, where a halfway case turns on the last bit.
    for distance in range(30):
        for low_bit in range(24):
            for _ in range(4):
                b_exponent = rng.randint(150 + distance, 254)
                b = pack(rng.getrandbits(1), b_exponent, rng.choice([0, 0, 1, 2, 3]))
                a = pack(rng.getrandbits(1), 0, 1)
                c_exponent = b_exponent - 149 - distance
                fraction = ((rng.getrandbits(23) >> low_bit) << low_bit) | (1 << low_bit)
                c = pack(rng.getrandbits(1), c_exponent, fraction & 0x7FFFFF)
                cases.append((fp32.FFMA, a, b, c))

    # overflow, and underflow to zero
    for _ in range(1000):
        a = float_near(rng, rng.randint(200, 254))
        b = float_near(rng, rng.randint(100, 180))
        cases.append((fp32.FMUL, a, b, 0))
        cases.append((fp32.FFMA, a, b, float_near(rng, rng.randint(240, 254))))
        tiny_a = float_near(rng, rng.randint(0, 40))
        tiny_b = float_near(rng, rng.randint(0, 60))
        cases.append((fp32.FMUL, tiny_a, tiny_b, 0))
        cases.append((fp32.FFMA, tiny_a, tiny_b, rng.choice([POS_ZERO, NEG_ZERO])))
    for x in (0x00000001, 0x00000003, 0x80000001, 0x00000002):
        for y in (0x3F000000, 0x3F400000, 0x3E800000, 0xBF000000, 0xBF400000):
            cases.append((fp32.FMUL, x, y, 0))
    cases.append((fp32.FADD, MAX_NORMAL, 0x73000000, 0))
    cases.append((fp32.FADD, MAX_NORMAL, 0x72800000, 0))
    cases.append((fp32.FADD, MAX_NORMAL, 0x72FFFFFF, 0))

    # products far below, beside and above the addend, with the addend a power of two
    for distance in range(-40, 110):
        for _ in range(12):
            c_exponent = rng.randint(30, 220)
            c = pack(rng.getrandbits(1), c_exponent, rng.choice([0, 0, rng.getrandbits(23)]))
            a_exponent = rng.randint(max(1, c_exponent - distance - 120), 254)
            b_exponent = c_exponent - distance - a_exponent + 127
            if not 0 <= b_exponent <= 254:
                continue
            a = pack(rng.getrandbits(1), a_exponent, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), b_exponent, rng.getrandbits(23))
            cases.append((fp32.FFMA, a, b, c))

    # cancellation: the addend is minus the rounded product, so the result is its rounding error
    for _ in range(5000):
        a = float_near(rng, rng.randint(1, 254))
        b = float_near(rng, 254 - ((a >> 23) & 0xFF) + rng.randint(-20, 20))
        rounded = fp32.fmul(a, b)
        if (rounded >> 23) & 0xFF == 0xFF:
            continue
        cases.append((fp32.FFMA, a, b, rounded ^ 0x80000000))

    return cases


def integer_cases(rng):
    cases = []
    for op in fp32.INTEGER_OPS:
        for a in INTEGER_EDGES:
            for b in INTEGER_EDGES:
                cases.append((op, a, b, rng.getrandbits(32)))
    for _ in range(RANDOM_INTEGER):
        op = rng.choice(fp32.INTEGER_OPS)
        a = rng.getrandbits(32)
        b = rng.choice([rng.getrandbits(32), a, a + rng.randint(-2, 2), rng.getrandbits(6)])
        cases.append((op, a, b & 0xFFFFFFFF, rng.getrandbits(32)))
    for op in RESERVED_OPS:
        for _ in range(20):
            cases.append((op, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('-o', '--output', default=str(ROOT / 'tests' / 'cases' / 'lane_vectors.hex'))
    args = parser.parse_args()

    rng = random.Random(SEED)
    cases = directed_float_cases(rng)
    cases += [random_float_case(rng) for _ in range(RANDOM_FLOAT)]
    cases += integer_cases(rng)

    # mixed order, so the two units alternate at the result register
    rng.shuffle(cases)

    with open(args.output, 'w') as out:
        out.write('// generated by tests/lane/gen_vectors.py from model/fp32.py; do not edit\n')
        out.write('// opcode a b c expected\n')
        for op, a, b, c in cases:
            expected = fp32.lane(op, a, b, c)
            out.write('%02x %08x %08x %08x %08x\n' % (op, a, b, c, expected))


if __name__ == '__main__':
    main()
