"""Vectors of the block deviation measurement for the front-end unit testbenches.

The reference is the model's step angle and block deviation; specification_angle
restates the specification's pseudo-code as a cross-check of the step angle.
Each line holds the pair, its flags (bit 0 last, bit 1 block_last, bit 2 skipped,
bit 3 a clear before the pair) and the latched deviations once the pair is measured.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.frontend import BLOCK, block_deviation, step_angle  # noqa: E402

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
LAST = 1
BLOCK_LAST = 2
SKIPPED = 4
CLEAR = 8


def angle_of_pair(x, p):
    return int(step_angle(x[0], x[1], p[0], p[1]))


def specification_angle(x, p):
    xr, xi = x
    pr, pi = p
    zr = (xr * pr + xi * pi) >> 16
    zi = (xi * pr - xr * pi) >> 16
    if zr == 0 and zi == 0:
        return 0
    if zr < 0:
        cx, cy, a = -zr, -zi, 32768 if zi >= 0 else -32768
    else:
        cx, cy, a = zr, zi, 0
    for i in range(14):
        if cy >= 0:
            cx, cy, a = cx + (cy >> i), cy - (cx >> i), a + ATAN[i]
        else:
            cx, cy, a = cx - (cy >> i), cy + (cx >> i), a - ATAN[i]
        assert -(1 << 19) <= cx < (1 << 19) and -(1 << 19) <= cy < (1 << 19)
        assert -(1 << 17) <= a < (1 << 17)
    return a


def specification_block(total):
    assert -(1 << 21) <= total < (1 << 21)
    return min(abs(total) >> 4, 65535)


def word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def random_sample(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return (rng.choice([-32768, 32767, 0, -1, 1]), rng.choice([-32768, 32767, 0, -1, 1]))
    if kind == 1:
        return (rng.randrange(-64, 64), rng.randrange(-64, 64))
    return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))


class Tone:
    """A rotating phasor, whose steps near half a turn give block sums near their largest."""

    def __init__(self, rng):
        self.amplitude = rng.choice([200, 3000, 32000])
        self.phase = rng.uniform(0, 6.2832)
        self.step = rng.choice([rng.uniform(-0.5, 0.5), rng.uniform(3.0, 3.14), rng.uniform(-3.14, -3.0)])

    def next(self, rng):
        self.phase += self.step
        noise = rng.randrange(-3, 4)
        return (max(-32768, min(32767, round(self.amplitude * math.cos(self.phase)) + noise)),
                max(-32768, min(32767, round(self.amplitude * math.sin(self.phase)) - noise)))


def symbol_lengths(rng, count):
    """Symbol lengths with their skip flags: one-block symbols, several blocks, and skipped ones of any length."""
    total = 0
    while total < count:
        kind = rng.randrange(8)
        if kind < 4:
            length, skipped = BLOCK, False
        elif kind < 7:
            length, skipped = BLOCK * rng.randrange(2, 9), False
        else:
            length, skipped = BLOCK * rng.randrange(1, 4) + rng.choice([0, rng.randrange(1, BLOCK)]), True
        total += length
        yield length, skipped


def main():
    count = int(sys.argv[1])
    rng = random.Random(int(sys.argv[2]))
    previous = [(0, 0), (0, 0)]
    total = [0, 0]
    peak = [0, 0]
    latched = [0, 0]
    lines = []
    for length, skipped in symbol_lengths(rng, count):
        position = 0
        tones = [Tone(rng), Tone(rng)] if rng.randrange(2) else None
        while position < length and len(lines) < count:
            flags = SKIPPED if skipped else 0
            # a restart: positions begin again in a symbol that is not skipped, and the block sums and
            # running peaks are cleared
            if position > 0 and rng.randrange(200) == 0:
                flags = CLEAR
                total = [0, 0]
                peak = [0, 0]
                length = BLOCK * rng.randrange(1, 5)
                skipped = False
                position = 0
            if tones:
                pair = [tones[0].next(rng), tones[1].next(rng)]
            else:
                pair = [random_sample(rng), random_sample(rng)]
            for b in range(2):
                angle = angle_of_pair(pair[b], previous[b])
                assert angle == specification_angle(pair[b], previous[b])
                total[b] += angle
            previous = pair
            if position % BLOCK == BLOCK - 1:
                flags |= BLOCK_LAST
                for b in range(2):
                    assert block_deviation(total[b]) == specification_block(total[b])
                    peak[b] = max(peak[b], block_deviation(total[b]))
                total = [0, 0]
            if position == length - 1:
                flags |= LAST
                if not skipped:
                    latched = list(peak)
                total = [0, 0]
                peak = [0, 0]
            lines.append(f"{word(pair[0]):08x}{word(pair[1]):08x}{flags:x}{latched[0]:04x}{latched[1]:04x}")
            position += 1
    print("\n".join(lines))


if __name__ == "__main__":
    main()
