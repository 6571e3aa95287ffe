#!/usr/bin/env python3
"""Random rows with the reference model's point words, for the network testbench"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from rpe_model.front_end import row_peaks  # noqa: E402
from rpe_model.network import point_column, rank  # noqa: E402
from rpe_model.pixels import noise, spot  # noqa: E402


def random_row(generator, row, seed):
    mask = generator.choice([0x0F, 0x1F, 0x3F])
    spots = [(generator.randrange(3 * 64, 509 * 64), generator.randrange(20, 256),
              generator.randrange(1, 7)) for _ in range(generator.randrange(1, 4))]
    pixels = []
    for x in range(512):
        value = noise(x, row, seed, mask)
        for column, amplitude, width in spots:
            value += spot(x, column, amplitude, width)
        pixels.append(min(255, value))
    return pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True)
    parser.add_argument("--rows", type=int, default=200)
    parser.add_argument("--candidates", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not 1 <= arguments.rows <= 256:
        parser.error("the testbench replays 1 to 256 rows")

    # Word 0 holds the row count (15:0), the threshold (23:16) and the gate
    # half-width (31:24). Each row then takes 65 words: the model's point word
    # (63:32), the beats of the row (30:24), an open window (16) and the window
    # column (15:0), followed by the 64 beats of pixels.
    generator = random.Random(arguments.seed)
    threshold = generator.randrange(0, 40)
    gate = generator.randrange(2, 20)
    words = [arguments.rows | threshold << 16 | gate << 24]
    valid = 0
    for row in range(arguments.rows):
        pixels = random_row(generator, row, arguments.seed)
        beats = 64 if generator.random() < 0.7 else generator.randrange(32, 64)
        peaks = row_peaks(pixels, threshold, 8 * beats)
        kept = rank(peaks, arguments.candidates)
        if generator.random() < 0.25 or not kept:
            window = None
        else:
            aimed = generator.choice(kept + peaks[:1])
            window = 64 * aimed.x + generator.randrange(-64 * (gate + 3), 64 * (gate + 3))
            window = min(max(window, 0), 32767)
        column = point_column(peaks, window, gate, arguments.candidates)
        word = 0 if column is None else (1 << 31) | column
        valid += column is not None
        open_bit = 1 if window is None else 0
        words.append(word << 32 | beats << 24 | open_bit << 16 | (window or 0))
        for beat in range(64):
            value = 0
            for lane in range(8):
                value |= pixels[8 * beat + lane] << (8 * lane)
            words.append(value)
    pathlib.Path(arguments.output).write_text("".join(f"{word:016x}\n" for word in words))
    print(f"{arguments.rows} rows, {valid} valid points, threshold {threshold}, gate {gate}, "
          f"CANDIDATES {arguments.candidates}")


if __name__ == "__main__":
    main()
