"""Transmitter, coupling and GNSS stimulus shared by the case generator and the NLMS comparison."""

import math
import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from canceller_model import Record

FULL_SCALE = 2047
GNSS_NOISE = 16.0
INTERFERENCE_RMS = 100.0
THIRD_ORDER_DBC = -20.0
FIFTH_ORDER_DBC = -30.0


def root_raised_cosine(alpha, samples_per_symbol, span):
    time = np.arange(-span * samples_per_symbol // 2, span * samples_per_symbol // 2 + 1) / samples_per_symbol
    taps = np.zeros(len(time))
    for index, t in enumerate(time):
        if abs(t) < 1e-9:
            taps[index] = 1.0 - alpha + 4 * alpha / math.pi
        elif abs(abs(t) - 1 / (4 * alpha)) < 1e-9:
            taps[index] = alpha / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * alpha))
                                                  + (1 - 2 / math.pi) * math.cos(math.pi / (4 * alpha)))
        else:
            taps[index] = (math.sin(math.pi * t * (1 - alpha)) + 4 * alpha * t * math.cos(math.pi * t * (1 + alpha))) \
                / (math.pi * t * (1 - (4 * alpha * t) ** 2))
    return taps / math.sqrt(np.sum(taps ** 2))


def qpsk_waveform(rng, count, samples_per_symbol=4, alpha=0.25):
    """Filtered QPSK at unit RMS envelope, as a satcom terminal sends it."""
    symbols = count // samples_per_symbol + 16
    data = (rng.choice([-1.0, 1.0], symbols) + 1j * rng.choice([-1.0, 1.0], symbols)) / math.sqrt(2)
    upsampled = np.zeros(symbols * samples_per_symbol, dtype=complex)
    upsampled[::samples_per_symbol] = data
    shaped = np.convolve(upsampled, root_raised_cosine(alpha, samples_per_symbol, 8), mode="same")
    start = 8 * samples_per_symbol
    shaped = shaped[start:start + count]
    return shaped / np.sqrt(np.mean(np.abs(shaped) ** 2))


def reference_words(waveform, level_dbfs):
    """12-bit reference words whose largest envelope is level_dbfs below full scale."""
    peak = np.max(np.abs(waveform))
    scaled = waveform * (FULL_SCALE * 10 ** (level_dbfs / 20) / peak)
    return np.round(scaled.real).astype(int), np.round(scaled.imag).astype(int)


def channel_response(channel):
    """Coupling of one transmit channel: linear taps, third- and fifth-order taps."""
    rng = np.random.default_rng(1000 + channel)
    linear = np.array([0.35, 1.0, 0.45, 0.15]) * np.exp(1j * rng.uniform(0, 2 * math.pi, 4))
    linear /= np.sqrt(np.sum(np.abs(linear) ** 2))
    third = np.array([1.0, 0.3]) * np.exp(1j * rng.uniform(0, 2 * math.pi, 2))
    third /= np.sqrt(np.sum(np.abs(third) ** 2))
    fifth = np.array([1.0, 0.25]) * np.exp(1j * rng.uniform(0, 2 * math.pi, 2))
    fifth /= np.sqrt(np.sum(np.abs(fifth) ** 2))
    return linear, third, fifth


def delayed(values, shift):
    out = np.zeros(len(values), dtype=values.dtype)
    if shift < len(values):
        out[shift:] = values[:len(values) - shift]
    return out


def interference(ref_i, ref_q, txon, channels, delay, third_dbc=THIRD_ORDER_DBC, fifth_dbc=FIFTH_ORDER_DBC,
                 rms=INTERFERENCE_RMS):
    """Transmitter leakage at the GNSS input, in GNSS LSB, for every record.

    The power amplifier is a memory polynomial in the reference normalized to
    unit RMS envelope, so the relative levels of the third- and fifth-order
    terms do not depend on the reference level. Leakage of record r comes from
    the reference words r - delay - t that were sent with the transmitter on.
    """
    x = (np.asarray(ref_i) + 1j * np.asarray(ref_q)).astype(complex)
    on = np.asarray(txon).astype(bool)
    envelope = np.sqrt(np.mean(np.abs(x[on]) ** 2)) if on.any() else 1.0
    u = np.where(on, x / envelope, 0)
    u3 = u * np.abs(u) ** 2
    u5 = u * np.abs(u) ** 4
    u3 /= np.sqrt(np.mean(np.abs(u3[on]) ** 2)) if on.any() else 1.0
    u5 /= np.sqrt(np.mean(np.abs(u5[on]) ** 2)) if on.any() else 1.0
    third_gain = 10 ** (third_dbc / 20)
    fifth_gain = 10 ** (fifth_dbc / 20)
    channels = np.asarray(channels)
    total = np.zeros(len(x), dtype=complex)
    for channel in np.unique(channels):
        linear, third, fifth = channel_response(int(channel))
        mask = channels == channel
        part = np.zeros(len(x), dtype=complex)
        for t, h in enumerate(linear):
            part += h * delayed(np.where(mask, u, 0), delay + t)
        for t, h in enumerate(third):
            part += third_gain * h * delayed(np.where(mask, u3, 0), delay + t)
        for t, h in enumerate(fifth):
            part += fifth_gain * h * delayed(np.where(mask, u5, 0), delay + t)
        total += part
    return total * (rms * math.sqrt(2))


def gnss_samples(rng, leakage, noise=GNSS_NOISE):
    """10-bit GNSS samples: thermal noise plus the leakage; returns (I, Q, noise)."""
    thermal = rng.normal(0, noise, len(leakage)) + 1j * rng.normal(0, noise, len(leakage))
    total = leakage + thermal
    gnss_i = np.clip(np.round(total.real), -512, 511).astype(int)
    gnss_q = np.clip(np.round(total.imag), -512, 511).astype(int)
    return gnss_i, gnss_q


def firmware_settings(ref_i, ref_q, txon, rate=2.0 ** -8):
    """BASIS_SCALE and STEP that firmware derives from the reference statistics.

    Each order's scaling shift puts the largest basis value just inside 16 bits.
    MU is at its largest, and each order's step shift gives it the normalized
    step rate, or the fastest that a shift of zero allows.
    """
    x = np.asarray(ref_i) + 1j * np.asarray(ref_q)
    on = np.asarray(txon).astype(bool)
    magnitude = np.abs(x[on]).astype(float)
    peak = magnitude.max()
    s3 = max(0, math.ceil(math.log2(peak ** 3 / 32767)))
    s5 = max(0, math.ceil(math.log2(peak ** 5 / 2 ** 23 / 32767)))
    power1 = 256 * np.mean(magnitude ** 2)
    ratio3 = np.mean(magnitude ** 6) / 2 ** (2 * s3) / power1
    ratio5 = np.mean(magnitude ** 10) / 2 ** (46 + 2 * s5) / power1
    mu = 255
    sh1 = max(0, round(math.log2(mu / (rate * 2 ** 14))))
    sh3 = max(0, round(math.log2(mu * ratio3 / (rate * 2 ** 14))))
    sh5 = max(0, round(math.log2(mu * ratio5 / (rate * 2 ** 14))))
    basis_scale = s3 | (s5 << 8)
    step = mu | (sh1 << 8) | (sh3 << 16) | (sh5 << 24)
    return basis_scale, step


def make_records(gaps, channels, txon, ref_i, ref_q, gnss_i, gnss_q):
    return [Record(int(gap), int(channel), int(on), int(ri), int(rq), int(gi), int(gq))
            for gap, channel, on, ri, rq, gi, gq in zip(gaps, channels, txon, ref_i, ref_q, gnss_i, gnss_q)]
