"""Double-precision continuous-stream resampler for the accuracy runs."""

import numpy as np

OVERLAP = 12


def bandwidth(K, N):
    """Two-sided pass band in units of the input sample rate."""
    return min(1.0, K / N)


def block_times(block, K, N, tau, positions=None):
    """Line input time of output m of a block, for a slice that takes every line block."""
    if positions is None:
        positions = np.arange(K)
    positions = np.asarray(positions, dtype=float)
    return block * (N - OVERLAP) + (positions - tau) * N / K


def sinc_interpolate(stream, times, band=1.0):
    """Ideal low-pass interpolation of a stream that is zero outside its samples."""
    stream = np.asarray(stream, dtype=complex)
    times = np.atleast_1d(np.asarray(times, dtype=float))
    n = np.arange(len(stream))
    out = np.empty(len(times), dtype=complex)
    for start in range(0, len(times), 256):
        chunk = times[start:start + 256]
        kernel = band * np.sinc(band * (chunk[:, None] - n[None, :]))
        out[start:start + 256] = kernel @ stream
    return out


def periodic_interpolate(stream, times, band=1.0):
    """Ideal low-pass interpolation of the periodic extension of a stream.

    This is the sinc interpolation of the endless repetition of the stream, so a
    stream built as one period of a band-limited signal is interpolated without
    truncation error.
    """
    stream = np.asarray(stream, dtype=complex)
    times = np.atleast_1d(np.asarray(times, dtype=float))
    length = len(stream)
    spectrum = np.fft.fft(stream) / length
    frequency = np.fft.fftfreq(length) * length
    limit = band * length / 2
    weight = np.where(np.abs(frequency) < limit, 1.0, 0.0)
    weight[np.isclose(np.abs(frequency), limit)] = 0.5
    used = weight > 0
    coefficients = spectrum[used] * weight[used]
    frequency = frequency[used]
    out = np.empty(len(times), dtype=complex)
    for start in range(0, len(times), 256):
        chunk = times[start:start + 256]
        phase = np.exp(2j * np.pi * chunk[:, None] * frequency[None, :] / length)
        out[start:start + 256] = phase @ coefficients
    return out


def band_limited_stream(length, band, rms, rng):
    """One period of a complex Gaussian signal with a flat spectrum inside +-band/2."""
    frequency = np.fft.fftfreq(length)
    inside = np.abs(frequency) < band / 2
    spectrum = np.zeros(length, dtype=complex)
    count = int(inside.sum())
    spectrum[inside] = rng.normal(size=count) + 1j * rng.normal(size=count)
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(signal.real ** 2 + signal.imag ** 2) / 2)
    return signal


def quantize(signal, bits=10):
    limit = 1 << (bits - 1)
    real = np.clip(np.floor(signal.real + 0.5), -limit, limit - 1).astype(int)
    imag = np.clip(np.floor(signal.imag + 0.5), -limit, limit - 1).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def resample_blocks(stream, blocks, K, N, taus, periodic=True):
    """Reference outputs of every position m of each given block at its tau (samples)."""
    interpolate = periodic_interpolate if periodic else sinc_interpolate
    values = np.array([complex(i, q) for i, q in stream])
    times = np.concatenate([block_times(b, K, N, tau) for b, tau in zip(blocks, taus)])
    return interpolate(values, times, bandwidth(K, N)).reshape(len(blocks), K)
