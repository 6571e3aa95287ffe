"""Pose filter program"""

from rpe_model.arith import q16
from rpe_model.config import InertialSample, PoseSettings
from rpe_model.pose import ONE, PoseState, measure, run_update, solve
from rpe_model.arith import DivisionFlag
from rpe_model.residual import Accumulators, PassSums

SETTINGS = PoseSettings(minimum_points=64, open_count=3, minimum_pivot=q16(0.01))


def sums(n, g2, g1, gr, r1):
    accumulators = Accumulators()
    accumulators.n, accumulators.g2, accumulators.g1 = n, g2, g1
    accumulators.gr, accumulators.r1 = gr, r1
    return accumulators


def diagonal_system():
    # N00 = 1, N01 = N02 = N12 = 0, b = (0.5, 0.25, -0.125)
    rail_a = sums(100, 100 * ONE, 0, -100 * 32768, 3200)
    rail_b = sums(100, 100 * ONE, 0, 100 * 32768, 9600)
    return [rail_a, rail_b]


def test_diagonal_system_solves_exactly():
    innovations, roll, _ = solve(diagonal_system(), [True, True], SETTINGS, DivisionFlag())
    assert innovations == [32768, 16384, -8192]
    assert roll


def test_coupled_system_hand_checked():
    # N00 = 2, N01 = 0.5, b0 = 1, b1 = 0.5: l10 = 0.25, a11 = 0.875, c1 = 0.25,
    # d1 = rnd(16384*65536/57344) = 18725, d0 = rnd((65536 - 9363)*65536/131072) = 28087
    rail_a = sums(100, 200 * ONE, -12800, -100 * ONE, 12800)
    rail_b = sums(100, 200 * ONE, 12800, 100 * ONE, 12800)
    innovations, roll, terms = solve([rail_a, rail_b], [True, True], SETTINGS, DivisionFlag())
    assert (terms["n00"], terms["n01"], terms["n02"], terms["n12"]) == (2 * ONE, 32768, 0, 0)
    assert (terms["b0"], terms["b1"], terms["b2"]) == (ONE, 32768, 0)
    assert terms["p1"] == 57344
    assert innovations == [28087, 18725, 0]


def test_update_and_predict_from_the_reset_state():
    state = PoseState()
    settings = PoseSettings(minimum_points=64, minimum_pivot=q16(0.01))
    result = run_update(state, diagonal_system(), [True, True], settings,
                        InertialSample((0, 0, 0), 0), [3277, 3277])
    assert result.updated == [True, True, True]
    assert result.estimated == [32768, 16384, -8192]
    assert result.estimated_offsets == [(128, 32), (-128, 96)]
    assert state.p00 == [ONE] * 3 and state.p01 == [ONE] * 3 and state.p11 == [ONE] * 3
    assert result.shifts == [0, 0]
    assert state.misses == 0


def test_predict_moves_offsets_and_gives_the_shift():
    state = PoseState()
    settings = PoseSettings(minimum_points=64, minimum_pivot=q16(0.01))
    sample = InertialSample((0, q16(0.5), 0), q16(178.0))
    result = run_update(state, diagonal_system(), [True, True], settings, sample, [3277, 3277])
    assert state.x[1] == 16384 + 32768
    # D = 0.5 mm, shift = rnd(32768*3277/2^18) = rnd(409.625)
    assert result.shifts == [410, 410]
    assert result.predicted_offsets[0] == (128, 160)


def test_too_few_points_fail_and_count_a_miss():
    state = PoseState()
    state.misses = 254
    small = [sums(30, 30 * ONE, 0, 0, 0), sums(30, 30 * ONE, 0, 0, 0)]
    result = run_update(state, small, [True, True], SETTINGS, InertialSample(), [0, 0])
    assert result.updated == [False, False, False]
    assert state.misses == 255
    run_update(state, small, [True, True], SETTINGS, InertialSample(), [0, 0])
    assert state.misses == 255


def test_one_rail_leaves_roll_not_updated():
    rail_a = sums(100, 100 * ONE, 0, 0, 100 * 64)
    innovations, roll, terms = solve([rail_a, Accumulators()], [True, False], SETTINGS,
                                     DivisionFlag())
    assert terms["n12"] == ONE
    assert terms["p2"] == 0 and not roll
    assert innovations[2] == 0


def test_small_pivot_fails_the_update():
    flat = [sums(100, 0, 0, 0, 0), sums(100, 0, 0, 0, 0)]
    innovations, _, _ = solve(flat, [True, True], SETTINGS, DivisionFlag())
    assert innovations is None


def test_zero_pivot_with_zero_minimum_sets_the_division_flag():
    flat = [sums(100, 0, 0, 0, 0), sums(100, 0, 0, 0, 0)]
    flag = DivisionFlag()
    innovations, _, _ = solve(flat, [True, True], PoseSettings(minimum_points=1), flag)
    assert flag.raised
    assert innovations == [0, 0, 0]


def test_absent_rail_counts_as_zero():
    rails = diagonal_system()
    result = run_update(PoseState(), rails, [True, False], SETTINGS, InertialSample(), [0, 0])
    assert result.counts == (100, 0)


def test_measurement_figures():
    crown = PassSums()
    crown.crown_sum, crown.crown_count = -300, 100
    crown.lateral_sum, crown.lateral_count = 9200 * 4 + 2, 4
    empty = PassSums()
    figures = measure([crown, empty], [9216, 9216], q16(1506.0), q16(178.0), q16(1.0))
    assert figures.vertical_wear == [3, None]
    assert figures.lateral_wear == [9216 - 9201, None]
    assert not figures.gauge_valid and figures.gauge == 0
    assert figures.cant == q16(180.0)
    both = measure([crown, crown], [9216, 9216], q16(1506.0), 0, 0)
    assert both.gauge_valid
    assert both.gauge == q16(1506.0) - 2 * 9201 * 256
