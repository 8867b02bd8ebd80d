"""Vectors of the deviation measurement for the front-end unit testbenches.

The reference is the model's measurement; specification_deviation restates
the specification's pseudo-code as a cross-check of it.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.frontend import deviation_of_pair  # noqa: E402

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def deviation(x, p):
    return deviation_of_pair(x, p)


def specification_deviation(x, p):
    xr, xi = x
    pr, pi = p
    zr = (xr * pr + xi * pi) >> 16
    zi = (xi * pr - xr * pi) >> 16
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
    if zr == 0 and zi == 0:
        return 0
    return min(abs(a), 65535)


def word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def random_sample(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return (rng.choice([-32768, 32767, 0, -1, 1]), rng.choice([-32768, 32767, 0, -1, 1]))
    if kind == 1:
        return (rng.randrange(-64, 64), rng.randrange(-64, 64))
    return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))


def main():
    count = int(sys.argv[1])
    rng = random.Random(int(sys.argv[2]))
    previous = [(0, 0), (0, 0)]
    for _ in range(count):
        pair = [random_sample(rng), random_sample(rng)]
        devs = [deviation(pair[b], previous[b]) for b in range(2)]
        assert devs == [specification_deviation(pair[b], previous[b]) for b in range(2)]
        previous = pair
        print(f"{word(pair[0]):08x}{word(pair[1]):08x}{devs[0]:04x}{devs[1]:04x}")


if __name__ == "__main__":
    main()
