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
from .receiver import (A_LAST_PAIR, PAIR_CYCLES, BIST_END, BIST_START, CHECK_CLIPPED, CHIP_RELEASE, CHIP_RESET, CLIPPED,
                       CORE_RELEASE, CORE_RESET, END, FLAG_ZERO, MARKER, TIMED_CLEAR, TIMED_READ, TIMED_RESET,
                       TUNER_RELEASE, TUNER_RESET, WRITE, Receiver)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
TAIL_PAIRS = 280
NO_PAIR = 0xFFFFFFFF
MARK_JUMP, MARK_BROKEN = 0x80, 0x81
MODE, WINDOW, ERASE, SMOOTH, SPILL_RANGE, SPILL_GAIN, SOFT_GAIN, BLOCK_PHASE = 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09
STATUS = 0x10
# a soft gain at which many of branch A's soft bits are limited
CLIP_GAIN = 10
# clk cycles from a timed clear to a timed read of STATUS, enough for the read's frame to start after the clear's
QUIET_CYCLES = 100
# a timed clear between branch A's and branch B's post-processing
CLEAR_BEFORE_B = 20000
# a core reset this many pairs after a boundary falls in branch B's post-processing
RESET_IN_B = 171


@dataclass
class Case:
    name: str
    symbols: int
    generator: Generator
    events: list = field(default_factory=list)
    broken_pair: int = None
    word_select_offset: int = 0
    # events timed to limit events, from the symbols of a first run: timed(symbols) -> events
    timed: object = None
    # pairs from this one on are taken from a second generator of the same length: (pair, generator)
    continued: tuple = None
    branches: int = 2


def write(pair, addr, value):
    return (pair, WRITE, addr, value)


def check_clipped(pair):
    """A read of STATUS at the pair; the model fills in the expected clipped bit."""
    return (pair, CHECK_CLIPPED, STATUS, 0)


def clipped_timing(boundaries):
    """Reads and clears of STATUS timed to limit events after the given boundaries.

    boundaries: {symbol number: [(kind, which, cycles added)]}, where which is "first" or "last" (branch A's first or
    last limited soft bit) or a function that gives a cycle of the symbol. A read in the cycle of the first limited
    soft bit sees the flag still clear and one a cycle later sees it set, which fixes that cycle; a clear in the cycle
    of the last one leaves the flag set and one a cycle later clears it.
    """
    def timed(symbols):
        events = []
        for number, accesses in boundaries.items():
            symbol = symbols[number]
            for kind, which, extra in accesses:
                if callable(which):
                    cycle = which(symbol)
                else:
                    assert symbol.clip_cycles, ("no limited soft bit to time against", number)
                    cycle = symbol.clip_cycles[0] if which == "first" else symbol.clip_cycles[-1]
                events.append((symbol.boundary_pair, kind, STATUS, cycle + extra))
        return events
    return timed


def branch_b_first(symbol):
    """The first limit event of branch B's post-processing."""
    cycles = sorted(set(symbol.branch_cycles) | set(symbol.sum_cycles))
    assert cycles, ("no limit event in branch B", symbol.boundary_pair)
    return cycles[0]


def lone_limit(source):
    """The first limit event in branch B's post-processing of the sum alone ("sum") or of branch B's soft bit alone
    ("branch") that no other limit event follows within QUIET_CYCLES."""
    def which(symbol):
        branch, total = set(symbol.branch_cycles), set(symbol.sum_cycles)
        events = sorted(branch | total)
        chosen = total - branch if source == "sum" else branch - total
        for k, cycle in enumerate(events):
            if cycle in chosen and (k + 1 == len(events) or events[k + 1] > cycle + QUIET_CYCLES):
                return cycle
        raise AssertionError("no lone limit event of kind %s after boundary %d" % (source, symbol.boundary_pair))
    return which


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
        clipped_case(moderate),
    ]
    # timing_lost is set by the start after rst_n, so every case clears it first
    for case in result:
        case.events.insert(0, write(5, STATUS, 0x0001))
        case.events.sort(key=lambda event: event[0])
    return result


def clipped_case(host):
    """STATUS.clipped: set by the limited soft bits of both branches and by limited sums, cleared by a write of 1."""
    b = [SYMBOL_PAIRS - 1 + SYMBOL_PAIRS * k for k in range(5)]
    release = b[4] + 160
    bist = release + 100
    after = bist + 960 + SYMBOL_PAIRS - 1
    events = [write(10, SOFT_GAIN, CLIP_GAIN),
              # set by branch A, cleared by a write of 1, set again by branch B and the sums; the pipeline
              # registers between symbols leave it clear after a clear that follows branch B
              check_clipped(b[0] + 110), write(b[0] + 115, STATUS, CLIPPED), check_clipped(b[0] + 120),
              check_clipped(b[0] + 250), write(b[0] + 300, STATUS, CLIPPED), check_clipped(b[0] + 1500),
              # a set wins over a clear in the same cycle
              check_clipped(b[1] + 110), write(b[1] + 115, STATUS, CLIPPED), write(b[1] + 300, STATUS, CLIPPED),
              check_clipped(b[2] + 110),
              # a symbol with no limited soft bit or sum, after a clear that follows branch B
              write(b[2] + 200, STATUS, CLIPPED), write(b[2] + 300, SOFT_GAIN, 6), check_clipped(b[2] + 1500),
              check_clipped(b[3] + 110), check_clipped(b[3] + 250),
              write(b[3] + 300, SOFT_GAIN, CLIP_GAIN),
              # a core reset between branch A's and branch B's post-processing keeps the flag, and so does a
              # memory test
              (b[4] + 120, CORE_RESET, 0, 0), (release, CORE_RELEASE, 0, 0), check_clipped(release + 20),
              (bist, BIST_START, 0, 0), (bist + 960, BIST_END, 0, 0), check_clipped(bist + 980),
              write(bist + 1000, STATUS, CLIPPED), check_clipped(bist + 1020),
              # every subcarrier erased at the highest gain, in both branches
              write(bist + 1040, ERASE, 0), write(bist + 1050, SPILL_RANGE, 0x1FF), write(bist + 1060, SOFT_GAIN, 15),
              check_clipped(after + 110), check_clipped(after + 200)]
    timed = {0: [(TIMED_READ, "first", 0)],
             1: [(TIMED_READ, "first", 1), (TIMED_CLEAR, "last", 0)],
             2: [(TIMED_READ, "first", 0), (TIMED_CLEAR, "last", 1)]}

    # The symbols that follow are received on another channel, with branch B the stronger one, from a core reset
    # on, within which their pairs take over from the generator of the symbols before.
    junction = after + 1 + TAIL_PAIRS
    start = SYMBOL_PAIRS * (junction // SYMBOL_PAIRS + 1)
    n = [start + SYMBOL_PAIRS - 1 + SYMBOL_PAIRS * k for k in range(4)]
    tested = SYMBOL_PAIRS * ((n[3] + RESET_IN_B + 1000) // SYMBOL_PAIRS + 1)
    sent = tested + SYMBOL_PAIRS - 1
    moved = SYMBOL_PAIRS * ((sent + 1200) // SYMBOL_PAIRS + 1)
    last = moved + SYMBOL_PAIRS - 1
    events += [(after + 242, CORE_RESET, 0, 0), (start, CORE_RELEASE, 0, 0),
               write(start + 10, BLOCK_PHASE, 29), write(start + 20, ERASE, 0x40),
               write(start + 30, SPILL_RANGE, 0x92), write(start + 40, SOFT_GAIN, 9),
               # only sums limited, with both branches in range
               check_clipped(n[0] + 110), check_clipped(n[0] + 250), write(n[0] + 300, STATUS, CLIPPED),
               # the first limited sum, and a clear in the cycle of the last one (timed)
               check_clipped(n[1] + 250), write(n[1] + 260, SOFT_GAIN, 10),
               # branch A's channel turned by 180 degrees at a differential reference, so that only branch B's
               # soft bits are limited; the cycle after the first, and a clear in the cycle of the last (timed)
               check_clipped(n[2] + 250), write(n[2] + 260, SOFT_GAIN, 9), write(n[2] + 300, STATUS, CLIPPED),
               # a core reset in branch B's post-processing before its first limited sum: the later ones are not
               # written and leave the flag clear
               check_clipped(n[3] + 110), (n[3] + RESET_IN_B, CORE_RESET, 0, 0),
               (n[3] + RESET_IN_B + 40, CORE_RELEASE, 0, 0), check_clipped(n[3] + RESET_IN_B + 60),
               (n[3] + RESET_IN_B + 140, BIST_START, 0, 0), (tested, BIST_END, 0, 0),
               # a core reset while the soft-bit port sends the symbol keeps its sums, and so do a memory test and
               # a window move
               check_clipped(sent + 110), check_clipped(sent + 185), (sent + 195, CORE_RESET, 0, 0),
               (sent + 235, CORE_RELEASE, 0, 0), check_clipped(sent + 255), (sent + 335, BIST_START, 0, 0),
               (moved, BIST_END, 0, 0), check_clipped(moved + 20), write(moved + 30, SOFT_GAIN, 6),
               write(moved + 40, WINDOW, 1), check_clipped(last + 250)]
    timed.update({7: [(TIMED_READ, branch_b_first, 0), (TIMED_CLEAR, lone_limit("sum"), 0),
                      (TIMED_READ, lone_limit("sum"), QUIET_CYCLES)],
                  8: [(TIMED_CLEAR, lambda symbol: CLEAR_BEFORE_B, 0), (TIMED_READ, branch_b_first, 1),
                      (TIMED_CLEAR, lone_limit("branch"), 0),
                      (TIMED_READ, lone_limit("branch"), QUIET_CYCLES)]})
    channels = two_branches(gain_a=0.6 * np.exp(0.3j), gain_b=1.0 * np.exp(-2.0j), noise_b=1.5,
                            a={"jumps": ((Generator().symbol_start(n[2] // SYMBOL_PAIRS), -1.0),)})
    return Case("clipped", 12, Generator(seed=115, host=host, channels=two_branches()), events,
                timed=clipped_timing(timed), continued=(junction, Generator(seed=116, host=host, channels=channels)))


def plan(case):
    """Positions and block positions from the events alone, to line the transmitted blocks up with the receiver."""
    broken = [case.broken_pair] if case.broken_pair is not None else []
    longest = SYMBOL_PAIRS * (case.symbols + 3) + 4000
    receiver = Receiver(process=False, branches=case.branches)
    symbols = receiver.run(np.zeros((longest, 4), dtype=np.int64), case.events, broken)
    return symbols[:case.symbols]


def build(case, metric_width=DEFAULT_METRIC_WIDTH):
    planned = plan(case)
    generator = case.generator
    generators = [generator] + ([case.continued[1]] if case.continued else [])
    for symbol in planned:
        if not symbol.skipped:
            for source in generators:
                source.blocks.setdefault(source.symbol_at(symbol.boundary_pair - SYMBOL_PAIRS + 1), symbol.block_pos)
    pairs_count = planned[-1].boundary_pair + 1 + TAIL_PAIRS
    if case.continued:
        first = case.continued[0]
        pairs = np.concatenate([generator.pairs(first), case.continued[1].pairs(pairs_count)[first:]])
    else:
        pairs = generator.pairs(pairs_count)
    if pairs.shape[1] == 2:
        # one tuner: the second tuner's columns hold zeros and are not sent
        pairs = np.hstack([pairs, np.zeros_like(pairs)])
    events = [e for e in case.events if e[0] < pairs_count]
    broken = [case.broken_pair] if case.broken_pair is not None else []
    receiver = Receiver(metric_width=metric_width, branches=case.branches)
    symbols = receiver.run(pairs, events, broken)
    if case.timed:
        events = sorted(events + case.timed(symbols), key=lambda event: event[0])
        receiver = Receiver(metric_width=metric_width, branches=case.branches)
        symbols = receiver.run(pairs, events, broken)
    assert len(symbols) == case.symbols, (case.name, len(symbols))
    # the timed accesses of a boundary come first in time among the events up to its limit events
    for pair, kind, _, cycle in events:
        if kind in (TIMED_CLEAR, TIMED_READ, TIMED_RESET):
            reach = max(A_LAST_PAIR, int(cycle / PAIR_CYCLES) + 3)
            assert all(other[0] <= pair or other[0] > pair + reach for other in events), (case.name, pair)
    return pairs, events, symbols, receiver


def expected_value(receiver, event):
    """The value that an event carries in the case file: the expected flag of a check of STATUS.clipped."""
    pair, kind, addr, value = event
    if kind == CHECK_CLIPPED:
        return receiver.expected[event]
    if kind == TIMED_READ:
        return receiver.expected[event] << 15 | value
    return value


def lost_before_tuner_reset(case, pairs, events):
    """STATUS.timing_lost as the tuner receiver is put in reset, or 1 where the case has no such reset."""
    starts = [e[0] for e in events if e[1] == TUNER_RESET]
    if not starts:
        return 1
    broken = [case.broken_pair] if case.broken_pair is not None and case.broken_pair < starts[0] else []
    receiver = Receiver(process=False, branches=case.branches)
    receiver.run(pairs[:starts[0]], [e for e in events if e[0] < starts[0]], broken)
    return receiver.timing_lost


def write_case(case, directory, metric_width=DEFAULT_METRIC_WIDTH):
    pairs, events, symbols, receiver = build(case, metric_width)
    directory.mkdir(parents=True, exist_ok=True)
    lines = ["".join(to_hex(v, 16) for v in row) for row in pairs.tolist()]
    (directory / "in.hex").write_text("\n".join(lines) + "\n")
    lines = [to_hex(j, 32) + to_hex(kind, 8) + to_hex(addr, 8) + to_hex(expected_value(receiver, (j, kind, addr, value)), 16)
             for j, kind, addr, value in events]
    lines.append(to_hex(NO_PAIR, 32) + to_hex(END, 8) + "00" + "0000")
    (directory / "events.hex").write_text("\n".join(lines) + "\n")
    words = [to_hex(w, 16) for symbol in symbols for w in symbol.words]
    (directory / "out.hex").write_text("\n".join(words) + "\n")
    lines = [to_hex(len(symbols), 32)] + [to_hex(s.flags, 16) + to_hex(len(s.words), 16) for s in symbols]
    (directory / "sym.hex").write_text("\n".join(lines) + "\n")
    processed = [symbol for symbol in symbols if not symbol.flags & FLAG_ZERO]
    params = [len(pairs), case.word_select_offset, len(symbols), receiver.timing_lost,
              NO_PAIR if case.broken_pair is None else case.broken_pair, metric_width,
              processed[-1].dev[0], processed[-1].dev[1], lost_before_tuner_reset(case, pairs, events), receiver.clipped]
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
