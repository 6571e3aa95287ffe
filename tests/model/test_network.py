"""Candidate network and centroid divider"""

import pytest

from rpe_model.front_end import Peak
from rpe_model.network import centroid, passes, point_column, rank, select


def test_ranking_puts_the_lower_column_first_among_equals():
    peaks = [Peak(300, 90, 10, 0), Peak(100, 90, 10, 0), Peak(200, 120, 10, 0),
             Peak(50, 20, 10, 0), Peak(400, 90, 10, 0)]
    assert [peak.x for peak in rank(peaks, 4)] == [200, 100, 300, 400]
    assert [peak.x for peak in rank(peaks, 2)] == [200, 100]
    assert [peak.x for peak in rank(peaks, 6)] == [200, 100, 300, 400, 50]


def test_candidates_out_of_range_are_refused():
    with pytest.raises(ValueError):
        rank([], 7)


def test_gate_bounds_are_inclusive():
    peak = Peak(100, 50, 10, 0)
    assert passes(peak, None, 0)
    assert passes(peak, 64 * 100 + 64 * 5, 5)
    assert passes(peak, 64 * 100 - 64 * 5, 5)
    assert not passes(peak, 64 * 100 + 64 * 5 + 1, 5)


def test_selection_takes_the_first_passing_candidate():
    reflection = Peak(60, 230, 500, 0)
    stripe = Peak(110, 150, 400, 20)
    kept = rank([stripe, reflection], 4)
    assert select(kept, None, 10) is reflection
    assert select(kept, 64 * 112, 10) is stripe
    assert select(kept, 64 * 300, 10) is None


def test_candidate_outside_the_kept_ones_is_never_selected():
    peaks = [Peak(10, 200, 5, 0), Peak(20, 190, 5, 0), Peak(200, 100, 5, 0)]
    assert point_column(peaks, 64 * 200, 4, candidates=2) is None
    assert point_column(peaks, 64 * 200, 4, candidates=3) == 64 * 200


def test_centroid_rounds_half_away_from_zero():
    assert centroid(Peak(100, 50, 64, 1)) == 6401
    assert centroid(Peak(100, 50, 128, 1)) == 6401
    assert centroid(Peak(100, 50, 128, -1)) == 6399
    assert centroid(Peak(100, 50, 3, 1)) == 6400 + 21
    assert centroid(Peak(0, 50, 10, -30)) == 0
    assert centroid(Peak(100, 50, 0, 0)) is None
    assert centroid(None) is None
