"""Expected soft-bit port words for the unit testbench.

Point a of the transform banks holds I = 0xB000 | a and Q = 0x4800 | a, so
each word names the point that it was read from.
"""

import sys


def bitrev11(k):
    return int(f"{k:011b}"[::-1], 2)


def order(partitions):
    first = 266 - 19 * partitions
    lower = [-(280 + u) for u in range(266, first - 1, -1) if u % 19]
    upper = [280 + u for u in range(first, 267) if u % 19]
    return lower + upper


def main():
    for partitions in (10, 11, 12, 14):
        with open(f"{sys.argv[1]}/softbit_{partitions}.hex", "w") as out:
            for k in order(partitions):
                a = bitrev11(k % 2048)
                out.write(f"{0xB000 | a:04x}\n{0x4800 | a:04x}\n")
        assert len(order(partitions)) == 36 * partitions


if __name__ == "__main__":
    main()
