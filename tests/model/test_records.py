"""Measurement records, the formatter queue and expect files"""

import pytest

from rpe_model import records


def points(times, rail=0):
    return [records.point_record(time, rail, row, 64 * row, 0) for row, time in enumerate(times)]


def test_point_record_fields():
    record = records.point_record(100, 1, 300, 0x1234, 0x10005)
    assert record.beats[0] == (3 << 60) | (1 << 59) | (300 << 50) | (0x1234 << 34) | 5
    assert record.masks[0] & (0x1FFFF << 17) == 0


def test_formatter_without_backpressure_drops_nothing():
    delivered, dropped = records.run_formatter(points(range(100, 1000, 64)), [], [], 2000)
    assert dropped == 0 and len(delivered) == len(range(100, 1000, 64))


def test_backpressure_fills_the_fifo_and_the_waiting_place():
    stream = points(range(100, 100 + 20 * 64, 64))
    delivered, dropped = records.run_formatter(stream, [(90, 18 * 64)], [], 5000)
    # 8 records in the FIFO and 1 waiting, the next 9 dropped, the last two after release
    assert [(record.beats[0] >> 50) & 511 for record in delivered] == list(range(9)) + [18, 19]
    assert dropped == 9


def test_frame_record_counts_drops_since_the_last_one():
    stream = points(range(100, 100 + 12 * 64, 64))
    frame = records.frame_record(1000, 0, 0, 0, 0, 0, ((0, 0), (0, 0)), (0, 0), (0, 0))
    delivered, _ = records.run_formatter(stream + [frame], [(90, 12 * 64)], [], 5000)
    frames = [record for record in delivered if record.kind == records.FRAME]
    assert (frames[0].beats[0] >> 16) & 0xFFFF == 3


def test_core_reset_cuts_a_record():
    frame = records.frame_record(100, 0, 0, 0, 0, 0, ((0, 0), (0, 0)), (0, 0), (0, 0))
    delivered, _ = records.run_formatter([frame], [(50, 1000)], [(1052, 10)], 3000)
    assert delivered == []
    delivered, _ = records.run_formatter([frame], [(50, 1000)], [(1054, 10)], 3000)
    assert delivered == [frame]


def write_expect(path, stream):
    lines = [f"{len(stream):016x}"]
    for record in stream:
        for beat, mask in zip(record.beats, record.masks):
            lines += [f"{beat & mask:016x}", f"{mask:016x}"]
    path.write_text("\n".join(lines) + "\n")


def test_expect_file_round_trip_and_masked_compare(tmp_path):
    stream = [records.pose_record(10, 3, 0x1F, [1, -2, 3], [410, -410]),
              records.pose_record(20, 4, 0x18, [0, 0, 0], [0, 0])]
    path = tmp_path / "expect_pose.hex"
    write_expect(path, stream)
    expected = records.read_expect(path)
    assert records.mismatches(expected, [record.beats for record in stream]) == []

    # a latency in the masked field passes, a wrong shift does not
    masked = [list(record.beats) for record in stream]
    masked[0][0] |= 0x05DC0033
    assert records.mismatches(expected, masked) == []
    wrong = [list(record.beats) for record in stream]
    wrong[1][2] ^= 1
    assert len(records.mismatches(expected, wrong)) == 1


def test_a_corrupted_expectation_is_caught(tmp_path):
    stream = points([100, 164, 228])
    path = tmp_path / "expect_point_a.hex"
    write_expect(path, stream)
    expected = records.read_expect(path)
    expected[1][0] = (expected[1][0][0] ^ (1 << 40), expected[1][0][1])
    with pytest.raises(AssertionError):
        assert not records.mismatches(expected, [record.beats for record in stream])
