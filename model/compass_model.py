import math

# WORD HELPERS

def to_signed(value, bits):
    """Interpret the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q, bits=12):
    """Pack signed I and Q into one word, I in the upper half."""
    mask = (1 << bits) - 1
    return ((i & mask) << bits) | (q & mask)


def unpack_iq(word, bits=12):
    """Split a word into signed I (upper half) and Q (lower half)."""
    return to_signed(word >> bits, bits), to_signed(word, bits)


def round_half_up(x):
    """Round a float to the nearest integer, halves away from zero."""
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


# PHASOR TABLE

def phasor(angle8):
    """Phasor word for an 8-bit angle: I = round(2047 cos), Q = -round(2047 sin)."""
    theta = 2 * math.pi * (angle8 & 0xFF) / 256
    return pack_iq(round_half_up(2047 * math.cos(theta)), -round_half_up(2047 * math.sin(theta)))
