"""Fixed-point helpers shared by the model."""


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def is_saturated(value, bits):
    return value != saturate(value, bits)


def x10(value):
    return min(511, max(-511, round_shift(value, 6)))


def to_hex(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def from_hex(text, bits):
    value = int(text, 16)
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value
