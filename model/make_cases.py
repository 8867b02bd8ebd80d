import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .fixed import to_hex
from .generator import SYMBOL_PAIRS, Channel, Generator, Host, MultiplexHost, deviation_units
from .postproc import DEFAULT_METRIC_WIDTH
from .receiver import (A_LAST_PAIR, PAIR_CYCLES, BIST_END, BIST_START, CHECK_CLIPPED, CHIP_RELEASE, CHIP_RESET, CLIPPED,
                       CORE_RELEASE, CORE_RESET, END, FLAG_ZERO, MARKER, TIMED_CLEAR, TIMED_READ, TIMED_RESET,
                       TIMED_TUNER_RESET, TUNER_RELEASE, TUNER_RESET, WRITE, Receiver)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
TAIL_PAIRS = 280
NO_PAIR = 0xFFFFFFFF
MARK_JUMP, MARK_BROKEN = 0x80, 0x81
CTRL, MODE, WINDOW, ERASE, SMOOTH, SPILL_RANGE, SPILL_GAIN, SOFT_GAIN, BLOCK_PHASE = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09
STATUS, DEV_A, DEV_B = 0x10, 0x13, 0x14
# reads of STATUS.timing_lost, of DEV_A or DEV_B and of STATUS.skipped, checked against the model
READ_TIMING_LOST, READ_DEVIATION, READ_SKIPPED = 0x0E, 0x0F, 0x12
# a read samples the register before the pair ahead of its own is complete, so no boundary may fall this near
DEVIATION_GUARD = 4
# A spillover range that erases the middle partitions for a host at 110 kHz, which reads about 301 bins (the
# deviation divided by 32)
ERASURE_RANGE = 0x83
# a soft gain at which many of branch A's soft bits are limited
CLIP_GAIN = 10
# clk cycles from a timed clear to a timed read of STATUS, enough for the read's frame to start after the clear's
QUIET_CYCLES = 100
# clk cycles from a timed read to a timed clear, enough for the read's frame to end before the clear's starts
READ_TO_WRITE = 320
# a timed clear between branch A's and branch B's post-processing
CLEAR_BEFORE_B = 20000
# A core reset timed this many clk cycles before branch B's first limit event falls in B's post-processing
# pipeline, and acts RESET_IN_B pairs after the boundary. A read of STATUS is timed READ_BEFORE_RESET cycles
# ahead of it, enough for its frame to end before the reset's frame starts.
RESET_BEFORE_B = 8
RESET_IN_B = 171
READ_BEFORE_RESET = 400
# the sample cut by an early word select, in the middle of the second symbol's capture, the bit clock of the word
# select that cuts it, and the reads of timing_lost this many pairs before and after it
CUT_PAIR = SYMBOL_PAIRS + SYMBOL_PAIRS // 2
CUT_BIT = 7
CUT_READ_PAIRS = 25
CUT_SYMBOLS = 2
# noise of 94 per component, since the generator's sigma is sqrt(noise * 1024); reads of the peak deviation this
# many pairs after each boundary
DEVIATION_NOISE = 8.63
DEVIATION_SYMBOLS = 4
DEVIATION_READ_PAIRS = 40
STEREO_FIRST = 3
STEREO_SYMBOLS = 8
# The sidebands and the noise that pass the filter raise every read: over 40 seeds the model reads 0.5% to 13.3%
# above the host's largest deviation at the sample instants.
DEVIATION_BELOW = 0.01
DEVIATION_ABOVE = 0.15
# Tuner resets timed to these clk cycles after a boundary pair (write strobe), the last one after a skipped symbol
# that a window move of BOUNDARY_MOVE starts, each released BOUNDARY_HOLD_PAIRS pairs later. All three fall within
# the deviation measurement of the boundary pair, which steps in cycle 12 and ends in cycle 111.
BOUNDARY_RESET_CYCLES = (30, 60, 30)
BOUNDARY_MOVE = 3
BOUNDARY_HOLD_PAIRS = 21
# A move of CANCEL_MOVE latched at a processed boundary, with a tuner reset timed to CANCEL_RESET_CYCLE after it.
# The release comes CANCEL_MOVE + 1 pairs after the boundary, so the symbol that follows is captured with the moved
# window, and its boundary falls on the pair that would have ended the cancelled skipped symbol.
CANCEL_MOVE = 16
CANCEL_RESET_CYCLE = 30
# The host's deviation after a tuner reset, a tenth of that before it. With the old steps counted, the outputs
# just after the release would read several times higher.
QUIET_DEVIATION = 5e3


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
    # the broken pair sent as a sample cut by an early word select: (tuner, bit clocks after bit 15), tuner 0 for A
    cut: tuple = None
    # bounds for every read of DEV_A and DEV_B: (lowest, highest)
    deviation_bounds: tuple = None


def write(pair, addr, value):
    return (pair, WRITE, addr, value)


def check_clipped(pair):
    """A read of STATUS at the pair; the model fills in the expected clipped bit."""
    return (pair, CHECK_CLIPPED, STATUS, 0)


def read_timing_lost(pair):
    """A read of STATUS at the pair; the model fills in the expected timing_lost bit."""
    return (pair, READ_TIMING_LOST, STATUS, 0)


def read_deviation(pair):
    """Reads of DEV_A at the pair and of DEV_B at the next one; the model fills in the values."""
    return [(pair, READ_DEVIATION, DEV_A, 0), (pair + 1, READ_DEVIATION, DEV_B, 0)]


def read_skipped(pair):
    """A read of STATUS at the pair; the model fills in the expected skipped bit."""
    return (pair, READ_SKIPPED, STATUS, 0)


def deviation_bounds(generator, pairs, below=DEVIATION_BELOW, above=DEVIATION_ABOVE):
    """Bounds of a read of the peak deviation around the host's largest deviation at the sample instants, in angle
    units."""
    nominal = round(deviation_units(generator.largest_deviation(pairs)))
    return int(nominal * (1 - below)), int(nominal * (1 + above))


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
                events.append((symbol.boundary_pair, kind, CTRL if kind == TIMED_RESET else STATUS, cycle + extra))
        return events
    return timed


def branch_b_first(symbol):
    """The first limit event of branch B's post-processing."""
    cycles = sorted(set(symbol.branch_cycles) | set(symbol.sum_cycles))
    assert cycles, ("no limit event in branch B", symbol.boundary_pair)
    return cycles[0]


def lone_limit(source):
    """The first limit event in branch B's post-processing of the sum alone ("sum") or of branch B's soft bit alone
    ("branch") that no other limit event follows within QUIET_CYCLES, and that comes READ_TO_WRITE or more cycles
    after B's first limit event, where a timed read may stand."""
    def which(symbol):
        branch, total = set(symbol.branch_cycles), set(symbol.sum_cycles)
        events = sorted(branch | total)
        chosen = total - branch if source == "sum" else branch - total
        for k, cycle in enumerate(events):
            if cycle in chosen and cycle >= events[0] + READ_TO_WRITE and \
                    (k + 1 == len(events) or events[k + 1] > cycle + QUIET_CYCLES):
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
        reset_tuner_case(),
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
             [write(10, SMOOTH, 0x0112), write(11, SPILL_RANGE, ERASURE_RANGE), write(12, SPILL_GAIN, 0xFF)]),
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
        # aligned word selects, and one tuner's sample cut in the middle of the second symbol's capture
        Case("pairing_cut_b", CUT_SYMBOLS, Generator(seed=117, host=moderate, channels=two_branches()),
             cut_events(CUT_PAIR), broken_pair=CUT_PAIR, cut=(1, CUT_BIT)),
        Case("pairing_cut_a", CUT_SYMBOLS, Generator(seed=118, host=moderate, channels=two_branches()),
             cut_events(CUT_PAIR), broken_pair=CUT_PAIR, cut=(0, CUT_BIT)),
        deviation_case(),
        stereo_case(),
        reset_boundary_case(),
        clipped_case(moderate),
    ]
    # timing_lost is set by the start after rst_n, so every case clears it first
    for case in result:
        case.events.insert(0, write(5, STATUS, 0x0001))
        case.events.sort(key=lambda event: event[0])
    return result


def cut_events(pair):
    """timing_lost clear before the cut, set by it, and the marker of the broken pair."""
    return [read_timing_lost(pair - CUT_READ_PAIRS), (pair, MARKER, MARK_BROKEN, 1),
            read_timing_lost(pair + CUT_READ_PAIRS)]


def deviation_host():
    return Host(amplitude=12000.0, peak_deviation=70e3, tones=((900.0, 1.0),))


def deviation_case(seed=119, branches=2):
    """The host's deviation read after every symbol from the second on, for a host with every subcarrier of both
    sidebands 20 dB below it and flat channels."""
    return host_case("deviation", deviation_host(), seed, branches, 1, DEVIATION_SYMBOLS)


def stereo_case(seed=120, branches=2):
    """The same signal with the host modulated by a stereo multiplex, read after five symbols from the fourth on."""
    return host_case("stereo", MultiplexHost(amplitude=12000.0), seed, branches, STEREO_FIRST, STEREO_SYMBOLS)


def reset_tuner_case(seed=103, quiet_seed=122, channels=None, reset=3860, release=4320):
    """A tuner reset during the capture of the second symbol, across which the signal passes to another generator
    whose host is quiet. DEV_A and DEV_B are read after the boundaries before and after the reset: the peak after it
    is the quiet host's, because the filter outputs whose windows still hold steps from before the reset stay out."""
    channels = channels or two_branches()
    after = release + SYMBOL_PAIRS - 1
    events = [(reset, TUNER_RESET, 0, 0), (release, TUNER_RELEASE, 0, 0),
              *read_deviation(SYMBOL_PAIRS - 1 + DEVIATION_READ_PAIRS), *read_deviation(after + DEVIATION_READ_PAIRS)]
    loud = Generator(seed=seed, host=Host(peak_deviation=50e3), channels=channels)
    quiet = Generator(seed=quiet_seed, host=Host(peak_deviation=QUIET_DEVIATION), channels=channels)
    return Case("reset_tuner", 2, loud, events, continued=(reset, quiet), branches=len(channels))


def reset_boundary_case(seed=121, channels=None, cycles=BOUNDARY_RESET_CYCLES):
    """Tuner resets timed between the step of a boundary pair and the configuration latch, after two processed
    symbols and after a skipped one. Each boundary completes: its symbol is sent, with its peak deviation latched,
    and the pair after the release has position 0. A last reset follows a processed boundary that latches a window
    move: the estimates are turned, the skip is cancelled and STATUS.skipped stays clear."""
    events = []
    boundary = 2 * SYMBOL_PAIRS - 1
    for k, cycle in enumerate(cycles):
        if k == len(cycles) - 1:
            events += [write(boundary - 1000, WINDOW, BOUNDARY_MOVE), read_skipped(boundary + 16)]
            boundary += SYMBOL_PAIRS + BOUNDARY_MOVE
            events.append(read_skipped(boundary + 16))
        release = boundary + BOUNDARY_HOLD_PAIRS
        events += [read_timing_lost(boundary - 100), *read_deviation(boundary - 60),
                   (boundary, TIMED_TUNER_RESET, CTRL, cycle), read_timing_lost(boundary + 8),
                   *read_deviation(boundary + 12), (release, TUNER_RELEASE, 0, 0),
                   read_timing_lost(release + 30), write(release + 40, STATUS, 0x0001)]
        boundary = release + SYMBOL_PAIRS - 1

    # the cancelled skip
    release = boundary + CANCEL_MOVE + 1
    following = release + SYMBOL_PAIRS - 1
    events += [write(boundary - 1000, WINDOW, BOUNDARY_MOVE + CANCEL_MOVE), write(boundary - 990, STATUS, 0x0010),
               read_skipped(boundary - 980), read_timing_lost(boundary - 100), *read_deviation(boundary - 60),
               (boundary, TIMED_TUNER_RESET, CTRL, CANCEL_RESET_CYCLE), read_timing_lost(boundary + 8),
               read_skipped(boundary + 10), *read_deviation(boundary + 12), (release, TUNER_RELEASE, 0, 0),
               read_timing_lost(release + 30), write(release + 40, STATUS, 0x0001),
               *read_deviation(following + 12), read_skipped(following + 16)]
    channels = channels or two_branches()
    generator = Generator(seed=seed, host=Host(peak_deviation=50e3), channels=channels)
    return Case("reset_boundary", 2 * len(cycles) + 1, generator, events, branches=len(channels))


def host_case(name, host, seed, branches, first, symbols):
    flat = Channel(gain=1.0, echo=0.0, noise=DEVIATION_NOISE)
    events = [read for k in range(first, symbols)
              for read in read_deviation(SYMBOL_PAIRS * (k + 1) - 1 + DEVIATION_READ_PAIRS)]
    generator = Generator(seed=seed, amplitude=52.0, host=host, channels=(flat,) * branches)
    pairs = SYMBOL_PAIRS * symbols + TAIL_PAIRS
    return Case(name, symbols, generator, events, deviation_bounds=deviation_bounds(generator, pairs),
                branches=branches)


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
               # a core reset in branch B's post-processing before its first limited sum (timed): the later ones
               # are not written and leave the flag clear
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
                      (TIMED_READ, lone_limit("branch"), QUIET_CYCLES)],
                  9: [(TIMED_READ, branch_b_first, -RESET_BEFORE_B - READ_BEFORE_RESET),
                      (TIMED_RESET, branch_b_first, -RESET_BEFORE_B)]})
    channels = two_branches(gain_a=0.6 * np.exp(0.3j), gain_b=1.0 * np.exp(-2.0j), noise_b=1.5,
                            a={"jumps": ((Generator().symbol_start(n[2] // SYMBOL_PAIRS), -1.0),)})
    accesses = clipped_timing(timed)

    def timed_accesses(symbols):
        result = accesses(symbols)
        assert all(Receiver.acting_pair(e) == n[3] + RESET_IN_B for e in result if e[1] == TIMED_RESET), result
        return result

    return Case("clipped", 12, Generator(seed=115, host=host, channels=two_branches()), events,
                timed=timed_accesses, continued=(junction, Generator(seed=116, host=host, channels=channels)))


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
    # the timed accesses of a boundary come first in time among the events up to its limit events, and a timed
    # tuner reset among those of the next pairs
    for pair, kind, _, cycle in events:
        if kind in (TIMED_CLEAR, TIMED_READ, TIMED_RESET, TIMED_TUNER_RESET):
            reach = int(cycle / PAIR_CYCLES) + 3
            if kind != TIMED_TUNER_RESET:
                reach = max(A_LAST_PAIR, reach)
            assert all(other[0] <= pair or other[0] > pair + reach for other in events), (case.name, pair)
    return pairs, events, symbols, receiver


def expected_value(receiver, event, reads):
    """The value that an event carries in the case file: the expected flag of a check of STATUS.clipped, or the
    expected timing_lost, skipped or peak deviation of a read (reads, by event)."""
    pair, kind, addr, value = event
    if kind == CHECK_CLIPPED:
        return receiver.expected[event]
    if kind == TIMED_READ:
        return receiver.expected[event] << 15 | value
    if kind in (READ_TIMING_LOST, READ_DEVIATION, READ_SKIPPED):
        return reads[event]
    return value


def control_before(case, pairs, events, pair):
    """The model's control state after the pairs and events that come before the pair."""
    broken = [case.broken_pair] if case.broken_pair is not None and case.broken_pair < pair else []
    receiver = Receiver(process=False, branches=case.branches)
    receiver.run(pairs[:pair], [e for e in events if e[0] < pair], broken)
    return receiver


def timing_lost_at(case, pairs, events, pair):
    """STATUS.timing_lost as read by an event at the pair."""
    return control_before(case, pairs, events, pair).timing_lost


def skipped_at(case, pairs, events, symbols, pair):
    """STATUS.skipped as read by an event at the pair, set at the boundary of a skipped symbol. No boundary may fall
    close to the read."""
    assert not any(pair - DEVIATION_GUARD <= s.boundary_pair <= pair + 1 for s in symbols), pair
    return control_before(case, pairs, events, pair).skipped_status


def deviation_at(case, pairs, events, symbols, pair, addr):
    """DEV_A or DEV_B as read by an event at the pair: the peak latched at the last processed boundary before it,
    kept through a tuner reset and cleared by an initialization. No boundary may fall close to the read."""
    assert not any(pair - DEVIATION_GUARD <= s.boundary_pair <= pair + 1 for s in symbols), pair
    receiver = control_before(case, pairs, events, pair)
    if receiver.core_reset or receiver.bist or receiver.chip_reset or receiver.pending_init:
        return 0
    return receiver.dev[0 if addr == DEV_A else 1]


def expected_reads(case, pairs, events, symbols):
    reads = {}
    for event in events:
        if event[1] == READ_TIMING_LOST:
            reads[event] = timing_lost_at(case, pairs, events, event[0])
        elif event[1] == READ_DEVIATION:
            reads[event] = deviation_at(case, pairs, events, symbols, event[0], event[2])
        elif event[1] == READ_SKIPPED:
            reads[event] = skipped_at(case, pairs, events, symbols, event[0])
    return reads


def lost_before_tuner_reset(case, pairs, events):
    """STATUS.timing_lost as the tuner receiver is put in reset, or 1 where the case has no such reset."""
    starts = [e[0] for e in events if e[1] == TUNER_RESET]
    if not starts:
        return 1
    return timing_lost_at(case, pairs, events, starts[0])


def write_case(case, directory, metric_width=DEFAULT_METRIC_WIDTH):
    pairs, events, symbols, receiver = build(case, metric_width)
    directory.mkdir(parents=True, exist_ok=True)
    lines = ["".join(to_hex(v, 16) for v in row) for row in pairs.tolist()]
    (directory / "in.hex").write_text("\n".join(lines) + "\n")
    reads = expected_reads(case, pairs, events, symbols)
    lines = [to_hex(j, 32) + to_hex(kind, 8) + to_hex(addr, 8)
             + to_hex(expected_value(receiver, (j, kind, addr, value), reads), 16) for j, kind, addr, value in events]
    lines.append(to_hex(NO_PAIR, 32) + to_hex(END, 8) + "00" + "0000")
    (directory / "events.hex").write_text("\n".join(lines) + "\n")
    words = [to_hex(w, 16) for symbol in symbols for w in symbol.words]
    (directory / "out.hex").write_text("\n".join(words) + "\n")
    lines = [to_hex(len(symbols), 32)] + [to_hex(s.flags, 16) + to_hex(len(s.words), 16) for s in symbols]
    (directory / "sym.hex").write_text("\n".join(lines) + "\n")
    processed = [symbol for symbol in symbols if not symbol.flags & FLAG_ZERO]
    missing = NO_PAIR if case.broken_pair is None or case.cut else case.broken_pair
    cut = [case.broken_pair, case.cut[0], case.cut[1]] if case.cut else [NO_PAIR, 0, 0]
    bounds = list(case.deviation_bounds) if case.deviation_bounds else [0, 0]
    params = [len(pairs), case.word_select_offset, len(symbols), receiver.timing_lost, missing, metric_width,
              processed[-1].dev[0], processed[-1].dev[1], lost_before_tuner_reset(case, pairs, events), receiver.clipped]
    params += cut + bounds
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
            print("%-14s %s" % (case.name, summary))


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
