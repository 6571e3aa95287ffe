"""Rounding and saturation helpers"""

import pytest

from rpe_model.arith import (DivisionFlag, divide, round_divide, round_shift, saturate,
                             saturate_unsigned)


@pytest.mark.parametrize("numerator, divisor, quotient", [
    (5, 2, 3), (-5, 2, -3), (5, -2, -3), (-5, -2, 3),
    (7, 2, 4), (-7, 2, -4), (1, 3, 0), (2, 3, 1), (-2, 3, -1),
    (0, 7, 0), (3, 4, 1), (-3, 4, -1), (1, 4, 0), (-1, 4, 0),
])
def test_round_divide_half_away_from_zero(numerator, divisor, quotient):
    assert round_divide(numerator, divisor) == quotient


@pytest.mark.parametrize("value, shift, result", [
    (0x180, 8, 2), (-0x180, 8, -2), (0x17F, 8, 1), (-0x17F, 8, -1), (0x80, 8, 1),
    (-0x80, 8, -1), (0x7F, 8, 0), (5, 0, 5), (96, 6, 2), (-96, 6, -2),
])
def test_round_shift(value, shift, result):
    assert round_shift(value, shift) == result


def test_saturation_at_every_width():
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert saturate(1 << 40, 32) == (1 << 31) - 1
    assert saturate(-(1 << 40), 32) == -(1 << 31)
    assert saturate(-5, 16) == -5
    assert saturate_unsigned(-3, 16) == 0
    assert saturate_unsigned(70000, 16) == 65535


def test_divide_saturates_after_rounding():
    flag = DivisionFlag()
    assert divide(1 << 40, 3, 32, flag) == (1 << 31) - 1
    assert divide(-(1 << 40), 3, 32, flag) == -(1 << 31)
    assert not flag.raised


@pytest.mark.parametrize("numerator, result", [(5, (1 << 31) - 1), (-5, -(1 << 31)), (0, 0)])
def test_zero_divisor_gives_largest_quotient_and_sets_flag(numerator, result):
    flag = DivisionFlag()
    assert divide(numerator, 0, 32, flag) == result
    assert flag.raised


def test_round_divide_refuses_zero_divisor():
    with pytest.raises(ZeroDivisionError):
        round_divide(1, 0)
