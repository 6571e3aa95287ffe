"""Residual unit"""

from rpe_model.config import RailSettings
from rpe_model.residual import Accumulators, PassSums, residual, second_pass

SETTINGS = RailSettings(enable=1, row_origin=-8448, row_pitch=51, column_origin=-8192,
                        column_pitch=20, profile_origin=-12288, pitch_shift=6,
                        outlier_gate=768, crown_low=-3840, crown_high=3840, gauge_band=512)


def profile_with(index, height, step):
    points = [(0, 0)] * 512
    points[index] = (height, step)
    return points


def test_hand_computed_point():
    # u = -8448 + 200*51 = 1752, w = -8192 + 25600*20/64 = -192
    # y = 1701, z = -166, t = 13989, i = 218, f = 37
    result = residual(200, 25600, SETTINGS, (51, -26), profile_with(218, -100, -30))
    assert (result.y, result.z) == (1701, -166)
    # zd = -100 + rnd(-30*37/64) = -100 - 17
    assert result.e == -166 + 117
    assert result.g == -120
    assert not result.outlier and result.in_range


def test_interpolation_rounds_half_away_from_zero():
    # -32*37/64 = -18.5 gives -19
    result = residual(200, 25600, SETTINGS, (51, -26), profile_with(218, -100, -32))
    assert result.e == -166 - (-100 - 19)
    assert result.g == -128


def test_outlier_gate_is_exclusive():
    inside = residual(200, 25600, SETTINGS, (51, -26), profile_with(218, -166 - 768 + 17, -30))
    outside = residual(200, 25600, SETTINGS, (51, -26), profile_with(218, -166 - 769 + 17, -30))
    assert inside.e == 768 and not inside.outlier
    assert outside.e == 769 and outside.outlier


def test_ungated_point_is_an_outlier_only_out_of_range():
    far = residual(200, 25600, SETTINGS, (51, -26), profile_with(218, -166 - 5000 + 17, -30),
                   gated=False)
    assert far.e == 5000 and not far.outlier
    below = residual(0, 25600, SETTINGS, (4000, 0), profile_with(0, 0, 0), gated=False)
    assert below.outlier and not below.in_range


def test_out_of_range_points_are_outliers():
    below = residual(0, 25600, SETTINGS, (4000, 0), profile_with(0, 0, 0))
    above = residual(511, 25600, SETTINGS, (-3000, 0), profile_with(0, 0, 0))
    assert below.outlier and not below.in_range
    assert above.outlier and not above.in_range


def test_pitch_shift_limits_and_slope_saturation():
    flat = RailSettings(row_origin=0, row_pitch=0, column_origin=0, column_pitch=64,
                        profile_origin=0, pitch_shift=0, outlier_gate=0xFFFF)
    result = residual(0, 64 * 10, flat, (0, 0), profile_with(0, 5, 200))
    assert result.g == 32767
    assert result.e == 640 - 5
    coarse = RailSettings(row_origin=300, row_pitch=0, column_origin=0, column_pitch=64,
                          profile_origin=0, pitch_shift=8, outlier_gate=0xFFFF)
    result = residual(0, 0, coarse, (0, 0), profile_with(1, 10, 100))
    # t = 300, i = 1, f = 44, zd = 10 + rnd(100*44/256) = 10 + 17
    assert result.e == -27 and result.g == 100


def test_coordinates_saturate():
    wide = RailSettings(row_origin=32000, row_pitch=100, column_origin=0, column_pitch=64,
                        profile_origin=-32768, pitch_shift=8, outlier_gate=0xFFFF)
    result = residual(511, 0, wide, (-30000, 0), [(0, 0)] * 512)
    assert result.y == 32767


def test_accumulators_and_second_pass_sums():
    accumulators = Accumulators()
    result = residual(200, 25600, SETTINGS, (51, -26), profile_with(218, -100, -30))
    accumulators.add(result)
    accumulators.add(result)
    assert (accumulators.n, accumulators.g1, accumulators.r1) == (2, -240, -98)
    assert accumulators.g2 == 2 * 120 * 120 and accumulators.gr == 2 * 120 * 49

    words = [0] * 512
    words[200] = (1 << 31) | (1 << 30) | 25600
    sums = second_pass(words, SETTINGS, (51, -26), profile_with(218, -100, -30))
    assert isinstance(sums, PassSums)
    assert (sums.crown_count, sums.crown_sum) == (1, -49)
    assert sums.lateral_count == 0
