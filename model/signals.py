"""Test signals: band-limited carriers at the fs/4 intermediate frequency."""

import numpy as np

SAMPLE_RATE = 61.44e6


def carrier(rng, length, rms, bandwidth=4.5e6, offset=0.0):
    """Real 12-bit samples of a noise carrier centred at fs/4 + offset."""
    size = 1 << int(np.ceil(np.log2(length + 64)))
    spectrum = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    frequency = np.fft.fftfreq(size, 1.0 / SAMPLE_RATE)
    spectrum[np.abs(frequency - offset) > bandwidth / 2] = 0
    baseband = np.fft.ifft(spectrum)[:length]
    cycle = np.arange(length)
    real = np.real(baseband * np.exp(0.5j * np.pi * cycle))
    real *= rms / np.sqrt(np.mean(real ** 2))
    return [int(v) for v in np.clip(np.round(real), -2048, 2047)]


def tone(length, amplitude, offset):
    cycle = np.arange(length)
    real = amplitude * np.cos(2 * np.pi * (0.25 + offset / SAMPLE_RATE) * cycle)
    return [int(v) for v in np.clip(np.round(real), -2048, 2047)]


def power(values):
    values = np.asarray(values, dtype=float)
    return float(np.mean(values ** 2)) if len(values) else 0.0
