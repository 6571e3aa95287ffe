"""Camera frame timing of the scenario"""

import pytest

from rpe_model.scenario import FLAG_IDLE, FLAG_PAUSE, CameraFrame, pause_flags


def test_pause_delays_the_paused_row_and_every_row_after_it():
    frame = CameraFrame(100, 0, 0, 4, pause_flags(2, 4096))
    assert frame.row_ends() == [163, 227, 291 + 4096, 355 + 4096]


def test_pause_adds_to_the_idle_cycles():
    plain = CameraFrame(0, 0, 0, 3, FLAG_IDLE).row_ends()
    paused = CameraFrame(0, 0, 0, 3, FLAG_IDLE | pause_flags(1, 32)).row_ends()
    assert paused == [plain[0], plain[1] + 32, plain[2] + 32]


def test_pause_before_row_0_is_refused():
    with pytest.raises(ValueError):
        CameraFrame(0, 0, 0, 4, FLAG_PAUSE | (1 << 17)).row_ends()


@pytest.mark.parametrize("row, cycles", [(0, 16), (1, 24), (1, 0), (512, 16), (1, 16 * 0x4000)])
def test_pause_flags_refuse_a_pause_that_the_camera_cannot_make(row, cycles):
    with pytest.raises(ValueError):
        pause_flags(row, cycles)
