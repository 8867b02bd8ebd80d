import numpy as np

from .fixed import wrap

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
CORDIC_STEPS = len(ATAN)


def phase_step(xr, xi, pr, pi):
    xr, xi, pr, pi = (np.asarray(v, dtype=np.int64) for v in (xr, xi, pr, pi))
    zr = (xr * pr + xi * pi) >> 16
    zi = (xi * pr - xr * pi) >> 16
    return zr, zi


def cordic_angle(zr, zi):
    """Signed angle of (zr, zi) in units of 2 pi / 65536, before the magnitude is taken."""
    zr = np.asarray(zr, dtype=np.int64)
    zi = np.asarray(zi, dtype=np.int64)
    turn = zr < 0
    x = np.where(turn, -zr, zr)
    y = np.where(turn, -zi, zi)
    a = np.where(turn, np.where(zi >= 0, 32768, -32768), 0)
    for i, step in enumerate(ATAN):
        up = y >= 0
        x, y, a = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, a + step, a - step))
        x, y, a = wrap(x, 20), wrap(y, 20), wrap(a, 18)
    return a


# the step angles of a block of consecutive pairs are summed, and the block's mean step is its deviation
BLOCK = 16
BLOCK_SHIFT = 4


def step_angle(xr, xi, pr, pi):
    """Signed angle from the previous sample to the new one, zero for a zero vector."""
    zr, zi = phase_step(xr, xi, pr, pi)
    # the rotation would give 18,181 for a zero vector, as for the first pair after an initialization
    return np.where((zr == 0) & (zi == 0), 0, cordic_angle(zr, zi))


def block_deviation(block_sum):
    return min(abs(int(block_sum)) >> BLOCK_SHIFT, 65535)
