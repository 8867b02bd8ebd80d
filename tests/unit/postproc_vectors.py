#!/usr/bin/env python3
"""Vectors and expected memory contents for the post-processing unit testbench.

gen DIR writes the memory images, the plan that the testbench follows and the
expected contents after every step. check DIR compares the testbench's dumps
with them. run DIR does both around a Verilator build and simulation.
"""

import math
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_1024x16_c2_bm_bist.v", "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

METRIC_WIDTH = 14
COUNTS = {}


def count(name, condition=True):
    if condition:
        COUNTS[name] = COUNTS.get(name, 0) + 1

SYNC = [1, 1, -1, 1, -1, -1, 1, -1]
WEIGHT = [(2 * j * 65536 + 19) // 38 for j in range(19)]
RECIPROCAL = [(2 ** 22 + 64 + f) // (2 * (64 + f)) for f in range(64)]
INIT_WORD = 1024 << 16


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def satu16(value):
    return max(0, min(65535, value))


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bitrev11(k):
    return int(format(k, "011b")[::-1], 2)


def location(k):
    point = bitrev11(k % 2048)
    parity = bin(point).count("1") & 1
    return 2 * parity + (point & 1), point >> 2


def pack_state(hr, hi, variance, spillover):
    return ((hr & 0xFFFF) << 48) | ((hi & 0xFFFF) << 32) | (variance << 16) | spillover


def unpack_state(word):
    return s16(word >> 48), s16(word >> 32), (word >> 16) & 0xFFFF, word & 0xFFFF


def sideband_steps(partitions):
    """(u, reference, j) of one sideband in processing order."""
    u0 = 266 - 19 * partitions
    steps = [(u0, True, 0)]
    for p in range(u0 // 19, 14):
        steps.append((19 * (p + 1), True, 0))
        steps.extend((19 * p + j, False, j) for j in range(1, 19))
    return steps


def process(cfg, branch, xf, state, softbuf, metric_width):
    """One branch of post-processing on the memory images, in place."""
    steps = sideband_steps(cfg["partitions"])
    deviation = cfg["dev_a"] if branch == 0 else cfg["dev_b"]
    raw_refs = {0: [None, None], 1: [None, None]}
    n = 0
    for u, reference, j in steps:
        for upper in (0, 1):
            k = 280 + u if upper else -(280 + u)
            bank, word = location(k)
            yr, yi = s16(xf[bank][word] >> 16), s16(xf[bank][word])
            macro = 2 * branch + upper
            hr, hi, variance, spillover = unpack_state(state[macro][u])

            # channel estimate
            if reference:
                b = cfg["block_pos"]
                if b < 8:
                    t = SYNC[b]
                else:
                    t = 1 if yr * hr + yi * hi >= 0 else -1
                raw = (sat(t * yr, 16), sat(t * yi, 16))
                count("reference negative", t < 0)
                count("reference saturated", raw != (t * yr, t * yi))
                raw_refs[upper] = [raw_refs[upper][1], raw]
            else:
                r0, r1 = raw_refs[upper]
                raw = (r0[0] + (((r1[0] - r0[0]) * WEIGHT[j]) >> 16),
                       r0[1] + (((r1[1] - r0[1]) * WEIGHT[j]) >> 16))
            count("estimate unset", hr == 0 and hi == 0)
            count("estimate inverted", (hr or hi) and raw[0] * hr + raw[1] * hi < 0)
            if (hr == 0 and hi == 0) or raw[0] * hr + raw[1] * hi < 0:
                new_h = raw
            else:
                shift = cfg["est_shift"]
                new_h = (hr + ((raw[0] - hr) >> shift), hi + ((raw[1] - hi) >> shift))

            # decision error
            if reference:
                er = yr - t * hr
                ei = yi - t * hi
            else:
                zr = yr * hr + yi * hi
                zi = yi * hr - yr * hi
                ar = 1 if zr >= 0 else -1
                ai = 1 if zi >= 0 else -1
                gr = (hr * 23170 + 16384) >> 15
                gi = (hi * 23170 + 16384) >> 15
                er = yr - (gr * ar - gi * ai)
                ei = yi - (gr * ai + gi * ar)
            error = satu16(er * er + ei * ei)
            count("error saturated", er * er + ei * ei > 65535)
            count("error below spillover", error < spillover)

            # spillover and variance
            x = max(0, cfg["spill_range"] + (deviation >> 5) - (280 + u))
            target = satu16(cfg["spill_gain"] * x)
            new_s = spillover + ((target - spillover) >> cfg["spill_shift"])
            clean = max(0, error - spillover)
            new_v = max(1, variance + ((clean - variance) >> cfg["var_shift"]))
            count("variance floor", variance + ((clean - variance) >> cfg["var_shift"]) < 1)
            count("target saturated", cfg["spill_gain"] * x > 65535)
            state[macro][u] = pack_state(new_h[0], new_h[1], new_v, new_s)

            if reference:
                continue

            # soft bits
            pr = new_h[0] * yr + new_h[1] * yi
            pi = new_h[0] * yi - new_h[1] * yr
            total = new_v + new_s
            e = total.bit_length() - 1
            f = ((total << 6) >> e) & 63
            shift = 15 + e - cfg["soft_gain"]
            erase = 16 * new_s > cfg["erase_ratio"] * new_v
            count("erased", erase)
            count("data step")
            count("metric saturated", not erase and abs((pr * RECIPROCAL[f]) >> shift) >= 1 << (metric_width - 1))
            soft_i = 0 if erase else sat((pr * RECIPROCAL[f]) >> shift, metric_width)
            soft_q = 0 if erase else sat((pi * RECIPROCAL[f]) >> shift, metric_width)
            if branch == 0:
                softbuf[2 * n] = soft_i & 0xFFFF
                softbuf[2 * n + 1] = soft_q & 0xFFFF
            else:
                count("sum saturated", abs(s16(softbuf[2 * n]) + soft_i) >= 1 << (metric_width - 1))
                sum_i = sat(s16(softbuf[2 * n]) + soft_i, metric_width)
                sum_q = sat(s16(softbuf[2 * n + 1]) + soft_q, metric_width)
                xf[bank][word] = ((sum_i & 0xFFFF) << 16) | (sum_q & 0xFFFF)
            n += 1


def initialize(state, first, last):
    for macro in range(4):
        for u in range(first, last):
            state[macro][u] = INIT_WORD


# test cases

def cplx_word(yr, yi):
    return ((sat(int(round(yr)), 16) & 0xFFFF) << 16) | (sat(int(round(yi)), 16) & 0xFFFF)


def random_word(rng, bits):
    return rng.getrandbits(bits)


def extreme16(rng):
    return rng.choice([-32768, -32767, -1, 0, 1, 32767, rng.randint(-32768, 32767)])


def channel(rng, amplitude):
    """Smooth channel per sideband: amplitude ripple and a phase slope over u."""
    phase0 = rng.uniform(-math.pi, math.pi)
    slope = rng.uniform(-0.03, 0.03)
    ripple = rng.uniform(0.0, 0.4)
    period = rng.uniform(40, 200)
    return [amplitude * (1 + ripple * math.sin(2 * math.pi * u / period))
            * complex(math.cos(phase0 + slope * u), math.sin(phase0 + slope * u))
            for u in range(267)]


def make_bins(rng, reference_value, amplitude, noise, extremes=False):
    """2,048 bins as four banks of 512 words with a channel on the sidebands."""
    xf = [[random_word(rng, 32) for _ in range(512)] for _ in range(4)]
    channels = {}
    for upper in (0, 1):
        h = channel(rng, amplitude)
        channels[upper] = h
        for u in range(267):
            k = 280 + u if upper else -(280 + u)
            if u % 19 == 0:
                symbol = complex(reference_value, 0)
            else:
                symbol = complex(rng.choice([-1, 1]), rng.choice([-1, 1])) / math.sqrt(2)
            y = h[u] * symbol + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            if extremes and rng.random() < 0.05:
                y = complex(extreme16(rng), extreme16(rng))
            if extremes and u % 19 == 0 and rng.random() < 0.3:
                y = complex(-32768, rng.choice([-32768, y.imag]))
            bank, word = location(k)
            xf[bank][word] = cplx_word(y.real, y.imag)
    return xf, channels


def base_config():
    return {"partitions": 14, "est_shift": 4, "var_shift": 4, "spill_shift": 4,
            "spill_range": 146, "spill_gain": 16, "erase_ratio": 0x40, "soft_gain": 8,
            "block_pos": 0, "dev_a": 0, "dev_b": 0}


def build_plan(seed):
    rng = random.Random(seed)
    plan = []
    state = [[random_word(rng, 64) for _ in range(512)] for _ in range(4)]
    softbuf = [random_word(rng, 16) for _ in range(1024)]
    plan.append(("load_state", [list(m) for m in state]))
    plan.append(("load_softbuf", list(softbuf)))
    plan.append(("load_xf", "initial", 0, [[random_word(rng, 32) for _ in range(512)]
                                          for _ in range(4)]))

    # initialization over all words, then an empty range
    plan.append(("init", 0, 511))
    initialize(state, 0, 511)
    plan.append(("init", 100, 100))

    symbols = []
    # acquisition from initialized state at a sync position
    cfg = base_config()
    cfg.update(block_pos=0, dev_a=3000, dev_b=5000)
    symbols.append(("acquire", cfg, 1, 4000, 150, None))
    # negative sync reference, some partitions start inverted
    cfg = base_config()
    cfg.update(block_pos=2, est_shift=2, var_shift=3, dev_a=12000, dev_b=9000)
    symbols.append(("sync_negative", cfg, -1, 4000, 200, "invert"))
    # narrow mode at a position without sync, decision-directed reference
    cfg = base_config()
    cfg.update(partitions=10, block_pos=13, est_shift=1, var_shift=2, spill_shift=2,
               soft_gain=10, dev_a=20000, dev_b=1000)
    symbols.append(("narrow_nosync", cfg, -1, 6000, 300, None))
    # strong spillover close to the host, erasing many subcarriers
    cfg = base_config()
    cfg.update(partitions=12, block_pos=21, spill_range=511, spill_gain=255, spill_shift=0,
               erase_ratio=0x08, var_shift=1, dev_a=50000, dev_b=40000)
    symbols.append(("spillover", cfg, 1, 3000, 100, None))
    # widening back to 14 partitions after initializing the new words
    cfg = base_config()
    cfg.update(partitions=14, block_pos=7, est_shift=0, var_shift=0, spill_shift=7,
               soft_gain=15, erase_ratio=0xFF, dev_a=65535, dev_b=65535)
    symbols.append(("widen", cfg, -1, 8000, 400, "init_new"))
    # random state words and bins with extreme values
    for name, partitions in (("random11", 11), ("random14", 14)):
        cfg = base_config()
        cfg.update(partitions=partitions, block_pos=rng.randrange(32),
                   est_shift=rng.randrange(8), var_shift=rng.randrange(8),
                   spill_shift=rng.randrange(8), spill_range=rng.randrange(512),
                   spill_gain=rng.randrange(256), erase_ratio=rng.randrange(256),
                   soft_gain=rng.randrange(16), dev_a=rng.randrange(65536),
                   dev_b=rng.randrange(65536))
        symbols.append((name, cfg, rng.choice([-1, 1]), 9000, 3000, "random"))
    # small soft gain with large bins to reach the metric saturation
    cfg = base_config()
    cfg.update(partitions=10, block_pos=31, soft_gain=0, est_shift=3, dev_a=0, dev_b=100)
    symbols.append(("gain0", cfg, 1, 20000, 2000, None))
    cfg = base_config()
    cfg.update(partitions=11, block_pos=4, soft_gain=15, var_shift=7, spill_gain=0, dev_a=7)
    symbols.append(("gain15", cfg, -1, 500, 20, None))
    # quiet bins against large stored spillover, and references at full scale
    cfg = base_config()
    cfg.update(partitions=14, block_pos=5, soft_gain=2, var_shift=1, spill_shift=5,
               spill_gain=3, dev_a=9000, dev_b=14000, erase_ratio=0xC0)
    symbols.append(("quiet", cfg, 1, 1500, 60, "quiet"))
    # no spillover at a zero erase ratio, where the test holds with equality
    cfg = base_config()
    cfg.update(partitions=12, block_pos=3, spill_gain=0, spill_shift=0, erase_ratio=0,
               soft_gain=4, dev_a=30000, dev_b=30000)
    symbols.append(("no_spill", cfg, 1, 2500, 100, None))
    # the remaining sync positions
    for position in (1, 6):
        cfg = base_config()
        cfg.update(partitions=10, block_pos=position, soft_gain=3, dev_a=4000, dev_b=4000)
        symbols.append(("sync%d" % position, cfg, SYNC[position], 3000, 150, None))

    for name, cfg, reference_value, amplitude, noise, special in symbols:
        if special == "invert":
            # partitions 3 to 6 of branch A hold the negative of a fair estimate
            for upper in (0, 1):
                for u in range(57, 133):
                    hr, hi, v, s = unpack_state(state[upper][u])
                    state[upper][u] = pack_state(-hr if hr else -2500, -hi if hi else 1800, v, s)
            plan.append(("load_state", [list(m) for m in state]))
        if special == "init_new":
            plan.append(("init", 0, 38))
            initialize(state, 0, 38)
        if special == "quiet":
            for macro in range(4):
                for u in range(267):
                    hr, hi, v, s = unpack_state(state[macro][u])
                    state[macro][u] = pack_state(hr, hi, rng.randrange(1, 3000),
                                                 rng.randrange(0, 4000))
            plan.append(("load_state", [list(m) for m in state]))
        if special == "random":
            for macro in range(4):
                for u in range(267):
                    choice = rng.random()
                    if choice < 0.1:
                        hr, hi = 0, 0
                    elif choice < 0.3:
                        hr, hi = extreme16(rng), extreme16(rng)
                    else:
                        hr, hi = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
                    v = rng.choice([0, 1, 65535, rng.randrange(65536)])
                    s = rng.choice([0, 65535, rng.randrange(65536)])
                    state[macro][u] = pack_state(hr, hi, v, s)
            plan.append(("load_state", [list(m) for m in state]))
        for branch in (0, 1):
            xf, channels = make_bins(rng, reference_value, amplitude, noise,
                                     extremes=(special == "random"))
            if special == "quiet":
                for upper in (0, 1):
                    for u in range(267):
                        _, _, v, s = unpack_state(state[2 * branch + upper][u])
                        h = channels[upper][u]
                        state[2 * branch + upper][u] = pack_state(int(round(h.real)),
                                                                  int(round(h.imag)), v, s)
                plan.append(("load_state", [list(m) for m in state]))
            plan.append(("load_xf", name, branch, [list(b) for b in xf]))
            plan.append(("run", name, branch, dict(cfg)))
            process(cfg, branch, xf, state, softbuf, METRIC_WIDTH)
            plan.append(("expect", name, branch, [list(b) for b in xf],
                         [list(m) for m in state], list(softbuf)))
    return plan


def initialize_expect(plan):
    """Insert expected images after the initialization steps."""
    out = []
    state = None
    softbuf = None
    xf = None
    for step in plan:
        out.append(step)
        if step[0] == "load_state":
            state = [list(m) for m in step[1]]
        elif step[0] == "load_softbuf":
            softbuf = list(step[1])
        elif step[0] == "load_xf":
            xf = [list(b) for b in step[3]]
        elif step[0] == "init":
            initialize(state, step[1], step[2])
            out.append(("expect", "init%d_%d" % (step[1], step[2]), 0,
                        xf if xf is not None else [[0] * 512 for _ in range(4)],
                        [list(m) for m in state], list(softbuf)))
        elif step[0] == "expect":
            state = [list(m) for m in step[4]]
            softbuf = list(step[5])
            xf = [list(b) for b in step[3]]
    return out


def generate(directory):
    """Plan lines: 1 xf image, 2 state image, 3 buffer image, 4 initialize,
    5 process a branch, 6 dump, 0 end; files are named by the line's index."""
    directory.mkdir(parents=True, exist_ok=True)
    plan = initialize_expect(build_plan(20260101))
    lines = []
    for index, step in enumerate(plan):
        kind = step[0]
        if kind == "load_state":
            write_words(directory / ("state%02d.hex" % index), [w for m in step[1] for w in m], 16)
            lines.append("2 %d" % index)
        elif kind == "load_softbuf":
            write_words(directory / ("softbuf%02d.hex" % index), step[1], 4)
            lines.append("3 %d" % index)
        elif kind == "load_xf":
            write_words(directory / ("xf%02d.hex" % index), [w for b in step[3] for w in b], 8)
            lines.append("1 %d" % index)
        elif kind == "init":
            lines.append("4 %d %d" % (step[1], step[2]))
        elif kind == "run":
            cfg = step[3]
            lines.append("5 %d %d %d %d %d %d %d %d %d %d %d %d" % (
                step[2], cfg["partitions"], cfg["est_shift"], cfg["var_shift"],
                cfg["spill_shift"], cfg["spill_range"], cfg["spill_gain"],
                cfg["erase_ratio"], cfg["soft_gain"], cfg["block_pos"],
                cfg["dev_a"], cfg["dev_b"]))
        elif kind == "expect":
            write_words(directory / ("expect_xf_%02d.hex" % index), [w for b in step[3] for w in b], 8)
            write_words(directory / ("expect_st_%02d.hex" % index), [w for m in step[4] for w in m], 16)
            write_words(directory / ("expect_sb_%02d.hex" % index), step[5], 4)
            lines.append("6 %d" % index)
    (directory / "plan.txt").write_text("\n".join(lines) + "\n0\n")
    for name in sorted(COUNTS):
        print("%-22s %d" % (name, COUNTS[name]))


def write_words(path, words, digits):
    path.write_text("".join("%0*x\n" % (digits, w) for w in words))


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def check(directory):
    tags = ["%02d" % int(line.split()[1])
            for line in (directory / "plan.txt").read_text().splitlines()
            if line.startswith("6 ")]
    total = 0
    failures = 0
    for tag in tags:
        for memory in ("xf", "st", "sb"):
            expected = read_words(directory / ("expect_%s_%s.hex" % (memory, tag)))
            dump_path = directory / ("dump_%s_%s.hex" % (memory, tag))
            if not dump_path.exists():
                print("missing dump %s" % dump_path.name)
                failures += 1
                continue
            actual = read_words(dump_path)
            if len(actual) != len(expected):
                print("%s %s: %d words, expected %d" % (tag, memory, len(actual), len(expected)))
                failures += 1
                continue
            bad = [i for i, (a, e) in enumerate(zip(actual, expected)) if a != e]
            total += len(expected)
            failures += len(bad)
            for i in bad[:5]:
                print("%s %s word %d: %x, expected %x" % (tag, memory, i, actual[i], expected[i]))
            if bad:
                print("%s %s: %d mismatches" % (tag, memory, len(bad)))
    print("compared %d words in %d dumps, %d mismatches" % (total, len(tags) * 3, failures))
    return failures == 0 and total > 0


def run(directory):
    """Build the testbench with Verilator, run it in DIR and check the dumps."""
    generate(directory)
    directory = directory.resolve()
    models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [ROOT / "tests/unit/postproc_tb.sv"]
    sources += [ROOT / "rtl" / name for name in ("postproc.sv", "channel_est.sv", "host_tracker.sv",
                                                  "weighting.sv", "sram_sp.sv", "clock_gate.sv")]
    sources += [models / name for name in SRAM_MODELS]
    cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    libraries = ["-v", str(cells / "sg13g2_stdcell.v"), "-v", str(cells / "sg13g2_udp.v")]
    build = directory / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-WIDTH",
               "-DFUNCTIONAL", "+define+METRIC_WIDTH=%d" % METRIC_WIDTH,
               "--top-module", "postproc_tb", "-Mdir", str(build), "-o", "postproc_tb"]
    result = subprocess.run(command + [str(path) for path in sources] + libraries,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        return False
    result = subprocess.run([str(build / "postproc_tb")], cwd=directory,
                            capture_output=True, text=True)
    print("\n".join(line for line in result.stdout.splitlines() if not line.startswith("- ")))
    return "UNIT PASS" in result.stdout and check(directory)


def main():
    global METRIC_WIDTH
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("gen", "check", "run"):
        print("usage: postproc_vectors.py gen|check|run DIR [METRIC_WIDTH]")
        return 2
    directory = Path(sys.argv[2])
    if len(sys.argv) == 4:
        METRIC_WIDTH = int(sys.argv[3])
    if sys.argv[1] == "gen":
        generate(directory)
        return 0
    if sys.argv[1] == "run":
        return 0 if run(directory) else 1
    return 0 if check(directory) else 1


if __name__ == "__main__":
    sys.exit(main())
