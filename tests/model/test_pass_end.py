"""Second passes that a tuser on their buffer ends"""

import pytest

from rpe_model import config, records
from rpe_model.engine import CORNERS, PASS_END_BAND, PeakCache, RaceError, expected, simulate
from test_timing import FRAME_END, events, frame, rail_settings, scenario

START = 2600
NEXT = START + FRAME_END + 1501
ROWS = 8


@pytest.fixture(scope="module")
def cache():
    return PeakCache(scenario().descriptors)


def cut(tusers, end=60000):
    """A whole frame on both rails, the next frame cut after ROWS rows, and the frame after it
    on each rail at the cycle given, None for no such frame."""
    run = scenario()
    for rail in (0, 1):
        frame(run, START, rail=rail)
        frame(run, NEXT, rail=rail, rows=ROWS)
        if tusers[rail] is not None:
            frame(run, tusers[rail], rail=rail)
    run.end = end
    return run


def frame_record(delivered):
    return next(record for record in delivered if record.kind == records.FRAME)


def fields(record):
    beats = record.beats
    return {"status": (beats[0] >> 32) & 0xFFF, "gauge": beats[1] >> 32,
            "wear": [(beats[2] >> shift) & 0xFFFF for shift in (48, 32, 16, 0)],
            "points": [(beats[3] >> 48) & 0x3FF, (beats[3] >> 32) & 0x3FF],
            "crown": [(beats[3] >> 16) & 0x3FF, beats[3] & 0x3FF], "cant": beats[1] & 0xFFFFFFFF}


def passes(cache, timing=CORNERS["nominal"]):
    """Start and end of each rail's pass in the run without a cut."""
    block, _ = simulate(cut((None, None)), timing, cache=cache)
    starts = {rail: (time, int(line.split(" for ")[1].split()[0])) for time, line in block.log
              for rail in (0, 1) if line.startswith(f"rail {'AB'[rail]} second pass for")}
    return {rail: (start, start + length) for rail, (start, length) in starts.items()}


def test_tuser_on_the_buffer_of_a_running_pass_ends_it(cache):
    times = passes(cache)
    tuser = NEXT + ROWS * 64 + 600
    assert times[0][0] < tuser < times[0][1] - PASS_END_BAND
    _, plain = simulate(cut((None, None)), cache=cache)
    block, delivered = simulate(cut((tuser, None)), cache=cache)
    assert events(block, "rail A second pass ended by tuser") == [tuser]
    got, want = fields(frame_record(delivered)), fields(frame_record(plain))
    assert got["status"] == want["status"] & ~((1 << 5) | (1 << 6) | (1 << 9))
    assert got["wear"][:2] == [0, 0] and got["wear"][2:] == want["wear"][2:]
    assert got["crown"] == [0, want["crown"][1]] and got["gauge"] == 0
    assert got["points"] == want["points"] and got["cant"] == want["cant"]
    pose = [record.beats for record in delivered if record.kind == records.POSE]
    assert pose == [record.beats for record in plain if record.kind == records.POSE]


def test_tuser_on_the_buffer_of_a_pending_pass_ends_it(cache):
    times = passes(cache)
    tuser = NEXT + ROWS * 64 + 600
    assert tuser < times[1][0]
    _, plain = simulate(cut((None, None)), cache=cache)
    block, delivered = simulate(cut((None, tuser)), cache=cache)
    assert events(block, "rail B pending second pass ended by tuser") == [tuser]
    assert events(block, "rail B second pass skipped")
    got, want = fields(frame_record(delivered)), fields(frame_record(plain))
    assert got["status"] == want["status"] & ~((1 << 7) | (1 << 8) | (1 << 9))
    assert got["wear"][2:] == [0, 0] and got["wear"][:2] == want["wear"][:2]
    assert got["crown"] == [want["crown"][0], 0] and got["gauge"] == 0


def test_ended_pass_lets_the_next_rail_begin_at_once(cache):
    times = passes(cache)
    tuser = NEXT + ROWS * 64 + 600
    block, _ = simulate(cut((tuser, None)), cache=cache)
    begun = [time for time, line in block.log if line.startswith("rail B second pass for")]
    assert begun == [tuser + CORNERS["nominal"].pass_start]


def test_tuser_after_the_pass_leaves_its_figures(cache):
    times = passes(cache)
    tuser = times[0][1] + PASS_END_BAND
    _, plain = simulate(cut((None, None)), cache=cache)
    block, delivered = simulate(cut((tuser, None)), cache=cache)
    assert not events(block, "ended by tuser")
    assert fields(frame_record(delivered)) == fields(frame_record(plain))


@pytest.mark.parametrize("before", [PASS_END_BAND, 1, 0, -PASS_END_BAND + 1])
def test_tuser_near_the_end_of_the_pass_is_refused(cache, before):
    times = passes(cache)
    with pytest.raises(RaceError):
        simulate(cut((times[0][1] - before, None)), cache=cache)


def test_running_and_pending_passes_end_at_every_corner(cache):
    outcomes = []
    for timing in CORNERS.values():
        block, delivered = simulate(cut((NEXT + ROWS * 64 + 600, NEXT + ROWS * 64 + 500)), timing,
                                    cache=cache)
        assert len(events(block, "ended by tuser")) == 2
        outcomes.append(expected(delivered))
    assert all(outcome == outcomes[0] for outcome in outcomes)


def test_tuser_of_a_disabled_rail_ends_its_running_pass(cache):
    times = passes(cache)
    tuser = NEXT + ROWS * 64 + 600
    run = cut((tuser, None))
    run.add_packet(times[0][0] + 100, config.rail_packet(0, rail_settings(enable=0)))
    block, delivered = simulate(run, cache=cache)
    disabled = events(block, "rail A disabled")
    assert disabled and times[0][0] < disabled[0] < NEXT
    assert events(block, "rail A second pass ended by tuser") == [tuser]
    assert fields(frame_record(delivered))["crown"][0] == 0
