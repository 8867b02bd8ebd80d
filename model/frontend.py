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


# The step angles pass a low-pass filter of 23 taps, flat to 53 kHz (within -1.4% and +0.2%) and 35 dB down from
# 125 kHz, which keeps the stereo multiplex and rejects the sidebands' phase modulation. Coefficients sum to 2^15.
FILTER = (146, 265, 221, -114, -673, -1121, -955, 219, 2378, 4970, 7092, 7912,
          7092, 4970, 2378, 219, -955, -1121, -673, -114, 221, 265, 146)
FILTER_TAPS = len(FILTER)
FILTER_SHIFT = 15


def step_angle(xr, xi, pr, pi):
    """Signed angle from the previous sample to the new one, zero for a zero vector."""
    zr, zi = phase_step(xr, xi, pr, pi)
    # the rotation would give 18,181 for a zero vector, as for the first pair after an initialization
    return np.where((zr == 0) & (zi == 0), 0, cordic_angle(zr, zi))


def filter_step(angle):
    """The step angle as the filter holds it, 16 bits signed (an angle past half a turn wraps)."""
    return int(wrap(np.int64(angle), 16))


def filtered_deviation(history):
    """Deviation of one filter output; history holds the last FILTER_TAPS filter steps, newest first."""
    assert len(history) == FILTER_TAPS
    total = sum(c * int(h) for c, h in zip(FILTER, history))
    return min(abs(total) >> FILTER_SHIFT, 65535)
