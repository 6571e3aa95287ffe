"""Reacquisition of the offsets after misses"""

import pytest

from generate_cases import CAMERAS, DESIGN, pose_settings, rail_settings
from rpe_model import config
from rpe_model.arith import q8
from rpe_model.engine import simulate
from rpe_model.pixels import FrameDescriptor, Spot
from rpe_model.scenario import CameraFrame, Scenario
from rpe_model.track import Pose, stripe

START = 2600
PERIOD = 512 * 64 + 1500
STEP = 5.0


def step_run(poses):
    """One frame pair a pose, stripes on the design profile, E = 1.5 mm, minimum points 8 and
    open count 2."""
    run = Scenario("reacquire")
    looks = {}
    for number, pose in enumerate(poses):
        for rail in (0, 1):
            if (pose, rail) not in looks:
                spots = stripe(CAMERAS[rail], pose, rail, 300 + rail)
                run.descriptors.append(FrameDescriptor(300 + rail, 0x0F, spots, [Spot()] * 512))
                looks[pose, rail] = len(run.descriptors) - 1
            run.frames.append(CameraFrame(START + number * PERIOD, rail, looks[pose, rail]))
    for rail in (0, 1):
        run.add_packet(16, config.profile_packet(rail, DESIGN))
        run.add_packet(16, config.rail_packet(rail, rail_settings(rail, outlier_gate=q8(1.5))))
    run.add_packet(16, config.pose_packet(pose_settings(minimum_points=8, open_count=2)))
    run.end = START + len(poses) * PERIOD + 5000
    return run


def updates(poses):
    """Axes updated, points of each rail and estimated vertical offset (mm) of every update."""
    block, _ = simulate(step_run(poses))
    print("\nupdate  axes  points A  points B  x1 (mm)")
    rows = []
    for update in block.updates:
        result = update.result
        row = (sum(result.updated), *result.counts, result.estimated[1] / (1 << 16))
        print(f"{update.number:6}  {row[0]:4}  {row[1]:8}  {row[2]:8}  {row[3]:7.3f}")
        rows.append(row)
    assert len(rows) == len(poses)
    return rows


def tracking(row):
    axes, points_a, points_b, vertical = row
    return axes == 3 and min(points_a, points_b) > 300 and abs(vertical - STEP) < 0.35


@pytest.fixture(scope="module")
def vertical_step():
    return updates([Pose()] * 2 + [Pose(vertical=STEP)] * 8)


def test_good_pairs_update_every_axis(vertical_step):
    for axes, points_a, points_b, vertical in vertical_step[:2]:
        assert axes == 3 and min(points_a, points_b) > 300 and abs(vertical) < 0.05


def test_step_beyond_the_gate_misses_until_the_open_count(vertical_step):
    for axes, points_a, points_b, _ in vertical_step[2:4]:
        assert axes == 0 and max(points_a, points_b) < 8


def test_offsets_regained_once_the_miss_count_reaches_the_open_count(vertical_step):
    # The first reacquisition also moves the vertical rate, so the shifted windows miss the
    # stripe for two pairs and the second reacquisition holds.
    assert tracking(vertical_step[4])
    assert [axes for axes, *_ in vertical_step[5:7]] == [0, 0]
    assert all(tracking(row) for row in vertical_step[7:])


def test_offsets_acquired_at_start_up_after_the_open_count():
    rows = updates([Pose(vertical=STEP)] * 4)
    assert [axes for axes, *_ in rows[:2]] == [0, 0]
    assert tracking(rows[2])
