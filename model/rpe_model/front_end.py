"""Stripe front end"""

from collections import namedtuple

import numpy as np

Peak = namedtuple("Peak", "x intensity s0 s1")


def row_peaks(pixels, threshold, delivered=512):
    """Maxima of one row with their sums, from a list of 512 pixels."""
    def background(x):
        if x < 0 or x >= 512 or x >= delivered:
            return 0
        return max(pixels[x] - threshold, 0)

    def smooth(x):
        if x < 0 or x > 511:
            return 0
        return (background(x - 1) + 2 * background(x) + background(x + 1) + 2) >> 2

    peaks = []
    for x in range(delivered):
        value = smooth(x)
        if value >= 1 and value > smooth(x - 1) and value >= smooth(x + 1):
            s0 = sum(background(x + j) for j in range(-3, 4))
            s1 = sum(j * background(x + j) for j in range(-3, 4))
            peaks.append(Peak(x, value, s0, s1))
    return peaks


def frame_peaks(pixels, threshold):
    """Maxima of every row of a full frame, from a 512 x 512 array."""
    background = np.maximum(pixels.astype(np.int64) - threshold, 0)
    padded = np.pad(background, ((0, 0), (3, 3)))
    smooth = (padded[:, 2:-4] + 2 * padded[:, 3:-3] + padded[:, 4:-2] + 2) >> 2
    smooth_padded = np.pad(smooth, ((0, 0), (1, 1)))
    centre = smooth_padded[:, 1:-1]
    marked = (centre >= 1) & (centre > smooth_padded[:, :-2]) & (centre >= smooth_padded[:, 2:])
    s0 = np.zeros_like(background)
    s1 = np.zeros_like(background)
    for offset in range(-3, 4):
        shifted = padded[:, 3 + offset:3 + offset + 512]
        s0 += shifted
        s1 += offset * shifted
    result = [[] for _ in range(pixels.shape[0])]
    rows, columns = np.nonzero(marked)
    for row, x in zip(rows.tolist(), columns.tolist()):
        result[row].append(Peak(x, int(centre[row, x]), int(s0[row, x]), int(s1[row, x])))
    return result
