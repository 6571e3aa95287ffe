"""Rounding and saturation helpers"""


class DivisionFlag:
    """Sticky flag set by a division with a zero divisor."""

    def __init__(self):
        self.raised = False


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def saturate_unsigned(value, width):
    return min(max(value, 0), (1 << width) - 1)


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def round_divide(numerator, divisor):
    """Quotient rounded half away from zero, for a nonzero divisor."""
    if divisor == 0:
        raise ZeroDivisionError("round_divide needs a nonzero divisor")
    quotient = (2 * abs(numerator) + abs(divisor)) // (2 * abs(divisor))
    if (numerator < 0) != (divisor < 0):
        return -quotient
    return quotient


def round_shift(value, shift):
    """rnd(value / 2^shift), half away from zero."""
    if shift == 0:
        return value
    return round_divide(value, 1 << shift)


def divide(numerator, divisor, width, flag=None):
    """Rounded quotient saturated to a signed width, with the zero-divisor rule."""
    if divisor == 0:
        if flag is not None:
            flag.raised = True
        if numerator > 0:
            return (1 << (width - 1)) - 1
        if numerator < 0:
            return -(1 << (width - 1))
        return 0
    return saturate(round_divide(numerator, divisor), width)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def q16(millimetres):
    """Nearest Q16.16 value of a figure in mm."""
    return int(round(millimetres * 65536))


def q8(millimetres):
    """Nearest Q8.8 value of a figure in mm."""
    return int(round(millimetres * 256))
