"""Rail head geometry and camera views for the generated runs"""

from dataclasses import dataclass

from .pixels import ROWS, Spot, noise

PROFILE_ORIGIN_MM = -48.0
PITCH_SHIFT = 6
PROFILE_POINTS = 512
GAUGE_DEPTH_MM = -14.0
LOWEST_MM = -100.0


def _gauge_side(distance):
    """Height of the design head at a distance (mm) from the crown centre towards the gauge face."""
    crown = min(distance, 12.0)
    height = -crown * crown / 600.0
    if distance <= 12.0:
        return height
    slope = -12.0 / 300.0
    step = min(distance, 28.0) - 12.0
    height += slope * step - step * step / 160.0
    if distance <= 28.0:
        return height
    slope += -2.0 * 16.0 / 160.0
    step = min(distance, 34.0) - 28.0
    height += slope * step - step * step / 8.0
    if distance <= 34.0:
        return height
    slope += -2.0 * 6.0 / 8.0
    bend = (6.0 + slope) / 1.2
    step = min(distance - 34.0, bend)
    height += slope * step - 0.6 * step * step
    if distance - 34.0 > bend:
        height -= 6.0 * (distance - 34.0 - bend)
    return max(height, LOWEST_MM)


def _field_side(distance):
    crown = min(distance, 12.0)
    height = -crown * crown / 600.0
    if distance <= 12.0:
        return height
    slope = -12.0 / 300.0
    step = min(distance, 30.0) - 12.0
    height += slope * step - step * step / 120.0
    if distance <= 30.0:
        return height
    slope += -2.0 * 18.0 / 120.0
    step = min(distance, 35.0) - 30.0
    height += slope * step - step * step / 6.0
    if distance <= 35.0:
        return height
    slope += -2.0 * 5.0 / 6.0
    height += slope * (distance - 35.0) - 4.0 * (distance - 35.0)
    return max(height, LOWEST_MM)


def design_height(y):
    """Design head height (mm) at rail coordinate y (mm), y positive towards the track centre."""
    if y >= 0.0:
        return _gauge_side(y)
    return _field_side(-y)


def _taper(value, inner, outer):
    if value <= inner:
        return 1.0
    if value >= outer:
        return 0.0
    fraction = (value - inner) / (outer - inner)
    return 1.0 - fraction * fraction * (3.0 - 2.0 * fraction)


def worn_height(y, vertical_wear, lateral_wear):
    """Height of a worn head: the crown lowered and the gauge face moved outwards."""
    shift = lateral_wear * (1.0 - _taper(y, 14.0, 24.0)) if y > 0.0 else 0.0
    return design_height(y + shift) - vertical_wear * _taper(abs(y), 16.0, 26.0)


def design_points(profile_origin_mm=PROFILE_ORIGIN_MM, pitch_shift=PITCH_SHIFT):
    """Design profile as (height, step) pairs in Q8.8."""
    pitch = (1 << pitch_shift) / 256.0
    heights = [int(round(256.0 * design_height(profile_origin_mm + index * pitch)))
               for index in range(PROFILE_POINTS + 1)]
    return [(heights[index], heights[index + 1] - heights[index])
            for index in range(PROFILE_POINTS)]


def gauge_point(vertical_wear=0.0, lateral_wear=0.0):
    """Rail coordinate (mm) where the worn gauge face is 14 mm below the running surface."""
    low, high = 20.0, 45.0
    for _ in range(60):
        middle = 0.5 * (low + high)
        if worn_height(middle, vertical_wear, lateral_wear) > GAUGE_DEPTH_MM:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


@dataclass(frozen=True)
class Camera:
    """Calibration of one camera in Q8.8: rows across the head, columns up the head."""

    row_origin: int
    row_pitch: int
    column_origin: int
    column_pitch: int

    def lateral(self, row):
        return (self.row_origin + row * self.row_pitch) / 256.0

    def column(self, height):
        """Q10.6 column of a camera height (mm), not rounded."""
        return 64.0 * (height * 256.0 - self.column_origin) / self.column_pitch

    def columns_per_mm(self):
        return int(round(65536.0 / self.column_pitch))


@dataclass(frozen=True)
class Pose:
    """True offsets of the camera head in mm: lateral, vertical and roll."""

    lateral: float = 0.0
    vertical: float = 0.0
    roll: float = 0.0

    def offsets(self, rail):
        sign = 1.0 if rail == 0 else -1.0
        return sign * self.lateral, self.vertical + sign * self.roll

    def moved(self, lateral=0.0, vertical=0.0, roll=0.0):
        return Pose(self.lateral + lateral, self.vertical + vertical, self.roll + roll)


def _jitter(seed, row, span):
    """Deterministic column jitter in Q10.6 within +-span."""
    return noise(row, 7, seed, 0xFFFF) % (2 * span + 1) - span


def stripe(camera, pose, rail, seed, vertical_wear=0.0, lateral_wear=0.0, amplitude=150,
           hidden=None, jitter=20):
    """Stripe spot of every row for a head at a pose; hidden(row) removes a row's stripe."""
    oy, oz = pose.offsets(rail)
    spots = []
    for row in range(ROWS):
        y = camera.lateral(row) - oy
        height = worn_height(y, vertical_wear, lateral_wear) + oz
        slope = (worn_height(y + 0.1, vertical_wear, lateral_wear)
                 - worn_height(y - 0.1, vertical_wear, lateral_wear)) / 0.2
        column = int(round(camera.column(height))) + _jitter(seed, row, jitter)
        level = max(70, amplitude - int(15.0 * abs(slope)))
        if column < 3 * 64 or column > 508 * 64 or (hidden is not None and hidden(row)):
            spots.append(Spot())
        else:
            spots.append(Spot(column, level, 3))
    return spots


def reflections(stripe_spots, rows, offset, amplitude=230, width=2, fixed_column=None):
    """Bright spots at an offset (pixels) from the stripe, or at a fixed column, in some rows."""
    spots = [Spot()] * ROWS
    for row in rows:
        if fixed_column is not None:
            spots[row] = Spot(fixed_column, amplitude, width)
        elif stripe_spots[row].width:
            column = stripe_spots[row].column + 64 * offset
            if 3 * 64 <= column <= 508 * 64:
                spots[row] = Spot(column, amplitude, width)
    return spots
