import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .fixed import to_hex
from .generator import SYMBOL_PAIRS, Channel, Generator, Host
from .postproc import DEFAULT_METRIC_WIDTH
from .receiver import (BIST_END, BIST_START, CHIP_RELEASE, CHIP_RESET, CORE_RELEASE, CORE_RESET, END, FLAG_ZERO,
                       MARKER, TUNER_RELEASE, TUNER_RESET, WRITE, Receiver)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
TAIL_PAIRS = 280
NO_PAIR = 0xFFFFFFFF
MARK_JUMP, MARK_BROKEN = 0x80, 0x81
MODE, WINDOW, ERASE, SMOOTH, SPILL_RANGE, SPILL_GAIN, SOFT_GAIN, BLOCK_PHASE = 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09
STATUS = 0x10


@dataclass
class Case:
    name: str
    symbols: int
    generator: Generator
    events: list = field(default_factory=list)
    broken_pair: int = None
    word_select_offset: int = 0


def write(pair, addr, value):
    return (pair, WRITE, addr, value)


def two_branches(gain_a=1.0 * np.exp(0.3j), gain_b=0.75 * np.exp(-2.0j), noise_a=1.5, noise_b=3.0, **extra):
    return (Channel(gain=gain_a, echo=0.15 * np.exp(1.0j), echo_delay=3, noise=noise_a, **extra.get("a", {})),
            Channel(gain=gain_b, echo=0.25 * np.exp(-0.5j), echo_delay=5, noise=noise_b, **extra.get("b", {})))


def cases():
    moderate = Host(peak_deviation=50e3)
    result = [
        Case("workload", 3, Generator(seed=101, host=moderate, channels=two_branches()),
             [write(10, BLOCK_PHASE, 6)]),
        Case("reset_core", 2, Generator(seed=102, host=moderate, channels=two_branches()),
             [(3860, CORE_RESET, 0, 0), (4320, CORE_RELEASE, 0, 0), write(4321, BLOCK_PHASE, 3)]),
        Case("reset_tuner", 2, Generator(seed=103, host=moderate, channels=two_branches()),
             [(3860, TUNER_RESET, 0, 0), (4320, TUNER_RELEASE, 0, 0)]),
        Case("reset_chip", 2, Generator(seed=104, host=moderate, channels=two_branches()),
             [write(10, SOFT_GAIN, 6), write(20, BLOCK_PHASE, 5),
              (3860, CHIP_RESET, 0, 0), (4320, CHIP_RELEASE, 0, 0), write(4321, SPILL_GAIN, 0x18)]),
        Case("spi", 2, Generator(seed=105, host=moderate, channels=two_branches(gain_b=0.05 * np.exp(-2.0j))),
             [(400, MARKER, SOFT_GAIN, 0x000F), write(600, SOFT_GAIN, 7), (1500, MARKER, MODE, 0x0000),
              write(2600, ERASE, 0x30), (3000, MARKER, SMOOTH, 0x0000), write(4000, SOFT_GAIN, 10)]),
        Case("modes", 5, Generator(seed=106, host=moderate, channels=two_branches()),
             [write(20, MODE, 0),
              write(2460, MODE, 1), write(4160, MODE, 3),
              write(5820, MODE, 1),
              write(7280, MODE, 2),
              write(8740, MODE, 0)]),
        Case("offset", 9, Generator(seed=107, start=20, host=moderate, references={0: 1}, channels=two_branches()),
             [write(10, BLOCK_PHASE, 24), write(1000, WINDOW, 1), write(5500, WINDOW, 0), write(9700, WINDOW, 2), write(14000, WINDOW, 19)]),
        Case("erasure", 3, Generator(seed=108, host=Host(peak_deviation=110e3, tones=((1300.0, 1.0), (4100.0, 0.5))),
                                     channels=two_branches(noise_a=1.0, noise_b=1.5)),
             [write(10, SMOOTH, 0x0112), write(11, SPILL_RANGE, 0x10), write(12, SPILL_GAIN, 0xFF)]),
        # the chip reset after the memory test must clear bist_done
        Case("mbist", 3, Generator(seed=109, host=moderate, channels=two_branches()),
             [(3360, BIST_START, 0, 0), (4320, BIST_END, 0, 0), (4500, CHIP_RESET, 0, 0), (4960, CHIP_RELEASE, 0, 0)]),
        Case("sign", 3, Generator(seed=110, host=moderate, references={0: 1},
                                  channels=two_branches(a={"jumps": ((2168, -1.0),)})),
             [write(10, BLOCK_PHASE, 30), (2168, MARKER, MARK_JUMP, 0)]),
        Case("window_short", 3, Generator(seed=112, host=moderate, channels=two_branches()),
             [write(0, WINDOW, 2047), write(1, BLOCK_PHASE, 1), write(1000, WINDOW, 47)]),
        Case("pairing", 2, Generator(seed=111, start=2, host=moderate, channels=two_branches()),
             [(4299, MARKER, MARK_BROKEN, 1)], broken_pair=4299, word_select_offset=9),
    ]
    # timing_lost is set by the start after rst_n, so every case clears it first
    for case in result:
        case.events.insert(0, write(5, STATUS, 0x0001))
        case.events.sort(key=lambda event: event[0])
    return result


def plan(case):
    """Positions and block positions from the events alone, to line the transmitted blocks up with the receiver."""
    broken = [case.broken_pair] if case.broken_pair is not None else []
    longest = SYMBOL_PAIRS * (case.symbols + 3) + 4000
    receiver = Receiver(process=False)
    symbols = receiver.run(np.zeros((longest, 4), dtype=np.int64), case.events, broken)
    return symbols[:case.symbols]


def build(case, metric_width=DEFAULT_METRIC_WIDTH):
    planned = plan(case)
    generator = case.generator
    for symbol in planned:
        if not symbol.skipped:
            generator.blocks.setdefault(generator.symbol_at(symbol.boundary_pair - SYMBOL_PAIRS + 1), symbol.block_pos)
    pairs_count = planned[-1].boundary_pair + 1 + TAIL_PAIRS
    pairs = generator.pairs(pairs_count)
    events = [e for e in case.events if e[0] < pairs_count]
    broken = [case.broken_pair] if case.broken_pair is not None else []
    receiver = Receiver(metric_width=metric_width)
    symbols = receiver.run(pairs, events, broken)
    assert len(symbols) == case.symbols, (case.name, len(symbols))
    return pairs, events, symbols, receiver


def lost_before_tuner_reset(case, pairs, events):
    """STATUS.timing_lost as the tuner receiver is put in reset, or 1 where the case has no such reset."""
    starts = [e[0] for e in events if e[1] == TUNER_RESET]
    if not starts:
        return 1
    broken = [case.broken_pair] if case.broken_pair is not None and case.broken_pair < starts[0] else []
    receiver = Receiver(process=False)
    receiver.run(pairs[:starts[0]], [e for e in events if e[0] < starts[0]], broken)
    return receiver.timing_lost


def write_case(case, directory, metric_width=DEFAULT_METRIC_WIDTH):
    pairs, events, symbols, receiver = build(case, metric_width)
    directory.mkdir(parents=True, exist_ok=True)
    lines = ["".join(to_hex(v, 16) for v in row) for row in pairs.tolist()]
    (directory / "in.hex").write_text("\n".join(lines) + "\n")
    lines = [to_hex(j, 32) + to_hex(kind, 8) + to_hex(addr, 8) + to_hex(value, 16) for j, kind, addr, value in events]
    lines.append(to_hex(NO_PAIR, 32) + to_hex(END, 8) + "00" + "0000")
    (directory / "events.hex").write_text("\n".join(lines) + "\n")
    words = [to_hex(w, 16) for symbol in symbols for w in symbol.words]
    (directory / "out.hex").write_text("\n".join(words) + "\n")
    lines = [to_hex(len(symbols), 32)] + [to_hex(s.flags, 16) + to_hex(len(s.words), 16) for s in symbols]
    (directory / "sym.hex").write_text("\n".join(lines) + "\n")
    processed = [symbol for symbol in symbols if not symbol.flags & FLAG_ZERO]
    params = [len(pairs), case.word_select_offset, len(symbols), receiver.timing_lost,
              NO_PAIR if case.broken_pair is None else case.broken_pair, metric_width,
              processed[-1].dev[0], processed[-1].dev[1], lost_before_tuner_reset(case, pairs, events)]
    (directory / "params.hex").write_text("\n".join(to_hex(p, 32) for p in params) + "\n")
    return symbols


def generate(root, metric_width=DEFAULT_METRIC_WIDTH, names=None, verbose=False):
    for case in cases():
        if names and case.name not in names:
            continue
        symbols = write_case(case, root / case.name, metric_width)
        if verbose:
            summary = " ".join("%d%s" % (s.config.partitions, "z" if s.skipped else "*" if s.flags else "")
                               for s in symbols)
            print("%-12s %s" % (case.name, summary))


def compare(root, metric_width=DEFAULT_METRIC_WIDTH):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh, metric_width)
        differences = []
        for case in cases():
            for name in ("in.hex", "events.hex", "out.hex", "sym.hex", "params.hex"):
                ours, theirs = root / case.name / name, fresh / case.name / name
                if not ours.exists() or not filecmp.cmp(ours, theirs, shallow=False):
                    differences.append("%s/%s" % (case.name, name))
        return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--metric-width", type=int, default=DEFAULT_METRIC_WIDTH)
    parser.add_argument("--check", action="store_true", help="compare the files on disk with a fresh generation")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    if args.check:
        differences = compare(args.out, args.metric_width)
        for name in differences:
            print("differs: %s" % name)
        return 1 if differences else 0
    generate(args.out, args.metric_width, args.names, verbose=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
