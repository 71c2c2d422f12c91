"""Exact binary32 arithmetic and the integer lane operations, on 32-bit patterns."""

from fractions import Fraction

MASK = 0xFFFFFFFF
NAN = 0x7FFFFFFF
ONE = 0x3F800000
NEG_ZERO = 0x80000000

FFMA, FMUL, FADD = 0x00, 0x01, 0x02
IADD, ISUB, AND, OR, XOR, SHL, SHR, SAR = range(0x08, 0x10)
SEQ, SNE, SLT, SLE, SLTU, SLEU = range(0x10, 0x16)
MIN, MAX, MINU, MAXU = range(0x18, 0x1C)

INTEGER_OPS = (IADD, ISUB, AND, OR, XOR, SHL, SHR, SAR,
               SEQ, SNE, SLT, SLE, SLTU, SLEU, MIN, MAX, MINU, MAXU)
FLOAT_OPS = (FFMA, FMUL, FADD)


def decode(bits):
    """Classify a pattern as ('nan',), ('inf', sign), ('zero', sign) or ('finite', sign, value)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ('nan',) if fraction else ('inf', sign)
    if exponent == 0 and fraction == 0:
        return ('zero', sign)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return ('finite', sign, -magnitude if sign else magnitude)


def value(bits):
    """The exact value of a finite pattern (zeros give 0)."""
    kind = decode(bits)
    if kind[0] == 'finite':
        return kind[2]
    if kind[0] == 'zero':
        return Fraction(0)
    raise ValueError('not finite: %08x' % bits)


def _infinity(sign):
    return (sign << 31) | 0x7F800000


def floor_log2(magnitude):
    """The e with 2**e <= magnitude < 2**(e+1), for a positive Fraction."""
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    return e


def round_value(exact):
    """Round a nonzero exact value to binary32, nearest even."""
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    e = max(floor_log2(magnitude), -126)
    quantum = Fraction(2) ** (e - 23)
    scaled = magnitude / quantum
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1

    # a carry out of the significand moves up one binade
    if whole == 1 << 24:
        whole >>= 1
        e += 1
    if e > 127:
        return _infinity(sign)
    if whole < 1 << 23:
        return (sign << 31) | whole
    return (sign << 31) | ((e + 127) << 23) | (whole & 0x7FFFFF)


def fma(a, b, c):
    """a * b + c with one rounding."""
    a_kind, b_kind, c_kind = decode(a), decode(b), decode(c)
    if 'nan' in (a_kind[0], b_kind[0], c_kind[0]):
        return NAN

    # infinities
    product_sign = ((a >> 31) ^ (b >> 31)) & 1
    c_sign = (c >> 31) & 1
    if a_kind[0] == 'inf' or b_kind[0] == 'inf':
        if a_kind[0] == 'zero' or b_kind[0] == 'zero':
            return NAN
        if c_kind[0] == 'inf' and c_sign != product_sign:
            return NAN
        return _infinity(product_sign)
    if c_kind[0] == 'inf':
        return c & MASK

    # finite operands
    product = value(a) * value(b)
    exact = product + value(c)
    if exact == 0:
        # Only zero plus zero of one sign keeps that sign. Every other exact
        # zero is +0 under round to nearest.
        if product == 0 and c_kind[0] == 'zero' and product_sign == c_sign:
            return product_sign << 31
        return 0
    return round_value(exact)


def fmul(a, b):
    return fma(a, b, NEG_ZERO)


def fadd(a, b):
    return fma(a, ONE, b)


def signed(x):
    x &= MASK
    return x - (1 << 32) if x & 0x80000000 else x


def alu(op, a, b):
    """The integer unit's result. Reserved lane opcodes give 0."""
    a &= MASK
    b &= MASK
    shift = b & 31
    if op in FLOAT_OPS:
        raise ValueError('opcode %#x is a floating-point operation' % op)
    if op == IADD:
        return (a + b) & MASK
    if op == ISUB:
        return (a - b) & MASK
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    if op == SHL:
        return (a << shift) & MASK
    if op == SHR:
        return a >> shift
    if op == SAR:
        return (signed(a) >> shift) & MASK
    if op == SEQ:
        return int(a == b)
    if op == SNE:
        return int(a != b)
    if op == SLT:
        return int(signed(a) < signed(b))
    if op == SLE:
        return int(signed(a) <= signed(b))
    if op == SLTU:
        return int(a < b)
    if op == SLEU:
        return int(a <= b)
    if op == MIN:
        return a if signed(a) <= signed(b) else b
    if op == MAX:
        return a if signed(a) >= signed(b) else b
    if op == MINU:
        return min(a, b)
    if op == MAXU:
        return max(a, b)
    if 0 <= op <= 0x1F:
        return 0
    raise ValueError('opcode %#x is not a lane operation' % op)


def lane(op, a, b, c=0):
    """The lane result of any lane opcode (0x00 to 0x1F)."""
    if op == FFMA:
        return fma(a, b, c)
    if op == FMUL:
        return fmul(a, b)
    if op == FADD:
        return fadd(a, b)
    return alu(op, a, b)
