"""BF16 addition as the port's add stage performs it, bit-exact."""

# Quiet NaN that every NaN result carries. The bench holds the same value
# as CANONICAL_NAN in its package, so a change is made in both places.
CANONICAL_NAN = 0x7FC0

POSITIVE_ZERO = 0x0000
NEGATIVE_ZERO = 0x8000


def fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def is_nan(value):
    _, exponent, fraction = fields(value)
    return exponent == 0xFF and fraction != 0


def is_infinity(value):
    _, exponent, fraction = fields(value)
    return exponent == 0xFF and fraction == 0


def round_nearest_even(significand):
    """Drop the three low bits (guard, round, sticky) of significand, rounding to nearest, ties to even."""
    kept = significand >> 3
    guard = (significand >> 2) & 1
    rest = significand & 3
    if guard and (rest or (kept & 1)):
        kept += 1
    return kept


def add(a, b):
    """a + b for two BF16 bit patterns, round to nearest even, subnormals kept."""
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else CANONICAL_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)

    # Subnormals have no hidden bit and the exponent of the smallest normal
    significand_a = (fraction_a | 0x80) if exponent_a else fraction_a
    significand_b = (fraction_b | 0x80) if exponent_b else fraction_b
    exponent_a = exponent_a or 1
    exponent_b = exponent_b or 1

    # Larger magnitude first
    if (exponent_b, significand_b) > (exponent_a, significand_a):
        sign_a, sign_b = sign_b, sign_a
        exponent_a, exponent_b = exponent_b, exponent_a
        significand_a, significand_b = significand_b, significand_a

    # Align with guard, round and sticky bits
    large = significand_a << 3
    small = significand_b << 3
    shift = exponent_a - exponent_b
    if shift >= 12:
        small = 1 if small else 0
    elif shift > 0:
        lost = small & ((1 << shift) - 1)
        small = (small >> shift) | (1 if lost else 0)

    if sign_a == sign_b:
        total = large + small
    else:
        total = large - small

    # Exact cancellation gives +0, except that -0 + -0 stays -0
    if total == 0:
        return NEGATIVE_ZERO if (sign_a and sign_b) else POSITIVE_ZERO

    # Normalize to a hidden bit at bit 10
    exponent = exponent_a
    if total >= 1 << 11:
        total = (total >> 1) | (total & 1)
        exponent += 1
    while total < (1 << 10) and exponent > 1:
        total <<= 1
        exponent -= 1

    significand = round_nearest_even(total)
    if significand >= 1 << 8:
        significand >>= 1
        exponent += 1

    if exponent >= 0xFF:
        return (sign_a << 15) | 0x7F80
    if significand < 0x80:
        exponent = 0
    return (sign_a << 15) | (exponent << 7) | (significand & 0x7F)
