from dataclasses import dataclass, replace

import numpy as np

from .fixed import NPOINTS, bitrev11, sat, sat16, satu16
from .fft import POINT_BANK, twiddle_full

FIRST_BIN = 280
SUBCARRIERS = 267
PARTITION = 19
STATE_WORDS = 512
INIT_VARIANCE = 1024
SYNC = [1, 1, -1, 1, -1, -1, 1, -1]
MODE_PARTITIONS = {0: 10, 1: 11, 2: 12, 3: 14}
LOWER, UPPER = 0, 1
HR, HI, VAR, SPILL = 0, 1, 2, 3
INTERPOLATION = [(j * 65536 * 2 + 19) // 38 for j in range(PARTITION)]
DEFAULT_METRIC_WIDTH = 12


@dataclass(frozen=True)
class Config:
    partitions: int = 14
    window: int = 0
    erase_ratio: int = 0x40
    est_shift: int = 4
    var_shift: int = 4
    spill_shift: int = 4
    spill_range: int = 0x92
    spill_gain: int = 0x10
    soft_gain: int = 8
    block_phase: int = 0

    @classmethod
    def from_registers(cls, regs):
        smooth = regs[0x05]
        return cls(partitions=MODE_PARTITIONS[regs[0x02] & 3],
                   window=regs[0x03] & 0x7FF,
                   erase_ratio=regs[0x04] & 0xFF,
                   est_shift=smooth & 7,
                   var_shift=(smooth >> 4) & 7,
                   spill_shift=(smooth >> 8) & 7,
                   spill_range=regs[0x06] & 0x1FF,
                   spill_gain=regs[0x07] & 0xFF,
                   soft_gain=regs[0x08] & 0xF,
                   block_phase=regs[0x09] & 0x1F)

    def with_(self, **changes):
        return replace(self, **changes)


def first_active(partitions):
    return 266 - PARTITION * partitions


def subcarrier(side, u):
    return FIRST_BIN + u if side == UPPER else -(FIRST_BIN + u)


def point_of(side, u):
    return bitrev11(subcarrier(side, u) % NPOINTS)


def is_reference(u):
    return u % PARTITION == 0


def sideband_order(partitions):
    u0 = first_active(partitions)
    order = [u0]
    for p in range(u0 // PARTITION, 14):
        order.append(PARTITION * (p + 1))
        order.extend(range(PARTITION * p + 1, PARTITION * p + PARTITION))
    return order


def processing_order(partitions):
    """Steps of one branch as (side, u), lower sideband first in each pair of steps."""
    return [(side, u) for u in sideband_order(partitions) for side in (LOWER, UPPER)]


def data_order(partitions):
    return [(side, u) for side, u in processing_order(partitions) if not is_reference(u)]


def output_order(partitions):
    u0 = first_active(partitions)
    lower = [(LOWER, u) for u in range(266, u0 - 1, -1) if not is_reference(u)]
    upper = [(UPPER, u) for u in range(u0, 267) if not is_reference(u)]
    return lower + upper


def block_position(symbol_count, block_phase):
    return (symbol_count + block_phase) % 32


# state words

def new_state():
    state = np.zeros((2, STATE_WORDS, 4), dtype=np.int64)
    state[:, :, VAR] = INIT_VARIANCE
    return state


def initialize_state(state, first=0, last=STATE_WORDS):
    state[:, first:last, HR] = 0
    state[:, first:last, HI] = 0
    state[:, first:last, VAR] = INIT_VARIANCE
    state[:, first:last, SPILL] = 0


def pack_state_word(hr, hi, v, s):
    return ((int(hr) & 0xFFFF) << 48) | ((int(hi) & 0xFFFF) << 32) | ((int(v) & 0xFFFF) << 16) | (int(s) & 0xFFFF)


def unpack_state_word(word):
    def s16(x):
        return x - 65536 if x & 0x8000 else x
    return s16((word >> 48) & 0xFFFF), s16((word >> 32) & 0xFFFF), (word >> 16) & 0xFFFF, word & 0xFFFF


def rotate_estimates(state, d):
    """Turn every estimate of one branch (both sidebands, words 0 to 266) by 2 pi k d / 2048."""
    for side in (LOWER, UPPER):
        u = np.arange(SUBCARRIERS)
        k = FIRST_BIN + u if side == UPPER else -(FIRST_BIN + u)
        cos, sin = twiddle_full((k * d) % NPOINTS)
        hr = state[side, :SUBCARRIERS, HR].copy()
        hi = state[side, :SUBCARRIERS, HI].copy()
        state[side, :SUBCARRIERS, HR] = sat16((hr * cos - hi * sin + 16384) >> 15)
        state[side, :SUBCARRIERS, HI] = sat16((hi * cos + hr * sin + 16384) >> 15)


# channel estimator

def reference_raw(y, h, b):
    yr, yi = y
    hr, hi = h
    if b < len(SYNC):
        t = SYNC[b]
    else:
        t = 1 if yr * hr + yi * hi >= 0 else -1
    return (sat16(t * yr), sat16(t * yi)), t


def interpolate(r0, r1, j):
    w = INTERPOLATION[j]
    return (r0[0] + (((r1[0] - r0[0]) * w) >> 16),
            r0[1] + (((r1[1] - r0[1]) * w) >> 16))


def smooth_estimate(raw, h, est_shift):
    rawr, rawi = raw
    hr, hi = h
    if (hr == 0 and hi == 0) or rawr * hr + rawi * hi < 0:
        return (rawr, rawi)
    return (hr + ((rawr - hr) >> est_shift), hi + ((rawi - hi) >> est_shift))


# host tracker

def reference_error(y, h, t):
    er = y[0] - t * h[0]
    ei = y[1] - t * h[1]
    return satu16(er * er + ei * ei)


def data_error(y, h):
    yr, yi = y
    hr, hi = h
    zr = yr * hr + yi * hi
    zi = yi * hr - yr * hi
    ar = 1 if zr >= 0 else -1
    ai = 1 if zi >= 0 else -1
    gr = (hr * 23170 + 16384) >> 15
    gi = (hi * 23170 + 16384) >> 15
    er = yr - (gr * ar - gi * ai)
    ei = yi - (gr * ai + gi * ar)
    return satu16(er * er + ei * ei)


def spill_target(u, dev, config):
    x = max(0, config.spill_range + (dev >> 5) - (FIRST_BIN + u))
    return satu16(config.spill_gain * x)


def track(error, v, s, target, config):
    s_new = s + ((target - s) >> config.spill_shift)
    corrected = max(0, error - s)
    v_new = max(1, v + ((corrected - v) >> config.var_shift))
    return v_new, s_new


# weighting

def reciprocal(denominator):
    e = denominator.bit_length() - 1
    f = ((denominator << 6) >> e) & 63
    return e, (2 ** 22 // (64 + f) + 1) >> 1


def scaled(y, h, v, s, config):
    """Both soft bits before the limit, and the erasure."""
    yr, yi = y
    hr, hi = h
    pr = hr * yr + hi * yi
    pi = hr * yi - hi * yr
    e, rm = reciprocal(v + s)
    erase = 16 * s > config.erase_ratio * v
    shift = 15 + e - config.soft_gain
    return (pr * rm) >> shift, (pi * rm) >> shift, erase


def weight(y, h, v, s, config, metric_width=DEFAULT_METRIC_WIDTH):
    soft_i, soft_q, erase = scaled(y, h, v, s, config)
    if erase:
        return 0, 0, True
    return sat(soft_i, metric_width), sat(soft_q, metric_width), False


def limited(y, h, v, s, config, metric_width=DEFAULT_METRIC_WIDTH):
    """Whether each soft bit of a subcarrier that is not erased was limited to the metric range."""
    soft_i, soft_q, erase = scaled(y, h, v, s, config)
    return (not erase and sat(soft_i, metric_width) != soft_i, not erase and sat(soft_q, metric_width) != soft_q)


@dataclass
class Step:
    side: int
    u: int
    k: int
    point: int
    reference: bool
    y: tuple
    h: tuple
    v: int
    s: int
    raw: tuple
    h_new: tuple
    v_new: int
    s_new: int
    error: int
    target: int
    soft: tuple = (0, 0)
    erased: bool = False
    limited: tuple = (False, False)
    number: int = -1


def process_step(side, u, y, word, raw, config, dev, t=None, metric_width=DEFAULT_METRIC_WIDTH):
    hr, hi, v, s = (int(x) for x in word)
    h = (hr, hi)
    if is_reference(u):
        error = reference_error(y, h, t)
    else:
        error = data_error(y, h)
    h_new = smooth_estimate(raw, h, config.est_shift)
    target = spill_target(u, dev, config)
    v_new, s_new = track(error, v, s, target, config)
    step = Step(side, u, subcarrier(side, u), int(point_of(side, u)), is_reference(u), y, h, v, s,
                raw, h_new, v_new, s_new, error, target)
    if not step.reference:
        soft_i, soft_q, erased = weight(y, h_new, v_new, s_new, config, metric_width)
        step.soft = (soft_i, soft_q)
        step.erased = erased
        step.limited = limited(y, h_new, v_new, s_new, config, metric_width)
    return step


def postproc_branch(points_r, points_i, state, config, dev, block_pos, metric_width=DEFAULT_METRIC_WIDTH):
    """Process one branch in place on state[side, u, field]; returns the steps in processing order.

    points_r, points_i: the transform banks' contents in point order (bin k at bitrev11(k)).
    """
    steps = []
    references = {}
    number = 0
    for side, u in processing_order(config.partitions):
        point = int(point_of(side, u))
        y = (int(points_r[point]), int(points_i[point]))
        word = state[side, u]
        t = None
        if is_reference(u):
            raw, t = reference_raw(y, (int(word[HR]), int(word[HI])), block_pos)
            references[(side, u)] = raw
        else:
            p = u // PARTITION
            raw = interpolate(references[(side, PARTITION * p)], references[(side, PARTITION * p + PARTITION)],
                              u - PARTITION * p)
        step = process_step(side, u, y, word, raw, config, dev, t, metric_width)
        state[side, u] = (step.h_new[0], step.h_new[1], step.v_new, step.s_new)
        if not step.reference:
            step.number = number
            number += 1
        steps.append(step)
    return steps


def softbit_buffer(steps):
    buffer = []
    for step in steps:
        if not step.reference:
            buffer.extend(step.soft)
    return buffer


def combine(steps_a, steps_b, metric_width=DEFAULT_METRIC_WIDTH):
    """Branch sum per data subcarrier, keyed by (side, u)."""
    data_a = [s for s in steps_a if not s.reference]
    data_b = [s for s in steps_b if not s.reference]
    combined = {}
    for a, b in zip(data_a, data_b):
        assert (a.side, a.u) == (b.side, b.u)
        combined[(b.side, b.u)] = (sat(a.soft[0] + b.soft[0], metric_width), sat(a.soft[1] + b.soft[1], metric_width))
    return combined


def branch_soft(steps):
    """One branch's soft bits per data subcarrier, keyed by (side, u), as the derivative sends them."""
    return {(step.side, step.u): step.soft for step in steps if not step.reference}


def sums_limited(steps_a, steps_b, metric_width=DEFAULT_METRIC_WIDTH):
    """Whether each branch sum (I, Q) of a data subcarrier that branch B did not erase was limited, in B's order."""
    data_a = [s for s in steps_a if not s.reference]
    data_b = [s for s in steps_b if not s.reference]
    limits = []
    for a, b in zip(data_a, data_b):
        total = (a.soft[0] + b.soft[0], a.soft[1] + b.soft[1])
        limits.append(tuple(not b.erased and sat(x, metric_width) != x for x in total))
    return limits


def transform_words(combined):
    """Transform bank words written by branch B: {(bank, word): 32-bit value}."""
    words = {}
    for (side, u), (soft_i, soft_q) in combined.items():
        point = int(point_of(side, u))
        words[(int(POINT_BANK[point]), point >> 2)] = ((soft_i & 0xFFFF) << 16) | (soft_q & 0xFFFF)
    return words


def output_words(combined, partitions):
    words = []
    for key in output_order(partitions):
        words.extend(combined[key])
    return words
