"""Settings timing, trigger and host rules of the block model"""

import pytest

from rpe_model import config, records
from rpe_model.arith import q8, q16
from rpe_model.engine import PeakCache, expected, simulate
from rpe_model.pixels import FrameDescriptor, Spot
from rpe_model.scenario import CameraFrame, Scenario
from rpe_model.track import Camera, Pose, design_points, stripe

CAMERA = Camera(q8(-33.0), 51, q8(-32.0), 20)
PROFILE = design_points()
FRAME_END = 32767


def rail_settings(**changes):
    values = dict(enable=1, trace=0, threshold=24, gate=10, row_origin=CAMERA.row_origin,
                  row_pitch=CAMERA.row_pitch, column_origin=CAMERA.column_origin,
                  column_pitch=CAMERA.column_pitch, profile_origin=q8(-48.0), pitch_shift=6,
                  outlier_gate=q8(3.0), columns_per_mm=3277, crown_low=q8(-15.0),
                  crown_high=q8(15.0), gauge_band=q8(2.0), design_gauge_point=q8(35.9))
    values.update(changes)
    return config.RailSettings(**values)


POSE_SETTINGS = config.PoseSettings(minimum_points=64, open_count=3, minimum_pivot=q16(0.01),
                                    measurement_noise=q16(0.02), offset_noise=q16(0.01),
                                    rate_noise=q16(0.005), gauge_base=q16(1506.8))


def scenario(rails=(0, 1), trace=0, camera=CAMERA):
    result = Scenario("test")
    for rail in (0, 1):
        spots = stripe(camera, Pose(0.1, 0.2, 0.05), rail, 77 + rail)
        result.descriptors.append(FrameDescriptor(77 + rail, 0x0F, spots, [Spot()] * 512))
    for rail in rails:
        result.add_packet(16, config.profile_packet(rail, PROFILE))
    for rail in rails:
        result.add_packet(16, config.rail_packet(rail, rail_settings(trace=trace,
                                                                     row_pitch=camera.row_pitch)))
    result.add_packet(16, config.pose_packet(POSE_SETTINGS))
    return result


def frame(result, cycle, rail=0, rows=512):
    result.frames.append(CameraFrame(cycle, rail, rail, rows))


def events(block, text):
    return [time for time, line in block.log if text in line]


@pytest.fixture(scope="module")
def cache():
    return PeakCache(scenario().descriptors)


def test_rail_settings_wait_for_the_next_tuser(cache):
    run = scenario(rails=(0,))
    frame(run, 2600)
    frame(run, 2600 + FRAME_END + 1501)
    run.add_packet(10000, config.rail_packet(0, rail_settings(trace=1)))
    run.end = 80000
    block, delivered = simulate(run, cache=cache)
    numbers = {record.beats[0] & 0xFFFF for record in delivered if record.kind == records.POINT_A}
    assert numbers == {1}
    assert events(block, "rail A settings applied at tuser") == [2600, 2600 + FRAME_END + 1501]


def test_disable_between_frames_applies_at_once(cache):
    run = scenario(rails=(0,))
    frame(run, 2600)
    run.add_packet(2600 + FRAME_END + 600, config.rail_packet(0, rail_settings(enable=0)))
    run.end = 50000
    block, _ = simulate(run, cache=cache)
    completed = events(block, "packet 0x10 complete")[-1]
    assert events(block, "rail A settings applied at once") == [completed]


def test_disable_of_a_stopped_camera_waits_for_1500_idle_cycles(cache):
    run = scenario(rails=(0,))
    frame(run, 2600, rows=100)
    last_beat = 2600 + 100 * 64 - 1
    run.add_packet(last_beat + 200, config.rail_packet(0, rail_settings(enable=0)))
    run.end = 20000
    block, _ = simulate(run, cache=cache)
    assert events(block, "rail A settings applied at once") == [last_beat + 1500]


def test_disable_pending_at_a_frame_end_applies_there_after_the_frame():
    # Take a row pitch of 0.1 mm, so that row 511 has a point that is in flight at the disable
    camera = Camera(CAMERA.row_origin, 26, CAMERA.column_origin, CAMERA.column_pitch)
    outcomes = []
    for disable in (False, True):
        run = scenario(trace=1, camera=camera)
        frame(run, 2600, rail=0)
        frame(run, 2600, rail=1)
        if disable:
            run.add_packet(20000, config.rail_packet(1, rail_settings(enable=0, trace=0,
                                                                      row_pitch=26)))
        run.end = 40000
        block, delivered = simulate(run)
        made = expected(delivered)
        outcomes.append((block, made))
    block, made = outcomes[1]
    assert events(block, "rail B settings applied at once") == [2600 + FRAME_END]
    assert block.updates[0].present == [True, True]
    assert block.rails[1].written == [False, False]
    assert made[records.POINT_B] == outcomes[0][1][records.POINT_B]
    assert any((record[0][0] >> 50) & 511 == 511 for record in made[records.POINT_B])
    assert made[records.POSE] == outcomes[0][1][records.POSE]
    assert block.updates[0].result.counts == outcomes[0][0].updates[0].result.counts
    assert block.updates[0].passes[1] is None


@pytest.mark.parametrize("skew, present", [(191, [True, True]), (193, [True, True]),
                                           (194, [True, False])])
def test_update_waits_at_most_193_cycles(cache, skew, present):
    run = scenario()
    frame(run, 2600, rail=0)
    frame(run, 2600 + skew, rail=1)
    run.end = 40000
    block, _ = simulate(run, cache=cache)
    update = block.updates[0]
    assert update.present == present
    assert update.start == 2600 + FRAME_END + min(skew, 193)


def test_profile_load_without_a_disable_is_dropped_and_does_not_block(cache):
    run = scenario()
    frame(run, 2600, rail=0)
    frame(run, 2600, rail=1)
    run.add_packet(10000, config.profile_packet(0, PROFILE))
    run.add_packet(10000, config.pose_packet(POSE_SETTINGS))
    run.end = 50000
    block, delivered = simulate(run, cache=cache)
    dropped = events(block, "host packet dropped")
    assert len(dropped) == 1 and 10000 < dropped[0] < 10010
    assert events(block, "packet 0x20 complete")[-1] < 11000
    frames = [record for record in delivered if record.kind == records.FRAME]
    assert frames[0].beats[0] & 0xFFFF == 1


def test_accepted_load_waits_for_the_disable(cache):
    run = scenario(rails=(0,))
    frame(run, 2600, rows=100)
    last_beat = 2600 + 100 * 64 - 1
    run.add_packet(last_beat + 200, config.rail_packet(0, rail_settings(enable=0)))
    run.add_packet(last_beat + 200, config.profile_packet(0, PROFILE))
    run.end = 20000
    block, _ = simulate(run, cache=cache)
    assert events(block, "profile load resumes") == [last_beat + 1500]
    assert block.packets_dropped == 0


def test_pose_settings_take_effect_at_the_next_update(cache):
    run = scenario()
    frame(run, 2600, rail=0)
    frame(run, 2600, rail=1)
    run.add_packet(20000, config.pose_packet(config.PoseSettings(minimum_points=64,
                                                                 open_count=7)))
    run.end = 36000
    block, _ = simulate(run, cache=cache)
    assert block.updates[0].settings.open_count == 7
    assert block.open_count == 7


def test_frame_cut_by_tuser_is_void_and_never_arms(cache):
    run = scenario(rails=(0,))
    frame(run, 2600, rows=511)
    frame(run, 2600 + 511 * 64 + 1500)
    run.end = 2600 + 511 * 64 + 1500 + 2000
    block, _ = simulate(run, cache=cache)
    assert events(block, "void (cut by tuser)") == [2600 + 511 * 64 + 1500]
    assert block.updates == []
    assert block.rails[0].entries[0][2] is None and block.rails[0].entries[1][2] is None


@pytest.mark.parametrize("after", [1, 19, 40])
def test_point_of_a_frame_cut_after_its_row_reaches_no_sums(cache, after):
    last_beat = 2600 + 300 * 64 - 1
    outcomes = []
    for start in (last_beat + after, last_beat + 1501):
        run = scenario(rails=(0,))
        frame(run, 2600, rows=300)
        frame(run, start)
        run.end = start + FRAME_END + 8000
        block, delivered = simulate(run, cache=cache)
        assert block.buffers[0][0][299] >> 30 == 2
        outcomes.append((block.updates[0].result.counts, expected(delivered)))
    assert outcomes[0] == outcomes[1]


class ShortRowFrame(CameraFrame):
    def row_beats(self, row):
        return 20 if row == 100 else 64


def test_row_of_fewer_than_32_beats_voids_the_frame(cache):
    run = scenario(rails=(0,), trace=1)
    run.frames.append(ShortRowFrame(2600, 0, 0, 512))
    run.end = 40000
    block, delivered = simulate(run, cache=cache)
    rows = [(record.beats[0] >> 50) & 511 for record in delivered]
    assert 100 not in rows and 99 in rows and 101 in rows
    assert block.updates == []
    assert block.rails[0].written == [False, False]


def shift_run(cache, columns_per_mm_b=3277, disable=None, disable_cycle=20000):
    """One frame pair with a vertical rate change, and rail B disabled with its K from
    disable_cycle on when disable is given; returns the shifts of the update."""
    run = scenario()
    run.add_packet(16, config.sample_packet(config.InertialSample((0, q16(0.1), q16(0.05)),
                                                                  q16(2.0))))
    if columns_per_mm_b != 3277:
        run.add_packet(16, config.rail_packet(1, rail_settings(columns_per_mm=columns_per_mm_b)))
    if disable is not None:
        run.add_packet(disable_cycle, config.rail_packet(1, rail_settings(enable=0,
                                                                          columns_per_mm=disable)))
    frame(run, 2600, rail=0)
    frame(run, 2600, rail=1)
    run.end = 40000
    block, _ = simulate(run, cache=cache)
    return block, block.updates[0].result.shifts


def test_update_takes_k_of_a_disable_at_the_last_frame_end(cache):
    # The update starts after its settle wait, so the disable that applies at the frame end is in
    # force at the start, and the shift is that of a rail that had the disable's K all along
    block, shifts = shift_run(cache, disable=6554)
    assert events(block, "rail B settings applied at once") == [2600 + FRAME_END]
    assert events(block, "update 0 starts") == [2600 + FRAME_END]
    _, kept = shift_run(cache, disable=3277)
    _, doubled = shift_run(cache, columns_per_mm_b=6554)
    assert kept[1] != 0 and shifts[1] != kept[1]
    assert shifts == doubled


@pytest.mark.parametrize("sent, read", [(2600 + FRAME_END + 20, True),
                                        (2600 + FRAME_END + 150, False)])
def test_update_takes_k_applied_up_to_80_cycles_after_the_last_arm(cache, sent, read):
    block, shifts = shift_run(cache, disable=6554, disable_cycle=sent)
    applied = events(block, "rail B settings applied at once")
    assert len(applied) == 1 and (applied[0] - (2600 + FRAME_END) <= 80) == read
    _, kept = shift_run(cache)
    _, doubled = shift_run(cache, columns_per_mm_b=6554)
    assert shifts == (doubled if read else kept)
