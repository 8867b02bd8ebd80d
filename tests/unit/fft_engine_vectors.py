#!/usr/bin/env python3
"""Stimulus and expected memory contents for the transform engine's unit testbench.

The arithmetic follows the Huangshan-IBOC specification (Transform engine and
Estimate rotation) bit for bit. Run from the repository root:

    python3 tests/unit/fft_engine_vectors.py build/rtl_fft/vectors

The testbench tests/unit/fft_engine_tb.sv reads that folder, given as
+vectors=DIRECTORY.
"""

import argparse
import cmath
import math
import os
import random

POINTS = 2048
PASSES = 11
STATE_WORDS = 512
SIDEBAND_WORDS = 267
TRANSFORM_CASES = 3
ROTATE_MOVES = [1, -1, 16, -16, 5]


def round_half_up(value):
    return math.floor(value + 0.5)


def sat16(value):
    return max(-32768, min(32767, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def twiddle_table():
    coarse = [(round_half_up(32767 * math.cos(2 * math.pi * 32 * h / POINTS)),
               round_half_up(32767 * math.sin(2 * math.pi * 32 * h / POINTS))) for h in range(16)]
    fine = [(round_half_up(32767 * math.cos(2 * math.pi * l / POINTS)),
             round_half_up(32767 * math.sin(2 * math.pi * l / POINTS))) for l in range(32)]
    table = []
    for k in range(512):
        ch, sh = coarse[k >> 5]
        cl, sl = fine[k & 31]
        c = (ch * cl - sh * sl + 16384) >> 15
        s = (sh * cl + ch * sl + 16384) >> 15
        table.append((c, s))
    return table


def full_twiddle(table, m):
    m %= POINTS
    half = m % 1024
    if half < 512:
        c, s = table[half]
    else:
        entry_c, entry_s = table[half - 512]
        c, s = -entry_s, entry_c
    if m >= 1024:
        c, s = -c, -s
    return c, s


def transform(table, samples):
    x = list(samples)
    for s in range(PASSES):
        h = 1024 >> s
        for i in range(POINTS):
            if i & h:
                continue
            m = (i % h) << s
            c, sn = full_twiddle(table, m)
            (xr, xi), (yr, yi) = x[i], x[i + h]
            ar, ai = xr + yr, xi + yi
            dr, di = xr - yr, xi - yi
            pr = dr * c + di * sn
            pi = di * c - dr * sn
            x[i] = ((ar + 1) >> 1, (ai + 1) >> 1)
            x[i + h] = (sat16((pr + 32768) >> 16), sat16((pi + 32768) >> 16))
    return x


def rotate(table, word, k, d):
    hr = to_signed(word >> 48, 16)
    hi = to_signed(word >> 32, 16)
    c, s = full_twiddle(table, k * d)
    nr = sat16((hr * c - hi * s + 16384) >> 15)
    ni = sat16((hi * c + hr * s + 16384) >> 15)
    return (to_unsigned(nr, 16) << 48) | (to_unsigned(ni, 16) << 32) | (word & 0xFFFFFFFF)


def bitrev11(k):
    return int(f"{k:011b}"[::-1], 2)


def pack(sample):
    return (to_unsigned(sample[0], 16) << 16) | to_unsigned(sample[1], 16)


def transform_samples(case, rng):
    if case == 0:
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(POINTS)]
    if case == 1:
        samples = []
        for n in range(POINTS):
            tone = 9000 * cmath.exp(2j * math.pi * 300.25 * n / POINTS)
            samples.append((int(tone.real) + rng.randint(-3000, 3000), int(tone.imag) + rng.randint(-3000, 3000)))
        return samples
    extremes = (-32768, 32767)
    return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(POINTS)]


def check_against_float(table, samples, points):
    spectrum = [sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * n * k / POINTS) for n in range(POINTS)) / POINTS
                for k in range(0, POINTS, 97)]
    for index, k in enumerate(range(0, POINTS, 97)):
        got = complex(*points[bitrev11(k)])
        if abs(got - spectrum[index]) > 12:
            raise SystemExit(f"model disagrees with the DFT at bin {k}: {got} against {spectrum[index]}")


def state_word(rng):
    kind = rng.random()
    if kind < 0.1:
        hr, hi = 0, 0
    elif kind < 0.25:
        hr, hi = rng.choice((-32768, 32767)), rng.choice((-32768, 32767))
    elif kind < 0.35:
        hr, hi = rng.randint(-3, 3), rng.randint(-3, 3)
    else:
        hr, hi = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    return (to_unsigned(hr, 16) << 48) | (to_unsigned(hi, 16) << 32) | rng.getrandbits(32)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    table = twiddle_table()

    write_lines(os.path.join(args.directory, "twiddle.hex"),
                [(to_unsigned(c, 16) << 16) | to_unsigned(s, 16) for c, s in table], 8)

    for case in range(TRANSFORM_CASES):
        samples = transform_samples(case, rng)
        points = transform(table, samples)
        if case == 1:
            check_against_float(table, samples, points)
        write_lines(os.path.join(args.directory, f"capture{case}_low.hex"), [pack(x) for x in samples[:1024]], 8)
        write_lines(os.path.join(args.directory, f"capture{case}_high.hex"), [pack(x) for x in samples[1024:]], 8)
        write_lines(os.path.join(args.directory, f"points{case}.hex"), [pack(x) for x in points], 8)

    moves = []
    for case, d in enumerate(ROTATE_MOVES):
        initial = [state_word(rng) for _ in range(4 * STATE_WORDS)]
        expected = list(initial)
        for macro in range(4):
            upper = macro & 1
            for u in range(SIDEBAND_WORDS):
                k = 280 + u if upper else -(280 + u)
                expected[macro * STATE_WORDS + u] = rotate(table, initial[macro * STATE_WORDS + u], k, d)
        write_lines(os.path.join(args.directory, f"state{case}_initial.hex"), initial, 16)
        write_lines(os.path.join(args.directory, f"state{case}_expected.hex"), expected, 16)
        moves.append(to_unsigned(d, 12))
    write_lines(os.path.join(args.directory, "moves.hex"), moves, 3)


if __name__ == "__main__":
    main()
