"""Downconverter and decimating channel filter of one chain."""

import numpy as np

from . import channel_filter
from . import rotation

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
MIXER_SHIFT = 9
DECIMATION = 4
TAPS = channel_filter.TAPS


def rne(values, shift):
    """Divide by 2^shift, round to nearest, ties to even (arrays)."""
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat(values, width):
    top = (1 << (width - 1)) - 1
    return np.clip(values, -top - 1, top)


def mix(i, q, steps):
    """Mixer output for samples taken since a restart.

    steps[n] is the increment that the accumulator adds after sample n, so the
    phase of sample n is the sum of steps[0 .. n-1].
    """
    _, _, cos, sin = rotation.table()
    steps = np.asarray(steps, dtype=np.int64)
    phase = np.concatenate([[0], np.cumsum(steps)[:-1]]) & PHASE_MASK
    k = phase >> (PHASE_BITS - 7)
    c = np.asarray(cos, dtype=np.int64)[k]
    s = np.asarray(sin, dtype=np.int64)[k]
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    re = (i * c + q * s) >> MIXER_SHIFT
    im = (q * c - i * s) >> MIXER_SHIFT
    return re, im


def filter_decimate(re, im):
    """Filter outputs for n >= 31 with n mod 4 = 3, as (yi, yq) arrays."""
    coef = np.asarray(channel_filter.coefficients(), dtype=np.int64)
    count = len(re)
    if count < TAPS:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty
    acc_i = np.convolve(re, coef)[:count]
    acc_q = np.convolve(im, coef)[:count]
    n = np.arange(TAPS - 1, count, DECIMATION)
    yi = sat(rne(acc_i[n], channel_filter.SHIFT), 12)
    yq = sat(rne(acc_q[n], channel_filter.SHIFT), 12)
    return yi, yq


def run_chain(i, q, steps):
    """Decimated samples of one chain from its restart."""
    re, im = mix(i, q, steps)
    return filter_decimate(re, im)


def increment_for(frequency, rate=16e6):
    return round(frequency / rate * (1 << PHASE_BITS)) & PHASE_MASK
