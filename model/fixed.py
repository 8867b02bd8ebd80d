import numpy as np

NPOINTS = 2048


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def sat16(x):
    return sat(x, 16)


def satu16(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, 0, 65535)
    return min(max(x, 0), 65535)


def wrap(x, bits):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((x + half) & mask) - half


def parity(x):
    x = np.asarray(x, dtype=np.int64)
    p = np.zeros_like(x)
    while np.any(x):
        p ^= x & 1
        x = x >> 1
    return p


def bitrev(x, bits=11):
    x = np.asarray(x, dtype=np.int64)
    r = np.zeros_like(x)
    for b in range(bits):
        r |= ((x >> b) & 1) << (bits - 1 - b)
    return r


def bitrev11(x):
    if isinstance(x, (int, np.integer)):
        return int(bitrev(np.int64(x)))
    return bitrev(x, 11)


def to_hex(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value
