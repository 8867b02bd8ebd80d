import numpy as np

from .fixed import NPOINTS, bitrev11, parity, sat16

PASSES = 11
TWIDDLE_WORDS = 512


def _round_table(count, step):
    angle = 2 * np.pi * step * np.arange(count) / NPOINTS
    cos = np.array([int(round(32767 * np.cos(a))) for a in angle], dtype=np.int64)
    sin = np.array([int(round(32767 * np.sin(a))) for a in angle], dtype=np.int64)
    return cos, sin


# generator constants: 16 coarse steps of 32 entries, 32 fine steps of one entry
COARSE_COS, COARSE_SIN = _round_table(16, 32)
FINE_COS, FINE_SIN = _round_table(32, 1)


def twiddle_table():
    k = np.arange(TWIDDLE_WORDS)
    ch, sh = COARSE_COS[k >> 5], COARSE_SIN[k >> 5]
    cl, sl = FINE_COS[k & 31], FINE_SIN[k & 31]
    cos = (ch * cl - sh * sl + 16384) >> 15
    sin = (sh * cl + ch * sl + 16384) >> 15
    return cos, sin


def twiddle_words():
    cos, sin = twiddle_table()
    return ((cos & 0xFFFF) << 16) | (sin & 0xFFFF)


TABLE_COS, TABLE_SIN = twiddle_table()


def twiddle(m):
    m = np.asarray(m, dtype=np.int64)
    low = m & 511
    upper = m >= 512
    cos = np.where(upper, -TABLE_SIN[low], TABLE_COS[low])
    sin = np.where(upper, TABLE_COS[low], TABLE_SIN[low])
    return cos, sin


def twiddle_full(m):
    m = np.asarray(m, dtype=np.int64) % NPOINTS
    cos, sin = twiddle(m & 1023)
    negate = m >= 1024
    return np.where(negate, -cos, cos), np.where(negate, -sin, sin)


def butterfly(xr_top, xi_top, xr_bot, xi_bot, cos, sin):
    ar = xr_top + xr_bot
    ai = xi_top + xi_bot
    dr = xr_top - xr_bot
    di = xi_top - xi_bot
    pr = dr * cos + di * sin
    pi = di * cos - dr * sin
    return ((ar + 1) >> 1, (ai + 1) >> 1,
            sat16((pr + 32768) >> 16), sat16((pi + 32768) >> 16))


def fft_pass(re, im, s):
    span = 1024 >> s
    re = np.asarray(re, dtype=np.int64).reshape(-1, 2, span)
    im = np.asarray(im, dtype=np.int64).reshape(-1, 2, span)
    cos, sin = twiddle(np.arange(span, dtype=np.int64) << s)
    top_r, top_i, bot_r, bot_i = butterfly(re[:, 0], im[:, 0], re[:, 1], im[:, 1], cos, sin)
    out_r = np.stack([top_r, bot_r], axis=1).reshape(NPOINTS)
    out_i = np.stack([top_i, bot_i], axis=1).reshape(NPOINTS)
    return out_r, out_i


def fft_passes(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    stages = [(re, im)]
    for s in range(PASSES):
        re, im = fft_pass(re, im, s)
        stages.append((re, im))
    return stages


def fft_points(re, im):
    return fft_passes(re, im)[-1]


POINT_OF_BIN = bitrev11(np.arange(NPOINTS))


def fft_bins(re, im):
    point_r, point_i = fft_points(re, im)
    return point_r[POINT_OF_BIN], point_i[POINT_OF_BIN]


# bank mapping

def bank_of(a):
    a = np.asarray(a, dtype=np.int64)
    return 2 * parity(a) + (a & 1)


def word_of(a):
    return np.asarray(a, dtype=np.int64) >> 2


POINT_BANK = bank_of(np.arange(NPOINTS))


def bin_location(k):
    point = bitrev11(np.asarray(k, dtype=np.int64) % NPOINTS)
    return bank_of(point), word_of(point)


def butterfly_order(s):
    count = np.arange(1024, dtype=np.int64)
    if s < PASSES - 1:
        span = 1024 >> s
        return (count // span) * 2 * span + count % span
    high = count >> 1
    j = (high << 1) | ((count & 1) ^ parity(high))
    return 2 * j


def bank_schedule(s, latency):
    """Per cycle of pass s, the transform bank accesses as (kind, bank, word, point)."""
    order = butterfly_order(s)
    span = 1024 >> s
    cycles = [[] for _ in range(1024 + latency)]
    for c, i in enumerate(order):
        for point in (int(i), int(i) + span):
            bank = int(POINT_BANK[point])
            word = point >> 2
            if s > 0:
                cycles[c].append(("read", bank, word, point))
            cycles[c + latency].append(("write", bank, word, point))
    return cycles


def check_bank_schedule(latency, passes=range(PASSES)):
    conflicts = []
    location = {}
    for a in range(NPOINTS):
        key = (int(POINT_BANK[a]), a >> 2)
        if key in location:
            conflicts.append(("mapping", a, location[key]))
        location[key] = a
    for s in passes:
        order = butterfly_order(s)
        span = 1024 >> s
        touched = np.zeros(NPOINTS, dtype=np.int64)
        for i in order:
            if (int(i) >> (10 - s)) & 1:
                conflicts.append(("order", s, int(i)))
            touched[i] += 1
            touched[i + span] += 1
        if np.any(touched != 1):
            conflicts.append(("coverage", s))
        for c, accesses in enumerate(bank_schedule(s, latency)):
            banks = [a[1] for a in accesses]
            if len(banks) != len(set(banks)):
                conflicts.append(("bank", s, c, tuple(accesses)))
    return conflicts
