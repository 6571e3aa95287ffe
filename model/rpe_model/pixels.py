"""Camera pixel rendering"""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFFFFFF
ROWS = 512
PIXELS = 512


@dataclass(frozen=True)
class Spot:
    column: int = 0
    amplitude: int = 0
    width: int = 0


@dataclass
class FrameDescriptor:
    """One frame as the case file describes it: a seed, a noise mask and two spots a row."""

    seed: int
    noise_mask: int
    stripe: list = field(default_factory=lambda: [Spot()] * ROWS)
    reflection: list = field(default_factory=lambda: [Spot()] * ROWS)

    def header_word(self):
        return ((self.seed & MASK32) << 32) | (self.noise_mask & 0xFF)

    def row_word(self, row):
        first = self.stripe[row]
        second = self.reflection[row]
        return ((first.column & 0xFFFF) << 48) | ((first.amplitude & 0xFF) << 40) \
            | ((first.width & 0xFF) << 32) | ((second.column & 0xFFFF) << 16) \
            | ((second.amplitude & 0xFF) << 8) | (second.width & 0xFF)


def noise(x, row, seed, noise_mask):
    value = ((x * 0x9E3779B1) ^ (row * 0x85EBCA77) ^ (seed * 0xC2B2AE3D)) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    return value & noise_mask


def spot(x, column, amplitude, width):
    if width == 0:
        return 0
    distance = abs(64 * x - column)
    extent = 64 * width
    if distance >= extent:
        return 0
    return (amplitude * (extent - distance)) // extent


def pixel(descriptor, x, row):
    first = descriptor.stripe[row]
    second = descriptor.reflection[row]
    value = noise(x, row, descriptor.seed, descriptor.noise_mask)
    value += spot(x, first.column, first.amplitude, first.width)
    value += spot(x, second.column, second.amplitude, second.width)
    return min(255, value)


def _spot_array(x, spots):
    column = np.array([item.column for item in spots], dtype=np.int64)[:, None]
    amplitude = np.array([item.amplitude for item in spots], dtype=np.int64)[:, None]
    width = np.array([item.width for item in spots], dtype=np.int64)[:, None]
    extent = 64 * width
    distance = np.abs(64 * x[None, :] - column)
    inside = (width > 0) & (distance < extent)
    safe_extent = np.where(extent > 0, extent, 1)
    return np.where(inside, (amplitude * (extent - distance)) // safe_extent, 0)


def render(descriptor):
    """All 512 x 512 pixels of a frame, rows first, as int64."""
    x = np.arange(PIXELS, dtype=np.uint64)
    row = np.arange(ROWS, dtype=np.uint64)[:, None]
    seed = np.uint64(descriptor.seed & MASK32)
    mask32 = np.uint64(MASK32)
    value = ((x * np.uint64(0x9E3779B1)) & mask32) ^ ((row * np.uint64(0x85EBCA77)) & mask32) \
        ^ ((seed * np.uint64(0xC2B2AE3D)) & mask32)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x2C1B3C6D)) & mask32
    value ^= value >> np.uint64(12)
    value &= np.uint64(descriptor.noise_mask & 0xFF)
    total = value.astype(np.int64)
    columns = np.arange(PIXELS, dtype=np.int64)
    total += _spot_array(columns, descriptor.stripe)
    total += _spot_array(columns, descriptor.reflection)
    return np.minimum(total, 255)
