#!/usr/bin/env python3
"""Checks the BF16 add against exact rational arithmetic, and that the check catches a wrong rounding."""

import argparse
import random
import sys
from fractions import Fraction

import bf16

SMALLEST_SUBNORMAL = Fraction(1, 2 ** 133)
SMALLEST_NORMAL = Fraction(1, 2 ** 126)
LARGEST = Fraction(255, 128) * 2 ** 127
OVERFLOW = Fraction(511, 256) * 2 ** 127


def exact_value(bits):
    sign, exponent, fraction = bf16.fields(bits)
    if exponent == 0:
        magnitude = fraction * SMALLEST_SUBNORMAL
    else:
        magnitude = Fraction(128 + fraction, 128) * Fraction(2) ** (exponent - 127)
    return -magnitude if sign else magnitude


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def encode(magnitude, sign):
    """Bit pattern of a magnitude that is a BF16 value."""
    if magnitude < SMALLEST_NORMAL:
        steps = magnitude / SMALLEST_SUBNORMAL
        assert steps.denominator == 1
        return (sign << 15) | int(steps)
    exponent = floor_log2(magnitude)
    steps = magnitude / Fraction(2) ** (exponent - 7)
    assert steps.denominator == 1 and 128 <= steps < 256
    return (sign << 15) | ((exponent + 127) << 7) | (int(steps) - 128)


def round_exact(value):
    """Nearest BF16 to a nonzero rational, ties to even."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude >= OVERFLOW:
        return (sign << 15) | 0x7F80
    if magnitude < SMALLEST_NORMAL:
        quantum = SMALLEST_SUBNORMAL
    else:
        quantum = Fraction(2) ** (floor_log2(magnitude) - 7)
    steps = magnitude / quantum
    whole = steps.numerator // steps.denominator
    remainder = steps - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return encode(whole * quantum, sign)


def reference_add(a, b):
    if bf16.is_nan(a) or bf16.is_nan(b):
        return bf16.CANONICAL_NAN
    if bf16.is_infinity(a) or bf16.is_infinity(b):
        if bf16.is_infinity(a) and bf16.is_infinity(b) and (a >> 15) != (b >> 15):
            return bf16.CANONICAL_NAN
        return a if bf16.is_infinity(a) else b
    total = exact_value(a) + exact_value(b)
    if total == 0:
        both_negative = (a >> 15) and (b >> 15)
        return bf16.NEGATIVE_ZERO if both_negative else bf16.POSITIVE_ZERO
    return round_exact(total)


def corner_values():
    values = {0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F, 0x0080, 0x8080, 0x00FF, 0x0040,
              0x7F7F, 0xFF7F, 0x7F7E, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0xFFFF,
              0x3F80, 0xBF80, 0x3F81, 0xBF81, 0x3FFF, 0x4000, 0xC000, 0x3B80, 0x3B00, 0x3C00,
              0x3F7F, 0xBF7F, 0x4080, 0x4300, 0xC300, 0x3780}
    for exponent in (1, 2, 8, 120, 126, 127, 128, 135, 253, 254):
        for fraction in (0x00, 0x01, 0x40, 0x7F):
            values.add((exponent << 7) | fraction)
            values.add(0x8000 | (exponent << 7) | fraction)
    return sorted(values)


def tie_pairs(rng, count):
    """Pairs whose exact sum lies halfway between two BF16 values."""
    pairs = []
    for _ in range(count):
        exponent = rng.randint(2, 250)
        big = (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)
        small_exponent = exponent - 8
        small = ((big >> 15) << 15) | (small_exponent << 7)
        pairs.append((big, small))
        pairs.append((big, small ^ 0x8000))
    return pairs


def operand_pairs(seed, random_count):
    rng = random.Random(seed)
    corners = corner_values()
    pairs = [(a, b) for a in corners for b in corners]
    pairs += tie_pairs(rng, 2000)
    for _ in range(random_count):
        pairs.append((rng.getrandbits(16), rng.getrandbits(16)))
    for _ in range(random_count):
        exponent = rng.randint(0, 20)
        a = (rng.getrandbits(1) << 15) | (rng.randint(0, 12) << 7) | rng.getrandbits(7)
        b = (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)
        pairs.append((a, b))
    for _ in range(random_count):
        exponent = rng.randint(100, 150)
        a = (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)
        b = (rng.getrandbits(1) << 15) | ((exponent + rng.randint(-9, 9)) << 7) | rng.getrandbits(7)
        pairs.append((a, b))
    return pairs


def mismatches(pairs):
    found = []
    for a, b in pairs:
        expected = reference_add(a, b)
        got = bf16.add(a, b)
        if got != expected:
            found.append((a, b, got, expected))
    return found


def round_half_up(significand):
    """Planted fault: ties round away from zero instead of to even."""
    kept = significand >> 3
    if (significand >> 2) & 1:
        kept += 1
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=5000)
    parser.add_argument("--planted-only", action="store_true", help="run only the planted wrong rounding, which must fail")
    arguments = parser.parse_args()
    pairs = operand_pairs(arguments.seed, arguments.count)

    failed = False
    if not arguments.planted_only:
        found = mismatches(pairs)
        print(f"model against exact arithmetic: {len(pairs)} pairs, {len(found)} mismatches")
        for a, b, got, expected in found[:10]:
            print(f"  {a:04x} + {b:04x}: model {got:04x}, exact {expected:04x}")
        failed |= bool(found)

    correct = bf16.round_nearest_even
    bf16.round_nearest_even = round_half_up
    try:
        found = mismatches(pairs)
    finally:
        bf16.round_nearest_even = correct
    print(f"planted rounding fault (ties away from zero): {len(found)} mismatches")
    for a, b, got, expected in found[:3]:
        print(f"  {a:04x} + {b:04x}: faulty model {got:04x}, exact {expected:04x}")
    if arguments.planted_only:
        print("FAIL" if found else "PASS")
        return 1 if found else 0
    if not found:
        print("the check missed the planted fault")
        failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
