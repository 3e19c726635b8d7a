"""Rounding and saturation shared by every stage of the model."""


def round_shift(value, shift):
    """Drop `shift` fraction bits of an integer, rounding to nearest, ties away from zero."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def round_div(numerator, denominator):
    """Integer quotient rounded to nearest, ties away from zero."""
    if denominator == 0:
        raise ZeroDivisionError("round_div by zero")
    negative = (numerator < 0) != (denominator < 0)
    n = abs(numerator)
    d = abs(denominator)
    q = (2 * n + d) // (2 * d)
    return -q if negative else q


def saturate_signed(value, bits):
    """Clamp to a two's-complement range of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    """Clamp to [0, 2**bits - 1]."""
    return max(0, min((1 << bits) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, bits):
    """Two's-complement bit pattern of `value` in `bits` bits."""
    return value & ((1 << bits) - 1)


def to_signed(pattern, bits):
    """Value of a `bits`-bit two's-complement pattern."""
    pattern &= (1 << bits) - 1
    if pattern >> (bits - 1):
        return pattern - (1 << bits)
    return pattern
