"""Stripe front end"""

import numpy as np

from rpe_model.front_end import Peak, frame_peaks, row_peaks
from rpe_model.pixels import FrameDescriptor, Spot, noise, pixel, render, spot


def hand_row():
    pixels = [10] * 512
    pixels[100:105] = [30, 50, 90, 50, 30]
    pixels[300:303] = [40, 40, 40]
    return pixels


def test_maxima_and_sums_on_a_hand_made_row():
    # background 20: a = 10 30 70 30 10 around x = 102, a = 20 20 20 at 300..302
    peaks = row_peaks(hand_row(), 20)
    assert peaks[0] == Peak(102, (30 + 140 + 30 + 2) >> 2, 150, 0)
    # plateau: v[300] = (0 + 40 + 20 + 2) >> 2 = 15, v[301] = 20, v[302] = 15
    assert peaks[1] == Peak(301, 20, 60, 0)
    assert len(peaks) == 2


def test_plateau_marks_its_leftmost_pixel():
    pixels = [0] * 512
    pixels[200:206] = [50] * 6
    peaks = row_peaks(pixels, 10)
    assert [peak.x for peak in peaks] == [201]
    assert peaks[0].intensity == 40
    assert peaks[0].s0 == 200
    assert peaks[0].s1 == -1 * 40 + 1 * 40 + 2 * 40 + 3 * 40


def test_asymmetric_sums():
    pixels = [0] * 512
    pixels[50:54] = [20, 60, 40, 30]
    peaks = row_peaks(pixels, 10)
    # a = 10 50 30 20 at 50..53, maximum at 51
    assert peaks == [Peak(51, (10 + 100 + 30 + 2) >> 2, 110, -10 + 30 + 2 * 20)]


def test_short_row_counts_missing_pixels_as_zero():
    pixels = [0] * 512
    pixels[254:259] = [100] * 5
    full = row_peaks(pixels, 0)
    short = row_peaks(pixels, 0, delivered=256)
    assert [peak.x for peak in full] == [255]
    # v[254] = v[255] = 75 once pixels 256 on are missing, so the plateau starts at 254
    assert short == [Peak(254, (0 + 200 + 100 + 2) >> 2, 200, 100)]


def test_edge_pixels_see_zero_outside_the_row():
    pixels = [0] * 512
    pixels[0] = 80
    peaks = row_peaks(pixels, 0)
    assert peaks == [Peak(0, (0 + 160 + 0 + 2) >> 2, 80, 0)]


def test_frame_and_row_versions_agree():
    stripe = [Spot(64 * (100 + row % 300) + row % 64, 120 + row % 100, 3) for row in range(512)]
    reflection = [Spot(64 * 40 + 17, 200, 2) if row % 5 == 0 else Spot() for row in range(512)]
    descriptor = FrameDescriptor(0x1234567, 0x3F, stripe, reflection)
    pixels = render(descriptor)
    peaks = frame_peaks(pixels, 24)
    for row in (0, 1, 77, 255, 511):
        assert peaks[row] == row_peaks([int(value) for value in pixels[row]], 24)


def test_rendering_matches_the_formula():
    stripe = [Spot(64 * 300 + 13, 150, 3)] * 512
    reflection = [Spot(64 * 290, 250, 2)] * 512
    descriptor = FrameDescriptor(99, 0x0F, stripe, reflection)
    pixels = render(descriptor)
    for x, row in ((0, 0), (299, 5), (300, 400), (301, 511), (289, 17), (511, 3)):
        assert pixels[row, x] == pixel(descriptor, x, row)
    assert noise(0, 0, 0, 0xFF) == 0
    assert spot(300, 64 * 300, 150, 0) == 0
    assert spot(301, 64 * 300, 150, 3) == 100
    assert pixels.dtype == np.int64
