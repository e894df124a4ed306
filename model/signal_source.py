# ---------------------------------------------------------------------------
# signal_source.py  Received baseband of several sites for test vectors
# ---------------------------------------------------------------------------

import math
import random

import numpy as np

from sfn_model import CODE_LENGTH

FILTER_HALF_WIDTH = 24
SAMPLE_MAX = 2047

# occupied bandwidth of a 6 MHz ATSC 3.0 channel over the sample rate
CHANNEL_BANDWIDTH = 5.832 / 6.912


def fractional_delay_filter(fraction, bandwidth=CHANNEL_BANDWIDTH):
    """Blackman-windowed sinc low-pass, delayed by fraction of a sample.

    bandwidth is the two-sided pass band over the sample rate; the taps are
    scaled to unit DC gain.
    """
    lags = np.arange(-FILTER_HALF_WIDTH + 1, FILTER_HALF_WIDTH + 1)
    position = lags - fraction
    window = (0.42 + 0.5 * np.cos(np.pi * position / FILTER_HALF_WIDTH)
              + 0.08 * np.cos(2 * np.pi * position / FILTER_HALF_WIDTH))
    taps = np.sinc(bandwidth * position) * window
    return lags, taps / taps.sum()


def site_signal(chips, delay, length, amplitude, carrier_phase):
    """Complex baseband of one site: chip n arrives at sample n + delay."""
    whole = math.floor(delay)
    lags, taps = fractional_delay_filter(delay - whole)
    values = 1.0 - 2.0 * np.asarray(chips, dtype=float)
    index = (np.arange(length)[:, None] - whole - lags[None, :]) % CODE_LENGTH
    return amplitude * complex(math.cos(carrier_phase), math.sin(carrier_phase)) * (values[index] @ taps)


def noise(length, sigma, seed):
    """Complex noise of the given deviation per component.

    Each value is an Irwin-Hall sum of twelve uniforms from Python's own
    generator, whose random() sequence is fixed for a given seed.
    """
    generator = random.Random(seed)
    values = np.array([sum(generator.random() for _ in range(12)) - 6.0 for _ in range(2 * length)])
    return sigma * (values[0::2] + 1j * values[1::2])


def quantize(signal):
    """Round to 12-bit integers; a value out of range is an error, not a clip."""
    sample_i = np.floor(signal.real + 0.5).astype(int)
    sample_q = np.floor(signal.imag + 0.5).astype(int)
    peak = max(np.abs(sample_i).max(initial=0), np.abs(sample_q).max(initial=0))
    if peak > SAMPLE_MAX:
        raise ValueError(f"signal peak {peak} does not fit 12 bits")
    return [int(value) for value in sample_i], [int(value) for value in sample_q]
