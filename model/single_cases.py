import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

from .generator import SYMBOL_PAIRS, Channel, Generator, Host
from .make_cases import (BLOCK_PHASE, CASES_DIR, CLIP_GAIN, ERASE, ERASURE_RANGE, MODE, SMOOTH, SOFT_GAIN, SPILL_GAIN,
                         SPILL_RANGE, STATUS, WINDOW, Case, check_clipped, deviation_case, reset_boundary_case,
                         reset_tuner_case, stereo_case, write, write_case)
from .receiver import (BIST_END, BIST_START, CHIP_RELEASE, CHIP_RESET, CLIPPED, CORE_RELEASE, CORE_RESET, MARKER,
                       RESET_COUNTED, RESET_CUT, TIMED_CLEAR, TIMED_READ, TIMED_RESET)

SINGLE_DIR = CASES_DIR / "single"
FILES = ("in.hex", "events.hex", "out.hex", "sym.hex", "params.hex")
MARK_JUMP = 0x80
# the core datapath reset falls 84 pairs after the first boundary, inside the post-processing
PIPE_RESET_PAIR = SYMBOL_PAIRS - 1 + 84
CTRL = 0x01
# a memory test ends about 75 pairs after bist_en rises
BIST_PAIRS = 120
# tuner resets timed within the deviation measurement of a boundary sample, which steps in cycle 11 and ends in
# cycle 61
BOUNDARY_RESET_CYCLES = (23, 40, 23)


def tuner(gain=1.0 * np.exp(0.3j), noise=1.5, **extra):
    return (Channel(gain=gain, echo=0.15 * np.exp(1.0j), echo_delay=3, noise=noise, **extra),)


def timed_events(boundaries):
    """Accesses timed to the limit events of the given symbols.

    boundaries: {symbol number: [(kind, which, cycles added)]}, with which "first" or "last" (the first or last
    limited word of the symbol), or "first_q" (the first, whose Q soft bit must be limited, so that a flag taken
    from Q as it leaves the weighting, a cycle early, is seen). A read in the cycle of the first sees the flag still
    clear and one a cycle later sees it set; a clear in the cycle of the last leaves it set and one a cycle later
    clears it; a core reset cuts off the words whose limit events come RESET_CUT or more cycles after its strobe.
    """
    def timed(symbols):
        events = []
        for number, accesses in boundaries.items():
            symbol = symbols[number]
            assert symbol.clip_cycles, ("no limited word to time against", number)
            for kind, which, extra in accesses:
                cycle = symbol.clip_cycles[-1] if which == "last" else symbol.clip_cycles[0]
                assert which != "first_q" or cycle in symbol.q_cycles, ("first limited word without Q", number)
                events.append((symbol.boundary_pair, kind, CTRL if kind == TIMED_RESET else STATUS, cycle + extra))
        return events
    return timed


def cases():
    moderate = Host(peak_deviation=50e3)
    result = [
        Case("workload", 3, Generator(seed=201, host=moderate, channels=tuner()), [write(10, BLOCK_PHASE, 6)],
             branches=1),
        Case("reset_core", 2, Generator(seed=202, host=moderate, channels=tuner()),
             [(2400, CORE_RESET, 0, 0), (2860, CORE_RELEASE, 0, 0), write(2861, BLOCK_PHASE, 3)], branches=1),
        Case("reset_pipe", 2, Generator(seed=214, host=moderate, channels=tuner()),
             [(PIPE_RESET_PAIR, CORE_RESET, 0, 0), (PIPE_RESET_PAIR + 40, CORE_RELEASE, 0, 0)], branches=1),
        reset_tuner_case(seed=203, quiet_seed=222, channels=tuner(), reset=2400, release=2860),
        Case("reset_chip", 2, Generator(seed=204, host=moderate, channels=tuner()),
             [write(10, SOFT_GAIN, 6), write(20, BLOCK_PHASE, 5),
              (2400, CHIP_RESET, 0, 0), (2860, CHIP_RELEASE, 0, 0), write(2861, SPILL_GAIN, 0x18)], branches=1),
        Case("spi", 2, Generator(seed=205, host=moderate, channels=tuner()),
             [(400, MARKER, SOFT_GAIN, 0x000F), write(600, SOFT_GAIN, 7), (1500, MARKER, MODE, 0x0000),
              write(2600, ERASE, 0x30), (3000, MARKER, SMOOTH, 0x0000), write(4000, SOFT_GAIN, 10)], branches=1),
        Case("modes", 4, Generator(seed=206, host=moderate, channels=tuner()),
             [write(20, MODE, 0), write(2460, MODE, 1), write(4160, MODE, 3), write(5820, MODE, 1),
              write(7280, MODE, 2)], branches=1),
        # a move of +2 latched at the boundary of the symbol that the -1 move skips starts another skipped symbol
        Case("offset", 8, Generator(seed=207, start=20, host=moderate, references={0: 1}, channels=tuner()),
             [write(10, BLOCK_PHASE, 25), write(1000, WINDOW, 1), write(4400, STATUS, 0x0010), write(5500, WINDOW, 0),
              write(7600, WINDOW, 2), write(11900, WINDOW, 19)], branches=1),
        # a move of -17 latched at the boundary of the short skipped symbol initializes the state again
        Case("window_short", 4, Generator(seed=212, host=moderate, channels=tuner()),
             [write(0, WINDOW, 2047), write(1, BLOCK_PHASE, 1), write(1000, WINDOW, 47), write(2220, WINDOW, 30)],
             branches=1),
        Case("erasure", 2, Generator(seed=208, host=Host(peak_deviation=110e3, tones=((1300.0, 1.0), (4100.0, 0.5))),
                                     channels=tuner(noise=1.0)),
             [write(10, SMOOTH, 0x0112), write(11, SPILL_RANGE, ERASURE_RANGE), write(12, SPILL_GAIN, 0xFF)], branches=1),
        # the chip reset after the memory test must clear bist_done
        Case("mbist", 2, Generator(seed=209, host=moderate, channels=tuner()),
             [(2300, BIST_START, 0, 0), (2300 + BIST_PAIRS, BIST_END, 0, 0), (2600, CHIP_RESET, 0, 0), (3060, CHIP_RELEASE, 0, 0)],
             branches=1),
        Case("sign", 3, Generator(seed=210, host=moderate, references={0: 1}, channels=tuner(jumps=((2168, -1.0),))),
             [write(10, BLOCK_PHASE, 30), (2168, MARKER, MARK_JUMP, 0)], branches=1),
        clipped_case(moderate),
        deviation_case(seed=219, branches=1),
        stereo_case(seed=220, branches=1),
        reset_boundary_case(seed=221, channels=tuner(), cycles=BOUNDARY_RESET_CYCLES),
    ]
    # timing_lost is set by the start after rst_n, so every case clears it first
    for case in result:
        case.events.insert(0, write(5, STATUS, 0x0001))
        case.events.sort(key=lambda event: event[0])
    return result


def clipped_case(host):
    """STATUS.clipped with one branch: set by the transform-bank write of a word with a limited soft bit."""
    b0 = SYMBOL_PAIRS - 1
    b1 = b0 + SYMBOL_PAIRS
    bist = b1 + 200
    b2 = bist + BIST_PAIRS + SYMBOL_PAIRS - 1
    b3 = b2 + SYMBOL_PAIRS
    b4 = b3 + 160 + SYMBOL_PAIRS - 1
    b5 = b4 + 160 + SYMBOL_PAIRS - 1
    b7 = b5 + 2 * SYMBOL_PAIRS + 1
    events = [write(10, SOFT_GAIN, CLIP_GAIN),
              # clear until the first symbol's first limited word is written, cleared a cycle after its last one,
              # and clear between symbols
              check_clipped(b0 + 110), check_clipped(b0 + 1500),
              # set by the second symbol's words (timed read), and a limit wins over a clear in the same cycle; a
              # core reset while the port sends the symbol and a memory test keep the flag
              check_clipped(b1 + 96), (b1 + 100, CORE_RESET, 0, 0), (b1 + 140, CORE_RELEASE, 0, 0),
              check_clipped(b1 + 160), (bist, BIST_START, 0, 0), (bist + BIST_PAIRS, BIST_END, 0, 0),
              check_clipped(bist + BIST_PAIRS + 20), write(bist + BIST_PAIRS + 40, STATUS, CLIPPED),
              check_clipped(bist + BIST_PAIRS + 60), write(bist + BIST_PAIRS + 80, SOFT_GAIN, 6),
              # a symbol with no limited word
              check_clipped(b2 + 110), write(b2 + 300, SOFT_GAIN, CLIP_GAIN),
              # a core reset that cuts off the first limited word's write leaves the flag clear
              (b3 + 160, CORE_RELEASE, 0, 0), check_clipped(b3 + 180),
              # a core reset just after the first limited word's write leaves it set
              (b4 + 160, CORE_RELEASE, 0, 0), check_clipped(b4 + 180), write(b4 + 190, STATUS, CLIPPED),
              # every subcarrier erased at the highest gain
              write(b4 + 200, ERASE, 0), write(b4 + 210, SPILL_RANGE, 0x1FF), write(b4 + 220, SOFT_GAIN, 15),
              check_clipped(b5 + 110), check_clipped(b5 + 200),
              # a window move keeps the flag that the next symbol sets
              write(b5 + 300, ERASE, 0x40), write(b5 + 310, SPILL_RANGE, 0x92), write(b5 + 320, SOFT_GAIN, CLIP_GAIN),
              write(b5 + 330, WINDOW, 1), write(b5 + SYMBOL_PAIRS + 300, SOFT_GAIN, 6), check_clipped(b7 + 110)]
    timed = {0: [(TIMED_READ, "first_q", 0), (TIMED_CLEAR, "last", 1)],
             1: [(TIMED_READ, "first", 1), (TIMED_CLEAR, "last", 0)],
             3: [(TIMED_RESET, "first", -RESET_CUT)],
             4: [(TIMED_RESET, "first", -RESET_COUNTED)]}
    return Case("clipped", 8, Generator(seed=215, host=host, channels=tuner()), events,
                timed=timed_events(timed), branches=1)


def generate(root, names=None, verbose=False):
    for case in cases():
        if names and case.name not in names:
            continue
        symbols = write_case(case, root / case.name)
        if verbose:
            summary = " ".join("%d%s" % (s.config.partitions, "z" if s.skipped else "*" if s.flags else "")
                               for s in symbols)
            print("%-12s %s" % (case.name, summary))


def compare(root):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        return ["%s/%s" % (case.name, name) for case in cases() for name in FILES
                if not (root / case.name / name).exists()
                or not filecmp.cmp(root / case.name / name, fresh / case.name / name, shallow=False)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the single-tuner derivative's test cases from the model.")
    parser.add_argument("--out", type=Path, default=SINGLE_DIR)
    parser.add_argument("--check", action="store_true", help="compare the files on disk with a fresh generation")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    if args.check:
        differences = compare(args.out)
        for name in differences:
            print("differs: %s" % name)
        return 1 if differences else 0
    generate(args.out, args.names, verbose=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
