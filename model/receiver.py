from dataclasses import dataclass, field

import numpy as np

from .fixed import NPOINTS, wrap
from .fft import fft_points
from .frontend import FILTER, FILTER_SHIFT, FILTER_TAPS, filter_step, filtered_deviation, step_angle
from .postproc import (DEFAULT_METRIC_WIDTH, Config, block_position, branch_soft, combine, first_active,
                       initialize_state, new_state, output_words, postproc_branch, rotate_estimates, sums_limited)

WIDEST = 14

SYMBOL_PAIRS = 2160
PREFIX = 112
ROTATION_LIMIT = 16

WRITE, CORE_RESET, CORE_RELEASE, TUNER_RESET, TUNER_RELEASE = 0x01, 0x02, 0x03, 0x04, 0x05
BIST_START, BIST_END, CHIP_RESET, CHIP_RELEASE, MARKER, END = 0x06, 0x07, 0x08, 0x09, 0x10, 0xFF
# STATUS.clipped read at a pair; a clear and a read of STATUS timed to a clk cycle after a boundary
CHECK_CLIPPED, TIMED_CLEAR, TIMED_READ = 0x0A, 0x0B, 0x0C

REGISTER_RESET = {0x00: 0x1B0C, 0x01: 0x0000, 0x02: 0x0003, 0x03: 0x0000, 0x04: 0x0040, 0x05: 0x0444,
                  0x06: 0x0092, 0x07: 0x0010, 0x08: 0x0008, 0x09: 0x0000}
REGISTER_MASK = {0x01: 0x0003, 0x02: 0x0003, 0x03: 0x07FF, 0x04: 0x00FF, 0x05: 0x0777, 0x06: 0x01FF,
                 0x07: 0x00FF, 0x08: 0x000F, 0x09: 0x001F}
STATUS = 0x10

FLAG_ZERO = 1
FLAG_MAY_CUT = 2
# a symbol's processing and drain end about 29,000 cycles (208 pairs) after its boundary
DRAIN_PAIRS = 240
# Branch A writes the soft bits of its processing step i (references included) to the buffer in the
# clk cycles A_WRITE_CYCLE + 2 i (Q) and A_WRITE_CYCLE + 2 i + 1 (I), counted from the first rising edge
# of clk after the tuner_bclk edge that completes the boundary pair (the RTL's schedule). The schedule starts at
# the configuration latch, when the deviation measurement of that pair ends: the pair steps in cycle 12 and its
# measurement takes 99 cycles. In pairs the writes end before A_LAST_PAIR after the boundary, with a margin for
# the SPI frame that reads or clears STATUS.
A_WRITE_CYCLE = 11445
A_LAST_PAIR = 95
CLIPPED = 0x20
# Branch B's soft bits of its step i, and the sums formed with them, leave the weighting in the cycles
# A_WRITE_CYCLE + 2 S + B_DELAY + 2 i (Q) and one later (I), with S branch A's number of steps; B's transform
# lies in between.
B_DELAY = 11333
# With one branch, the soft-bit word of step i (references counted) is written to the transform bank, and its
# limit decisions registered with that write, so that the flag is set in clk cycle WORD_CYCLE + 2 i. That is the
# cycle of branch A's I soft bit with two branches, less the 50 cycles by which one branch starts its transform
# sooner after the tuner_bclk edge (a deviation measurement of 50 cycles instead of 99, and a front end that
# steps a cycle sooner without pairing; the RTL's schedule). Processing and drain end about 16,500 cycles
# (118 pairs) after the boundary.
WORD_CYCLE = 11396
SINGLE_DRAIN_PAIRS = 140
SINGLE_ID = 0x1B1C
# A core reset whose write strobe is in cycle N (TIMED_RESET) sets CTRL.core_reset at the end of that cycle. A
# limit event up to cycle N + 1 comes from a write issued before the reset and counts, one from N + 3 on is cut
# with its write, and a case puts none in cycle N + 2.
TIMED_RESET = 0x0D
RESET_COUNTED = 1
RESET_CUT = 3
# A tuner reset whose write strobe is in clk cycle N after a boundary pair, between the step of that pair and the
# configuration latch, acts before the next pair: the boundary completes, and the reset starts from the next pair.
TIMED_TUNER_RESET = 0x11
# clk cycles of one pair, and how far outside its pair interval an event can act in clk: a read of STATUS
# samples it before the end of its frame, and a write or reset acts a few cycles after it
PAIR_CYCLES = 16 * 83.96 / 9.598
EVENT_BEFORE = 150
EVENT_AFTER = 50


@dataclass
class Symbol:
    words: list
    flags: int
    boundary_pair: int
    count: int
    block_pos: int
    config: Config
    dev: tuple = (0, 0)
    move: int = 0
    first_pair: int = 0
    clip_cycles: list = field(default_factory=list, repr=False)
    branch_cycles: list = field(default_factory=list, repr=False)
    sum_cycles: list = field(default_factory=list, repr=False)
    q_cycles: list = field(default_factory=list, repr=False)
    detail: dict = field(default_factory=dict, repr=False)

    @property
    def skipped(self):
        return bool(self.flags & FLAG_ZERO)


class Receiver:
    def __init__(self, metric_width=DEFAULT_METRIC_WIDTH, process=True, keep_detail=False, branches=2):
        assert branches in (1, 2)
        self.metric_width = metric_width
        self.process = process
        self.keep_detail = keep_detail
        self.branches = branches
        self.drain_pairs = DRAIN_PAIRS if branches == 2 else SINGLE_DRAIN_PAIRS
        self.register_reset = dict(REGISTER_RESET)
        if branches == 1:
            self.register_reset[0x00] = SINGLE_ID
        self.registers = dict(self.register_reset)
        # the first start after rst_n is a restart of the front end too
        self.timing_lost = 1
        self.skipped_status = 0
        self.clipped = 0
        # limit events of a processed symbol (branch A's and B's soft bits and the sums), as (boundary pair,
        # clk cycles), not yet in the flag
        self.pending_clips = []
        self.timed = {}
        # the expected STATUS.clipped of each check, by event
        self.expected = {}
        self.symbols = []
        self.state = [new_state() for _ in range(branches)]
        self.history = [[0] * FILTER_TAPS for _ in range(2)]
        self.core_reset = self.tuner_reset = self.bist = self.chip_reset = False
        self.initialize()
        self.pending_init = False
        self.pending_restart = False

    # control

    def initialize(self):
        for state in self.state:
            initialize_state(state)
        self.symbol_count = 0
        self.latched_window = 0
        self.state_partitions = WIDEST
        self.dev = (0, 0)
        self.history = [[0] * FILTER_TAPS for _ in range(2)]
        self.restart()

    def restart(self):
        self.position = 0
        self.length = SYMBOL_PAIRS
        self.skipping = False
        # the step histories are kept: the fill count keeps their older steps out of the peaks
        self.previous = np.zeros(4, dtype=np.int64)
        self.previous_index = None
        self.fill = 0
        self.peak = [0, 0]
        self.capture = np.zeros((NPOINTS, 4), dtype=np.int64)
        self.first_pair = None
        self.fresh = True

    def write_register(self, addr, value):
        if addr == STATUS:
            if value & 1:
                self.timing_lost = 0
            if value & 0x10:
                self.skipped_status = 0
            if value & CLIPPED:
                self.clipped = 0
        elif addr in REGISTER_MASK:
            self.registers[addr] = value & REGISTER_MASK[addr]
            if addr == 0x01:
                self.core_reset_bits(value)

    def core_reset_bits(self, value):
        core, tuner = bool(value & 1), bool(value & 2)
        if core != self.core_reset:
            self.event(CORE_RESET if core else CORE_RELEASE, 0, 0, from_register=True)
        if tuner != self.tuner_reset:
            self.event(TUNER_RESET if tuner else TUNER_RELEASE, 0, 0, from_register=True)

    def stop_datapath(self, pair_index):
        for symbol in reversed(self.symbols):
            if pair_index - symbol.boundary_pair > self.drain_pairs:
                break
            symbol.flags |= FLAG_MAY_CUT

    def settle_clips(self, pair_index, event=None):
        """Limit events that lie before an event at the pair (None: all of them) enter the flag.

        An event is placed between pairs pair_index - 1 and pair_index, and acts in clk up to EVENT_AFTER cycles
        after that interval (a read up to EVENT_BEFORE cycles before it too), so a limit event or timed access in
        that span may fall on either side of it. Returns the limit events that come after it.
        """
        later = []
        for boundary_pair, cycles in self.pending_clips:
            if event is None:
                self.clipped = self.timed_flag(boundary_pair, cycles)
                continue
            lead = EVENT_BEFORE if event[1] == CHECK_CLIPPED else 0
            earliest = (pair_index - 1 - boundary_pair) * PAIR_CYCLES - lead
            latest = (pair_index - boundary_pair) * PAIR_CYCLES + EVENT_AFTER
            accesses = [access[3] for access, _ in self.timed.get(boundary_pair, [])]
            if any(earliest <= cycle <= latest for cycle in cycles + accesses):
                raise ValueError("event %s at pair %d falls within the limit events after the boundary at pair %d"
                                 % (event, pair_index, boundary_pair))
            self.clipped = self.timed_flag(boundary_pair, [cycle for cycle in cycles if cycle < earliest], earliest)
            after = [cycle for cycle in cycles if cycle > latest]
            if after:
                later.append((boundary_pair, after))
        self.pending_clips = later
        return later

    def timed_flag(self, boundary_pair, cycles, before=None):
        """The flag after the limit events in the given cycles and the timed accesses of that boundary before a cycle
        (None: all of them), cycle by cycle.

        A read sees the flag of its cycle, and a limit event in the cycle of a clear wins over it.
        """
        flag = self.clipped
        accesses = self.timed.pop(boundary_pair, [])
        if before is not None:
            kept = [entry for entry in accesses if entry[0][3] >= before]
            if kept:
                self.timed[boundary_pair] = kept
            accesses = [entry for entry in accesses if entry[0][3] < before]
        for cycle in sorted(set(cycles) | {access[3] for access, _ in accesses}):
            for access, kind in accesses:
                if access[3] == cycle and kind == TIMED_READ:
                    self.expected[access] = flag
            if cycle in cycles:
                flag = 1
            elif any(access[3] == cycle and kind == TIMED_CLEAR for access, kind in accesses):
                flag = 0
        return flag

    def timed_reset(self, boundary_pair, cycle):
        """A core reset whose write strobe is in the given clk cycle after the boundary: the limit events of that
        symbol up to the cycle enter the flag, and the rest are cut off with the symbol."""
        for pending_pair, cycles in self.pending_clips:
            if pending_pair != boundary_pair:
                self.clipped = self.timed_flag(pending_pair, cycles)
                continue
            if any(cycle + RESET_COUNTED < c < cycle + RESET_CUT for c in cycles):
                raise ValueError("timed core reset in cycle %d after the boundary at pair %d is too close to a limit event"
                                 % (cycle, boundary_pair))
            self.clipped = self.timed_flag(boundary_pair, [c for c in cycles if c <= cycle + RESET_COUNTED],
                                           cycle + 1)
        if boundary_pair in self.timed:
            raise ValueError("timed access after a timed core reset at pair %d" % boundary_pair)
        self.pending_clips = []

    @staticmethod
    def acting_pair(event):
        """The pair before which an event acts: a timed reset acts in its clk cycle after the boundary pair."""
        if event[1] in (TIMED_RESET, TIMED_TUNER_RESET):
            return event[0] + 1 + int(event[3] / PAIR_CYCLES)
        return event[0]

    def event(self, kind, addr, value, pair_index=0, from_register=False):
        if kind in (CHECK_CLIPPED, CORE_RESET, BIST_START, CHIP_RESET) or (kind == WRITE and addr == STATUS and value & CLIPPED):
            if self.settle_clips(pair_index, (pair_index, kind, addr, value)) and kind != CHECK_CLIPPED and kind != WRITE:
                # the datapath stops before the later limit events of the symbol in flight; those before it stay counted
                self.pending_clips = []
        if kind == TIMED_RESET:
            self.timed_reset(pair_index, value)
            kind = CORE_RESET
        if kind == TIMED_TUNER_RESET:
            kind = TUNER_RESET
        if kind == CHECK_CLIPPED:
            self.expected[(pair_index, kind, addr, value)] = self.clipped
            return
        if kind in (TIMED_CLEAR, TIMED_READ):
            self.timed.setdefault(pair_index, []).append(((pair_index, kind, addr, value), kind))
            return
        if kind == WRITE:
            if not self.chip_reset:
                self.write_register(addr, value)
            return
        if kind == CORE_RESET:
            self.core_reset = True
            if not from_register:
                self.registers[0x01] |= 1
            self.stop_datapath(pair_index)
        elif kind == CORE_RELEASE:
            self.core_reset = False
            if not from_register:
                self.registers[0x01] &= ~1
            self.pending_init = True
            self.timing_lost = 1
        elif kind == TUNER_RESET:
            self.tuner_reset = True
            if not from_register:
                self.registers[0x01] |= 2
        elif kind == TUNER_RELEASE:
            self.tuner_reset = False
            if not from_register:
                self.registers[0x01] &= ~2
            self.pending_restart = True
            self.timing_lost = 1
        elif kind == BIST_START:
            self.bist = True
            self.stop_datapath(pair_index)
        elif kind == BIST_END:
            self.bist = False
            self.pending_init = True
            self.timing_lost = 1
        elif kind == CHIP_RESET:
            self.chip_reset = True
            self.registers = dict(self.register_reset)
            self.core_reset = self.tuner_reset = False
            self.timing_lost = 0
            self.skipped_status = 0
            self.clipped = 0
            self.stop_datapath(pair_index)
        elif kind == CHIP_RELEASE:
            self.chip_reset = False
            self.pending_init = True
            self.timing_lost = 1

    @property
    def holding(self):
        return self.core_reset or self.tuner_reset or self.bist or self.chip_reset

    # data path

    def run(self, pairs, events=(), broken_pairs=()):
        pairs = np.asarray(pairs, dtype=np.int64)
        if self.branches == 1:
            pairs = pairs.copy()
            pairs[:, 2:] = 0
            assert not broken_pairs
        events = sorted((e for e in events if e[1] != END), key=self.acting_pair)
        broken = set(int(j) for j in broken_pairs)
        angles = self.pair_angles(pairs)
        self.outputs = self.filter_outputs(angles)
        self.unbroken_from = 0
        next_event = 0
        for j in range(len(pairs)):
            while next_event < len(events) and self.acting_pair(events[next_event]) <= j:
                pair_index, kind, addr, value = events[next_event][:4]
                self.event(kind, addr, value, pair_index)
                next_event += 1
            if self.holding:
                continue
            if j in broken:
                self.pending_restart = True
                self.timing_lost = 1
                continue
            if self.pending_init:
                self.initialize()
                self.pending_init = self.pending_restart = False
            elif self.pending_restart:
                self.restart()
                self.pending_restart = False
            if self.previous_index == j - 1:
                angle = angles[j]
            else:
                angle = (int(step_angle(pairs[j, 0], pairs[j, 1], self.previous[0], self.previous[1])),
                         int(step_angle(pairs[j, 2], pairs[j, 3], self.previous[2], self.previous[3])))
                self.unbroken_from = j + 1
            self.previous = pairs[j]
            self.previous_index = j
            self.accept(j, pairs[j], angle)
        while next_event < len(events):
            pair_index, kind, addr, value = events[next_event][:4]
            self.event(kind, addr, value, pair_index)
            next_event += 1
        self.settle_clips(len(pairs))
        return self.symbols

    @staticmethod
    def pair_angles(pairs):
        previous = np.vstack([np.zeros((1, 4), dtype=np.int64), pairs[:-1]])
        angle_a = step_angle(pairs[:, 0], pairs[:, 1], previous[:, 0], previous[:, 1])
        angle_b = step_angle(pairs[:, 2], pairs[:, 3], previous[:, 2], previous[:, 3])
        return [(int(a), int(b)) for a, b in zip(angle_a, angle_b)]

    @staticmethod
    def filter_outputs(angles):
        """Filter outputs of each pair for a stream of pairs that are all accepted, one list per branch."""
        outputs = []
        for branch in (0, 1):
            steps = wrap(np.array([angle[branch] for angle in angles], dtype=np.int64), 16)
            total = np.convolve(steps, np.array(FILTER, dtype=np.int64))[:len(steps)]
            outputs.append(np.minimum(np.abs(total) >> FILTER_SHIFT, 65535).tolist())
        return outputs

    def accept(self, j, pair, angle):
        self.fill = min(self.fill + 1, FILTER_TAPS)
        for branch in (0, 1):
            history = self.history[branch]
            history.insert(0, filter_step(angle[branch]))
            history.pop()
            if self.fill < FILTER_TAPS:
                continue
            # the history's steps are those of the unbroken stream once a window's length has passed a restart
            if j - FILTER_TAPS + 1 >= self.unbroken_from:
                output = self.outputs[branch][j]
            else:
                output = filtered_deviation(history)
            self.peak[branch] = max(self.peak[branch], output)
        if self.first_pair is None:
            self.first_pair = j
        if self.fresh:
            self.latched_window = self.registers[0x03]
            self.fresh = False
        if not self.skipping and self.position >= PREFIX:
            self.capture[self.position - PREFIX] = pair
        if self.position == self.length - 1:
            self.boundary(j)
        else:
            self.position += 1

    def boundary(self, j):
        config = Config.from_registers(self.registers)
        b = block_position(self.symbol_count, config.block_phase)
        move = config.window - self.latched_window
        self.latched_window = config.window
        count = 72 * config.partitions
        if self.skipping:
            symbol = Symbol([0] * count, FLAG_ZERO, j, self.symbol_count, b, config, self.dev, move, self.first_pair)
            self.skipped_status = 1
        else:
            if config.partitions > self.state_partitions:
                for state in self.state:
                    initialize_state(state, first_active(config.partitions), first_active(self.state_partitions))
            self.state_partitions = config.partitions
            self.dev = tuple(self.peak)
            symbol = Symbol([], 0, j, self.symbol_count, b, config, self.dev, move, self.first_pair)
            if self.process:
                self.process_symbol(symbol)
        self.peak = [0, 0]
        self.symbols.append(symbol)
        self.symbol_count += 1
        if move:
            if abs(move) <= ROTATION_LIMIT:
                for state in self.state:
                    rotate_estimates(state, move)
            else:
                for state in self.state:
                    initialize_state(state)
            self.skipping = True
            self.length = SYMBOL_PAIRS + move
        else:
            self.skipping = False
            self.length = SYMBOL_PAIRS
        self.position = 0
        self.first_pair = None

    def process_symbol(self, symbol):
        if self.branches == 1:
            self.process_single(symbol)
            return
        config = symbol.config
        before = [state.copy() for state in self.state] if self.keep_detail else None
        steps = []
        points = []
        for branch in (0, 1):
            point_r, point_i = fft_points(self.capture[:, 2 * branch], self.capture[:, 2 * branch + 1])
            points.append((point_r, point_i))
            steps.append(postproc_branch(point_r, point_i, self.state[branch], config, symbol.dev[branch],
                                         symbol.block_pos, self.metric_width))
        # limit events of STATUS.clipped, Q before I: branch A's soft bits written to the buffer, then branch B's
        # soft bits and the sums written to the transform bank, in the same cycles
        symbol.clip_cycles = [A_WRITE_CYCLE + 2 * i + q for i, step in enumerate(steps[0])
                              for q, limit in enumerate(reversed(step.limited)) if limit]
        b_first = A_WRITE_CYCLE + 2 * len(steps[0]) + B_DELAY
        symbol.branch_cycles = [b_first + 2 * i + q for i, step in enumerate(steps[1])
                                for q, limit in enumerate(reversed(step.limited)) if limit]
        data_b = [i for i, step in enumerate(steps[1]) if not step.reference]
        sums = sums_limited(steps[0], steps[1], self.metric_width)
        symbol.sum_cycles = [b_first + 2 * i + q for i, limits in zip(data_b, sums)
                             for q, limit in enumerate(reversed(limits)) if limit]
        cycles = sorted(set(symbol.clip_cycles) | set(symbol.branch_cycles) | set(symbol.sum_cycles))
        self.pending_clips.append((symbol.boundary_pair, cycles))
        combined = combine(steps[0], steps[1], self.metric_width)
        symbol.words = output_words(combined, config.partitions)
        if self.keep_detail:
            symbol.detail = {"capture": self.capture.copy(), "points": points, "steps": steps,
                             "combined": combined, "state_before": before,
                             "state_after": [state.copy() for state in self.state]}

    def process_single(self, symbol):
        config = symbol.config
        before = [self.state[0].copy()] if self.keep_detail else None
        point_r, point_i = fft_points(self.capture[:, 0], self.capture[:, 1])
        steps = postproc_branch(point_r, point_i, self.state[0], config, symbol.dev[0], symbol.block_pos,
                                self.metric_width)
        # one limit event per soft-bit word written to the transform bank with a limited I or Q
        symbol.clip_cycles = [WORD_CYCLE + 2 * i for i, step in enumerate(steps) if any(step.limited)]
        symbol.q_cycles = [WORD_CYCLE + 2 * i for i, step in enumerate(steps) if step.limited[1]]
        self.pending_clips.append((symbol.boundary_pair, list(symbol.clip_cycles)))
        soft = branch_soft(steps)
        symbol.words = output_words(soft, config.partitions)
        if self.keep_detail:
            symbol.detail = {"capture": self.capture.copy(), "points": [(point_r, point_i)], "steps": [steps],
                             "combined": soft, "state_before": before, "state_after": [self.state[0].copy()]}
