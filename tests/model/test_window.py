"""Window generator"""

import pytest

from rpe_model.window import last_good_columns, window

VALID = 1 << 31
OUTLIER = 1 << 30


def buffer():
    words = [0] * 512
    words[3] = VALID | 1000
    words[4] = VALID | OUTLIER | 5000
    words[6] = OUTLIER | 7000
    words[8] = VALID | 1200
    return words


def test_nearest_earlier_valid_non_outlier_row():
    columns = last_good_columns(buffer())
    assert window(2, columns, True, 0, 3, 0) is None
    assert window(3, columns, True, 0, 3, 0) == 1000
    assert window(4, columns, True, 0, 3, 0) == 1000
    assert window(7, columns, True, 0, 3, 0) == 1000
    assert window(8, columns, True, 0, 3, 0) == 1200
    assert window(511, columns, True, 0, 3, 0) == 1200


def test_clear_flag_or_misses_open_every_window():
    columns = last_good_columns(buffer())
    assert window(8, columns, False, 0, 3, 0) is None
    assert window(8, columns, True, 3, 3, 0) is None
    assert window(8, columns, True, 2, 3, 0) == 1200
    assert window(8, columns, True, 0, 0, 0) is None


def test_shift_and_saturation():
    columns = last_good_columns(buffer())
    assert window(8, columns, True, 0, 3, -64) == 1136
    assert window(8, columns, True, 0, 3, -2000) == 0
    words = [VALID | 0xFFC0] * 512
    assert window(0, last_good_columns(words), True, 0, 3, 100) == 32767


def test_unwritten_word_is_refused():
    words = buffer()
    words[10] = None
    with pytest.raises(ValueError):
        last_good_columns(words)
