#!/usr/bin/env python3
# FP32 reference arithmetic

import argparse
import random
import struct
import sys
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
MASK = 0xFFFFFFFF
POSITIVE_INF = 0x7F800000

ZERO = 0
FINITE = 1
INF = 2
NAN = 3


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Split a pattern into (kind, sign, significand, exponent) with value significand * 2**exponent.
# Subnormal inputs are read as zero of the same sign.
def _unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (NAN if fraction else INF, sign, 0, 0)
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, fraction | 0x800000, exponent - 150)


def _product(left, right):
    kind_l, sign_l, sig_l, exp_l = left
    kind_r, sign_r, sig_r, exp_r = right
    sign = sign_l ^ sign_r
    if kind_l == NAN or kind_r == NAN:
        return (NAN, 0, 0, 0)
    if kind_l == INF or kind_r == INF:
        if kind_l == ZERO or kind_r == ZERO:
            return (NAN, 0, 0, 0)
        return (INF, sign, 0, 0)
    if kind_l == ZERO or kind_r == ZERO:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, sig_l * sig_r, exp_l + exp_r)


# Round an exact nonzero value to 24 bits with unbounded exponent, then flush or overflow.
def _round(sign, significand, exponent):
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = significand << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# Return round(first + second) for two exact terms.
def _sum(first, second):
    kind_f, sign_f, sig_f, exp_f = first
    kind_s, sign_s, sig_s, exp_s = second

    # Apply the special rules
    if kind_f == NAN or kind_s == NAN:
        return CANONICAL_NAN
    if kind_f == INF and kind_s == INF:
        if sign_f != sign_s:
            return CANONICAL_NAN
        return (sign_f << 31) | POSITIVE_INF
    if kind_f == INF:
        return (sign_f << 31) | POSITIVE_INF
    if kind_s == INF:
        return (sign_s << 31) | POSITIVE_INF
    if kind_f == ZERO and kind_s == ZERO:
        return (sign_f & sign_s) << 31
    if kind_s == ZERO:
        return _round(sign_f, sig_f, exp_f)
    if kind_f == ZERO:
        return _round(sign_s, sig_s, exp_s)

    # Add exactly on a common exponent
    exponent = min(exp_f, exp_s)
    value_f = sig_f << (exp_f - exponent)
    value_s = sig_s << (exp_s - exponent)
    total = (-value_f if sign_f else value_f) + (-value_s if sign_s else value_s)
    if total == 0:
        return 0
    return _round(1 if total < 0 else 0, abs(total), exponent)


def fma(a, b, c):
    return _sum(_product(_unpack(a), _unpack(b)), _unpack(c))


def fma_sub(a, x, c):
    return fma(a ^ SIGN_BIT, x, c)


def add(a, b):
    return _sum(_unpack(a), _unpack(b))


# Self-test

def _bits(value):
    return from_float(value)


def directed_cases():
    one = 0x3F800000
    two = 0x40000000
    three = 0x40400000
    one_half = 0x3FC00000
    max_normal = 0x7F7FFFFF
    min_normal = 0x00800000
    negative_zero = SIGN_BIT
    inf = POSITIVE_INF
    negative_inf = SIGN_BIT | POSITIVE_INF
    one_ulp_up = 0x3F800001
    cases = [
        # Plain values
        ("add 1+2", add, (one, two), three),
        ("fma 1.5*2+0", fma, (one_half, two, 0), three),
        ("fma_sub 3-1.5*2", fma_sub, (one_half, two, three), 0),
        # Signed zeros
        ("add +0 + -0", add, (0, negative_zero), 0),
        ("add -0 + -0", add, (negative_zero, negative_zero), negative_zero),
        ("add +0 + +0", add, (0, 0), 0),
        ("add x - x", add, (one_half, one_half | SIGN_BIT), 0),
        ("add -x + x", add, (one_half | SIGN_BIT, one_half), 0),
        ("fma +0*1 + -0", fma, (0, one, negative_zero), 0),
        ("fma -1*+0 + -0", fma, (one | SIGN_BIT, 0, negative_zero), negative_zero),
        ("fma_sub -0 - +0*1", fma_sub, (0, one, negative_zero), negative_zero),
        ("fma_sub +0 - +0*1", fma_sub, (0, one, 0), 0),
        ("fma 1.5*2 - 3 cancels", fma, (one_half, two, three | SIGN_BIT), 0),
        ("fma -1.5*2 + 3 cancels", fma, (one_half | SIGN_BIT, two, three), 0),
        ("fma x*0 + 1", fma, (_bits(7.0), 0, one), one),
        # Subnormal inputs
        ("add subnormal + 0", add, (0x00000001, 0), 0),
        ("add -subnormal + -0", add, (0x80000001, negative_zero), negative_zero),
        ("add -subnormal + +0", add, (0x80000001, 0), 0),
        ("add subnormal + 1", add, (0x00400000, one), one),
        ("fma -subnormal*big + +0", fma, (0x807FFFFF, _bits(2.0 ** 100), 0), 0),
        ("fma -subnormal*big + -0", fma, (0x807FFFFF, _bits(2.0 ** 100), negative_zero), negative_zero),
        ("fma subnormal*-1 + -0", fma, (0x00000010, one | SIGN_BIT, negative_zero), negative_zero),
        ("fma subnormal*inf", fma, (0x00000001, inf, one), CANONICAL_NAN),
        # NaN and infinity
        ("add nan", add, (0x7F800001, one), CANONICAL_NAN),
        ("add negative qnan", add, (0xFFC00001, one), CANONICAL_NAN),
        ("add inf - inf", add, (inf, negative_inf), CANONICAL_NAN),
        ("add inf + inf", add, (inf, inf), inf),
        ("add -inf + 1", add, (negative_inf, one), negative_inf),
        ("fma inf*0", fma, (inf, 0, one), CANONICAL_NAN),
        ("fma 0*inf + nan", fma, (0, inf, 0x7FC12345), CANONICAL_NAN),
        ("fma 1*1 + nan", fma, (one, one, 0x7FFFFFFF), CANONICAL_NAN),
        ("fma inf*1 - inf", fma, (inf, one, negative_inf), CANONICAL_NAN),
        ("fma inf*-1 - inf", fma, (inf, one | SIGN_BIT, negative_inf), negative_inf),
        ("fma inf*2 + 3", fma, (inf, two, three), inf),
        ("fma inf*-2 + 3", fma, (inf, two | SIGN_BIT, three), negative_inf),
        ("fma big*big - inf", fma, (_bits(1e30), _bits(1e30), negative_inf), negative_inf),
        ("fma 1*1 + inf", fma, (one, one, inf), inf),
        ("fma_sub inf - inf*1", fma_sub, (inf, one, inf), CANONICAL_NAN),
        ("fma_sub inf - -inf*1", fma_sub, (negative_inf, one, inf), inf),
        # Rounding ties and sticky bits
        ("add 1 + half ulp, even", add, (one, _bits(2.0 ** -24)), one),
        ("add odd + half ulp", add, (one_ulp_up, _bits(2.0 ** -24)), 0x3F800002),
        ("add 1 + just over half", add, (one, _bits(2.0 ** -24 + 2.0 ** -47)), one_ulp_up),
        ("add 1 - quarter ulp", add, (one, _bits(-(2.0 ** -26))), one),
        ("add 1 - half below, even", add, (one, _bits(-(2.0 ** -25))), one),
        ("add 1 - over half below", add, (one, _bits(-(2.0 ** -25 + 2.0 ** -30))), 0x3F7FFFFF),
        ("add 1 + tiny", add, (one, _bits(2.0 ** -100)), one),
        ("add 1 - tiny", add, (one, _bits(-(2.0 ** -100))), one),
        ("fma tie to even in product", fma, (_bits(1 + 2.0 ** -12), _bits(1 + 2.0 ** -12), 0),
         _bits(1 + 2.0 ** -11)),
        ("fma tie broken by addend", fma,
         (_bits(1 + 2.0 ** -12), _bits(1 + 2.0 ** -12), _bits(2.0 ** -60)),
         _bits(1 + 2.0 ** -11 + 2.0 ** -23)),
        ("fma tie broken by negative addend", fma,
         (_bits(1 + 2.0 ** -12), _bits(1 + 2.0 ** -12), _bits(-(2.0 ** -60))),
         _bits(1 + 2.0 ** -11)),
        ("fma odd tie", fma, (_bits(1 + 2.0 ** -23), _bits(1 + 2.0 ** -1), 0),
         _bits(1.5 + 2.0 ** -22)),
        ("fma below half", fma, (one_ulp_up, one_ulp_up, 0), _bits(1 + 2.0 ** -22)),
        # Cancellation
        ("fma exact error of a square", fma, (one_ulp_up, one_ulp_up, _bits(-(1 + 2.0 ** -22))),
         _bits(2.0 ** -46)),
        ("fma_sub exact error of a square", fma_sub, (one_ulp_up, one_ulp_up, _bits(1 + 2.0 ** -22)),
         _bits(-(2.0 ** -46))),
        ("add one ulp apart", add, (one_ulp_up, one | SIGN_BIT), _bits(2.0 ** -23)),
        ("add across a binade", add, (one, 0xBF7FFFFF), _bits(2.0 ** -24)),
        ("fma product against addend", fma, (_bits(3.0), _bits(1.0 / 3.0), one | SIGN_BIT),
         _bits(2.0 ** -25)),
        # Overflow
        ("add max + max", add, (max_normal, max_normal), inf),
        ("add -max - max", add, (max_normal | SIGN_BIT, max_normal | SIGN_BIT), negative_inf),
        ("add max + half ulp", add, (max_normal, _bits(2.0 ** 103)), inf),
        ("add max + under half ulp", add, (max_normal, _bits(2.0 ** 102)), max_normal),
        ("fma big product overflows", fma, (_bits(2.0 ** 100), _bits(2.0 ** 100), one), inf),
        ("fma big product overflows negative", fma, (_bits(-(2.0 ** 100)), _bits(2.0 ** 100), one),
         negative_inf),
        ("fma big product comes back", fma, (_bits(2.0 ** 64), _bits(2.0 ** 64), max_normal | SIGN_BIT),
         _bits(2.0 ** 104)),
        # Underflow boundary
        ("fma smallest normal product", fma, (_bits(2.0 ** -63), _bits(2.0 ** -63), 0), min_normal),
        ("fma tiny product flushes", fma, (_bits(2.0 ** -70), _bits(2.0 ** -70), 0), 0),
        ("fma tiny negative product flushes", fma, (_bits(-(2.0 ** -70)), _bits(2.0 ** -70), 0),
         negative_zero),
        ("fma tiny negative product on -0", fma,
         (_bits(-(2.0 ** -70)), _bits(2.0 ** -70), negative_zero), negative_zero),
        ("fma rounds up to smallest normal", fma,
         (_bits(2.0 ** -75), _bits(-(2.0 ** -76)), min_normal), min_normal),
        ("fma just below smallest normal", fma,
         (_bits(2.0 ** -75), _bits(-(2.0 ** -75)), min_normal), 0),
        ("fma just below, negative", fma,
         (_bits(2.0 ** -75), _bits(2.0 ** -75), min_normal | SIGN_BIT), negative_zero),
        ("add difference below normal", add, (_bits(1.5 * 2.0 ** -126), min_normal | SIGN_BIT), 0),
        ("add negative difference below normal", add,
         (_bits(-1.5 * 2.0 ** -126), min_normal), negative_zero),
        ("add difference at normal", add, (_bits(2.0 ** -125), min_normal | SIGN_BIT), min_normal),
    ]
    return cases


# Round an exact rational to a pattern, independently of _round.
def _round_fraction(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = round(magnitude / Fraction(2) ** (exponent - 23))
    if scaled == 1 << 24:
        scaled >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | ((exponent + 127) << 23) | (scaled & 0x7FFFFF)


def _exact(bits):
    exponent = (bits >> 23) & 0xFF
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def _is_normal(bits):
    exponent = (bits >> 23) & 0xFF
    return 0 < exponent < 255


def _random_normal(generator, near=None, spread=30):
    sign = generator.getrandbits(1)
    if near is None:
        exponent = generator.randint(1, 254)
    else:
        exponent = min(254, max(1, near + generator.randint(-spread, spread)))
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


# Draw operand pairs: unrelated, near, adjacent exponents, and equal exponents of opposite sign.
def _random_pair(generator, index):
    a = _random_normal(generator)
    exponent = (a >> 23) & 0xFF
    mode = index % 4
    if mode == 0:
        b = _random_normal(generator)
    elif mode == 1:
        b = _random_normal(generator, exponent, 30)
    elif mode == 2:
        b = _random_normal(generator, exponent, 2)
    else:
        b = ((a & SIGN_BIT) ^ SIGN_BIT) | (exponent << 23) | generator.getrandbits(23)
    return a, b


def _selftest(count, seed):
    import numpy

    failures = 0

    cases = directed_cases()
    print(f"directed: {len(cases)} cases")
    for name, function, arguments, expected in cases:
        result = function(*arguments)
        if result != expected:
            failures += 1
            shown = ", ".join(f"{argument:08x}" for argument in arguments)
            print(f"  FAIL {name}: {function.__name__}({shown}) = {result:08x}, expected {expected:08x}")
    print(f"directed: {len(cases) - failures} of {len(cases)} passed")

    # Compare add with numpy where operands and result are normal
    generator = random.Random(seed)
    pairs = [_random_pair(generator, index) for index in range(count)]
    left = numpy.array([pair[0] for pair in pairs], numpy.uint32).view(numpy.float32)
    right = numpy.array([pair[1] for pair in pairs], numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        sums = (left + right).view(numpy.uint32).tolist()
    compared = 0
    add_failures = 0
    step = max(1, count // 4)
    for index, ((a, b), expected) in enumerate(zip(pairs, sums)):
        if _is_normal(expected):
            compared += 1
            result = add(a, b)
            if result != expected:
                add_failures += 1
                if add_failures <= 10:
                    print(f"  FAIL add({a:08x}, {b:08x}) = {result:08x}, numpy {expected:08x}")
        if (index + 1) % step == 0:
            print(f"random add: {index + 1} of {count} drawn, {compared} compared, {add_failures} failed")
    failures += add_failures

    # Compare fma with exact rational arithmetic
    fma_count = count // 4
    fma_failures = 0
    for index in range(fma_count):
        a = _random_normal(generator)
        b = _random_normal(generator, 254 - ((a >> 23) & 0xFF))
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        c = _random_normal(generator, min(254, max(1, product_exponent)))
        if index % 3 == 2:
            c = (fma(a, b, 0) ^ SIGN_BIT ^ generator.getrandbits(4)) & MASK
        expected = _round_fraction(_exact(a) * _exact(b) + _exact(c))
        result = fma(a, b, c)
        if result != expected:
            fma_failures += 1
            if fma_failures <= 10:
                print(f"  FAIL fma({a:08x}, {b:08x}, {c:08x}) = {result:08x}, exact {expected:08x}")
        if (index + 1) % max(1, fma_count // 2) == 0:
            print(f"random fma: {index + 1} of {fma_count} compared, {fma_failures} failed")
    failures += fma_failures

    if failures:
        print(f"FAIL: {failures} mismatches")
        return 1
    print("PASS: fp32 self-test")
    return 0


def main():
    parser = argparse.ArgumentParser(description="FP32 reference arithmetic")
    parser.add_argument("--selftest", action="store_true", help="run the directed and random checks")
    parser.add_argument("--count", type=int, default=200000, help="random additions to draw")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.selftest:
        return _selftest(arguments.count, arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
