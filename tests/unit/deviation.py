"""Vectors of the filtered deviation measurement for the deviation meter testbench.

The reference is the model's step angle, filter step and filtered deviation. specification_angle and
specification_deviation restate the specification's arithmetic as a cross-check of the model.
Each line holds the pair, its flags (bit 0 last, bit 1 skipped, bit 2 a clear before the pair), the
cycles from the previous start to this one, the cycle after the previous start at which the clear
begins and the cycles that it is held, and the latched deviations once the pair is measured.
Usage: deviation.py COUNT SEED BRANCHES
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.frontend import filter_step, filtered_deviation, step_angle  # noqa: E402

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
TAPS = 23
# coefficients of the outer pairs of taps, from the ends inwards, and of the centre tap
OUTER = [146, 265, 221, -114, -673, -1121, -955, 219, 2378, 4970, 7092]
CENTRE = 7912
LAST = 1
SKIPPED = 2
CLEAR = 4
# cycles of one branch's measurement, and the longest pair spacing
BRANCH_CYCLES = 49
SAMPLE = 140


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


def specification_step(angle):
    step = angle % 65536
    return step - 65536 if step >= 32768 else step


def specification_deviation(steps):
    """Filter output of the last 23 steps, newest first, as mirrored taps added before the product."""
    assert 2 * sum(OUTER) + CENTRE == 1 << 15
    total = CENTRE * steps[11]
    for k, coefficient in enumerate(OUTER):
        total += coefficient * (steps[k] + steps[TAPS - 1 - k])
    return min(abs(total) >> 15, 65535)


class Branch:
    """One branch of the meter: previous sample, step history, fill count, running peak and DEV."""

    def __init__(self):
        self.initialize()

    def initialize(self):
        self.history = [0] * TAPS
        self.latched = 0
        self.clear()

    def clear(self):
        self.previous = (0, 0)
        self.fill = 0
        self.peak = 0
        self.loose_peak = 0

    def pair(self, x, last, skipped):
        angle = angle_of_pair(x, self.previous)
        assert angle == specification_angle(x, self.previous)
        self.previous = x
        return self.step(angle, last, skipped)

    def step(self, angle, last, skipped):
        step = filter_step(angle)
        assert step == specification_step(angle)
        self.wrapped = step != angle
        self.history = [step] + self.history[:-1]
        self.fill = min(self.fill + 1, TAPS)
        deviation = filtered_deviation(self.history)
        assert deviation == specification_deviation(self.history)
        if self.fill == TAPS:
            self.peak = max(self.peak, deviation)
        # the peak without the fill gate, only to show that the vectors need the gate
        self.loose_peak = max(self.loose_peak, deviation)
        self.gated = False
        if last:
            if not skipped:
                self.gated = self.loose_peak != self.peak
                self.latched = self.peak
            self.peak = 0
            self.loose_peak = 0
        return deviation


def word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def clip(value):
    return max(-32768, min(32767, value))


class Source:
    """Samples of one branch: random words, small or large steady steps, half turns, zeros, or steps
    that follow the signs of the filter taps and drive the output to nearly its largest value."""

    KINDS = ("random", "small", "tone", "turn", "zero", "largest")

    def __init__(self, rng, kind=None):
        self.kind = kind or rng.choice(self.KINDS)
        self.amplitude = rng.choice([300, 3000, 32000])
        self.phase = rng.uniform(0, 2 * math.pi)
        self.step = rng.uniform(-0.5, 0.5) if self.kind == "tone" else rng.uniform(-0.01, 0.01)
        self.count = 0
        self.sample = (clip(round(self.amplitude * math.cos(self.phase))),
                       clip(round(self.amplitude * math.sin(self.phase))))

    def next(self, rng):
        self.count += 1
        if self.kind == "random":
            kind = rng.randrange(6)
            if kind == 0:
                return (rng.choice([-32768, 32767, 0, -1, 1]), rng.choice([-32768, 32767, 0, -1, 1]))
            if kind == 1:
                return (rng.randrange(-64, 64), rng.randrange(-64, 64))
            return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        if self.kind == "zero":
            return (0, 0)
        if self.kind == "turn":
            # the exact opposite of the last sample, a step of half a turn that wraps in 16 bits
            if rng.randrange(4):
                self.sample = (clip(-self.sample[0]), clip(-self.sample[1]))
            else:
                self.sample = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
            return self.sample
        if self.kind == "largest":
            sign = 1 if (OUTER + [CENTRE] + OUTER[::-1])[self.count % TAPS] > 0 else -1
            self.phase += sign * (math.pi - 0.002)
        else:
            self.phase += self.step
        noise = rng.randrange(-2, 3)
        return (clip(round(self.amplitude * math.cos(self.phase)) + noise),
                clip(round(self.amplitude * math.sin(self.phase)) - noise))


def symbol_length(rng):
    kind = rng.randrange(10)
    if kind < 3:
        return rng.randrange(1, 30)
    if kind < 6:
        return rng.choice([22, 23, 24, 25, 46])
    if kind < 9:
        return rng.randrange(30, 300)
    return 2160


def timing(rng, length, clear):
    """Spacing from the previous start, and the first cycle and length of a clear before this start."""
    shortest = length + 1
    kind = rng.randrange(4)
    spacing = shortest if kind < 2 else SAMPLE if kind == 2 else rng.randrange(shortest, SAMPLE + 1)
    if not clear:
        return spacing, 0, 0, None
    kind = rng.randrange(5)
    if kind < 2 or spacing == shortest and kind < 4:
        # in flight: the measurement of the previous pair ends and counts before the clear
        at = rng.choice([1, 2, length - 1, length, rng.randrange(1, length + 1)])
        where = "in flight"
    elif kind < 4:
        at = rng.randrange(shortest, spacing)
        where = "idle"
    else:
        at = spacing
        where = "with start"
    hold = 1
    if rng.randrange(3) == 0:
        hold = rng.randrange(1, spacing - at + 2)
        if hold > 1 and at + hold - 1 == spacing:
            where += ", held to the start"
    return spacing, at, hold, where


def main():
    count = int(sys.argv[1])
    rng = random.Random(int(sys.argv[2]))
    length = BRANCH_CYCLES * int(sys.argv[3])
    branches = [Branch(), Branch()]
    lines = []
    tally = {}

    def note(name):
        tally[name] = tally.get(name, 0) + 1

    position = 0
    symbol = symbol_length(rng)
    skipped = False
    sources = [Source(rng), Source(rng)]
    previous_last = False
    largest = 0
    while len(lines) < count:
        clear = bool(lines) and rng.randrange(5 if previous_last else 60) == 0
        spacing, at, hold, where = timing(rng, length, clear)
        if clear:
            # a restart: the next pair begins a symbol that is not skipped, after a step of zero
            note(f"clear {where}")
            if previous_last and at <= length:
                note("clears in flight of a last pair")
            for branch in branches:
                branch.clear()
            position = 0
            symbol = symbol_length(rng)
            skipped = False
            if rng.randrange(2):
                sources = [Source(rng, rng.choice(["small", "zero"])), Source(rng)]
        elif position == 0 and previous_last:
            symbol = symbol_length(rng)
            skipped = rng.randrange(4) == 0
            if rng.randrange(3) == 0:
                sources = [Source(rng), Source(rng)]
        last = position == symbol - 1
        pair = [sources[0].next(rng), sources[1].next(rng)]
        for branch, sample in zip(branches, pair):
            branch.pair(sample, last, skipped)
            if branch.wrapped:
                note("steps wrapped to 16 bits")
            if branch.gated:
                note("branch latches that the fill gate lowers")
        if spacing == length + 1:
            note("pairs at the shortest spacing")
        if last:
            note("skipped last pairs" if skipped else "latches")
            largest = max([largest] + [branch.latched for branch in branches])
        flags = (LAST if last else 0) | (SKIPPED if skipped else 0) | (CLEAR if clear else 0)
        lines.append(f"{word(pair[0]):08x}{word(pair[1]):08x}{flags:x}{spacing:02x}{at:02x}{hold:02x}"
                     f"{branches[0].latched:04x}{branches[1].latched:04x}")
        previous_last = last
        position = 0 if last else position + 1
    print("\n".join(lines))
    for name in sorted(tally):
        print(f"{name}: {tally[name]}", file=sys.stderr)
    needed = ["clears in flight of a last pair", "clear with start", "clear idle", "latches", "skipped last pairs",
              "branch latches that the fill gate lowers", "steps wrapped to 16 bits", "pairs at the shortest spacing"]
    missing = [name for name in needed if not any(key.startswith(name) for key in tally)]
    if largest < 40000:
        missing.append("a latched peak above 40,000")
    if missing:
        print(f"vectors without {', '.join(missing)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
