"""Candidate network and centroid divider"""

from .arith import round_divide, saturate_unsigned

DEFAULT_CANDIDATES = 2


def rank(peaks, candidates=DEFAULT_CANDIDATES):
    """Keep the best maxima, higher intensity first and lower column among equals."""
    if not 2 <= candidates <= 6:
        raise ValueError("CANDIDATES lies between 2 and 6")
    return sorted(peaks, key=lambda peak: (-peak.intensity, peak.x))[:candidates]


def passes(peak, window, gate):
    return window is None or abs(64 * peak.x - window) <= 64 * gate


def select(kept, window, gate):
    """First kept candidate that passes the window, or None."""
    for peak in kept:
        if passes(peak, window, gate):
            return peak
    return None


def centroid(peak):
    """Stripe column in Q10.6, or None for a zero intensity sum."""
    if peak is None or peak.s0 == 0:
        return None
    return saturate_unsigned(64 * peak.x + round_divide(64 * peak.s1, peak.s0), 16)


def point_column(peaks, window, gate, candidates=DEFAULT_CANDIDATES):
    return centroid(select(rank(peaks, candidates), window, gate))
