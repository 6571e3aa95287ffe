"""Window generator"""


def last_good_columns(words):
    """Column of the last valid non-outlier word in rows 0 to r, for every r (None if none)."""
    result = []
    last = None
    for row, word in enumerate(words):
        if word is None:
            raise ValueError(f"window generator reads row {row}, which was never written")
        if (word >> 31) & 1 and not (word >> 30) & 1:
            last = word & 0xFFFF
        result.append(last)
    return result


def window(row, columns, written, misses, open_count, shift):
    """Window of one row, or None when open; columns comes from last_good_columns."""
    if not written or misses >= open_count:
        return None
    last = columns[row]
    if last is None:
        return None
    return min(max(last + shift, 0), 32767)
