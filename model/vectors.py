import argparse
import sys
from pathlib import Path

import numpy as np

from .fft import POINT_BANK, fft_passes, twiddle_words
from .fixed import NPOINTS, to_hex
from .frontend import FILTER_TAPS, filter_step, filtered_deviation, step_angle
from .make_cases import build, cases
from .postproc import STATE_WORDS, pack_state_word, rotate_estimates, softbit_buffer, transform_words
from .receiver import Receiver

STATE_NAMES = ("lo", "up")


def write_lines(path, values):
    path.write_text("\n".join(values) + "\n")


def sample_words(re, im):
    return ((np.asarray(re) & 0xFFFF) << 16) | (np.asarray(im) & 0xFFFF)


def bank_images(re, im):
    words = sample_words(re, im)
    banks = np.zeros((4, 512), dtype=np.int64)
    for point in range(NPOINTS):
        banks[POINT_BANK[point], point >> 2] = words[point]
    return banks


def state_image(state, side):
    return [to_hex(pack_state_word(*state[side, u]), 64) for u in range(STATE_WORDS)]


def write_vectors(out, case_name="workload", symbol_index=1):
    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "twiddle.hex", [to_hex(w, 32) for w in twiddle_words()])

    case = next(c for c in cases() if c.name == case_name)
    pairs, events, _, _ = build(case)
    broken = [case.broken_pair] if case.broken_pair is not None else []
    symbol = Receiver(keep_detail=True).run(pairs, events, broken)[symbol_index]
    detail = symbol.detail
    before, after = detail["state_before"], detail["state_after"]

    config = symbol.config
    (out / "symbol.txt").write_text(
        "case %s symbol %d boundary_pair %d block_pos %d dev_a %d dev_b %d partitions %d est_shift %d var_shift %d "
        "spill_shift %d spill_range %d spill_gain %d erase_ratio %d soft_gain %d\n" % (
            case_name, symbol_index, symbol.boundary_pair, symbol.block_pos, symbol.dev[0], symbol.dev[1],
            config.partitions, config.est_shift, config.var_shift, config.spill_shift, config.spill_range,
            config.spill_gain, config.erase_ratio, config.soft_gain))

    for branch, name in enumerate("ab"):
        capture = detail["capture"]
        words = sample_words(capture[:, 2 * branch], capture[:, 2 * branch + 1])
        write_lines(out / ("cap_%s0.hex" % name), [to_hex(w, 32) for w in words[:1024]])
        write_lines(out / ("cap_%s1.hex" % name), [to_hex(w, 32) for w in words[1024:]])
        stages = fft_passes(capture[:, 2 * branch], capture[:, 2 * branch + 1])
        for s, (re, im) in enumerate(stages[1:]):
            banks = bank_images(re, im)
            for bank in range(4):
                write_lines(out / ("fft_%s_pass%02d_xf%d.hex" % (name, s, bank)), [to_hex(w, 32) for w in banks[bank]])
        for side in (0, 1):
            write_lines(out / ("state_%s_%s_before.hex" % (name, STATE_NAMES[side])), state_image(before[branch], side))
            write_lines(out / ("state_%s_%s_after.hex" % (name, STATE_NAMES[side])), state_image(after[branch], side))
        rows = []
        for step in detail["steps"][branch]:
            rows.append(" ".join(str(v) for v in (
                step.side, step.u, step.k, step.point, int(step.reference), step.y[0], step.y[1], step.h[0], step.h[1],
                step.v, step.s, step.raw[0], step.raw[1], step.h_new[0], step.h_new[1], step.v_new, step.s_new,
                step.error, step.target, step.soft[0], step.soft[1], int(step.erased), step.number)))
        header = ("side u k point reference yr yi hr hi v s rawr rawi hr_new hi_new v_new s_new error target "
                  "soft_i soft_q erased number")
        write_lines(out / ("steps_%s.txt" % name), [header] + rows)

    buffer = softbit_buffer(detail["steps"][0])
    write_lines(out / "softbit_buf.hex", [to_hex(w, 16) for w in buffer])
    re, im = detail["points"][1]
    banks = bank_images(re, im)
    for (bank, word), value in transform_words(detail["combined"]).items():
        banks[bank, word] = value
    for bank in range(4):
        write_lines(out / ("xf%d_after_b.hex" % bank), [to_hex(w, 32) for w in banks[bank]])
    write_lines(out / "drain.hex", [to_hex(w, 16) for w in symbol.words])

    rotated = [s.copy() for s in after]
    for move in (1, -16):
        for s in rotated:
            rotate_estimates(s, move)
        for branch, name in enumerate("ab"):
            for side in (0, 1):
                write_lines(out / ("rotate_%+d_%s_%s.hex" % (move, name, STATE_NAMES[side])),
                            state_image(rotated[branch], side))

    # step angles of branch A's first pairs, and the filter's steps and outputs from power-up
    count = 4000
    previous = np.vstack([np.zeros((1, 4), dtype=np.int64), pairs[:count - 1]])
    angles = step_angle(pairs[:count, 0], pairs[:count, 1], previous[:, 0], previous[:, 1])
    write_lines(out / "deviation_a.hex", ["%s%s%s%s %s" % (to_hex(x[0], 16), to_hex(x[1], 16), to_hex(p[0], 16),
                                                           to_hex(p[1], 16), to_hex(a, 18))
                                          for x, p, a in zip(pairs[:count].tolist(), previous.tolist(),
                                                             angles.tolist())])
    history = [0] * FILTER_TAPS
    lines = []
    for k, angle in enumerate(angles.tolist()):
        history = [filter_step(angle)] + history[:-1]
        counted = int(k + 1 >= FILTER_TAPS)
        lines.append("%s %s %d" % (to_hex(history[0], 16), to_hex(filtered_deviation(history), 16), counted))
    write_lines(out / "deviation_filter_a.hex", lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write unit vectors for the transform, post-processing and front end.")
    parser.add_argument("--out", type=Path, default=Path("build/model/vectors"))
    parser.add_argument("--case", default="workload")
    parser.add_argument("--symbol", type=int, default=1)
    args = parser.parse_args(argv)
    write_vectors(args.out, args.case, args.symbol)
    return 0


if __name__ == "__main__":
    sys.exit(main())
