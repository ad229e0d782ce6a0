"""Fixed-point canceller against a floating-point normalized LMS of the same structure."""

import argparse
import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from canceller_model import (ALIGN, BASIS_SCALE, CONTROL, LANES, STEP, TAPS, Access, Canceller, tap_order)
from stimulus import (gnss_samples, firmware_settings, interference, make_records, qpsk_waveform,
                      reference_words)

LEVELS = (0, -12, -18)
DELAY = 4
ALIGNMENT = 3
CHANNEL = 2


def float_nlms(ref_i, ref_q, txon, gnss_i, gnss_q, basis_scale, step, align):
    """Normalized LMS with the canceller's taps, delayed update and step normalization, in floating point."""
    s3 = basis_scale & 0x1F
    s5 = (basis_scale >> 8) & 0x1F
    mu = step & 0xFF
    order_shift = {1: (step >> 8) & 0x1F, 3: (step >> 16) & 0x1F, 5: (step >> 24) & 0x1F}
    gains = np.array([mu / 2.0 ** (5 + order_shift[tap_order(j)[0]]) for j in range(TAPS)])
    orders = [tap_order(j) for j in range(TAPS)]
    x = np.asarray(ref_i, dtype=float) + 1j * np.asarray(ref_q, dtype=float)
    d = np.asarray(gnss_i, dtype=float) + 1j * np.asarray(gnss_q, dtype=float)
    count = len(x)
    window = np.zeros((4 * LANES, 3), dtype=complex)
    coefficients = np.zeros(TAPS, dtype=complex)
    accumulator = 0.0
    averaged = 0
    since_rise = 0
    previous_txon = 0
    pending = []
    estimate = np.zeros(count, dtype=complex)
    tap_index = np.array([t for _, t in orders])
    column = np.array([{1: 0, 3: 1, 5: 2}[order] for order, _ in orders])
    for n in range(count):
        k = n - align
        on = txon[k] if k >= 0 else 0
        value = x[k] if k >= 0 else 0.0
        p2 = abs(value) ** 2
        window[1:] = window[:-1]
        window[0] = (16 * value, value * p2 / 2.0 ** s3, value * p2 * p2 / 2.0 ** (23 + s5))
        taps = window[tap_index, column]
        y = np.dot(coefficients, taps) / 2.0 ** 17
        estimate[n] = y
        error = 4 * d[n] - y
        if on:
            accumulator = accumulator - accumulator / 256 + p2
            averaged += 1
            since_rise = 1 if not previous_txon else since_rise + 1
        previous_txon = on
        power = accumulator / 256
        update = None
        if on and since_rise >= 33 and averaged >= 256 and power > 0:
            update = error * np.conj(taps) * gains / power
        if len(pending) == 2:
            if pending[0] is not None:
                coefficients = coefficients + pending[0]
            pending = pending[1:]
        pending.append(update)
    return estimate / 4, coefficients


def run_level(level, count, seed, settings=None):
    rng = np.random.default_rng(seed)
    waveform = qpsk_waveform(rng, count)
    ref_i, ref_q = reference_words(waveform, level)
    txon = np.ones(count, dtype=int)
    channels = np.full(count, CHANNEL)
    leakage = interference(ref_i, ref_q, txon, channels, DELAY)
    gnss_i, gnss_q = gnss_samples(rng, leakage)
    basis_scale, step = settings or firmware_settings(ref_i, ref_q, txon)

    records = make_records(np.full(count, 8), channels, txon, ref_i, ref_q, gnss_i, gnss_q)
    accesses = [Access("write", 0, ALIGN, ALIGNMENT), Access("write", 0, BASIS_SCALE, basis_scale),
                Access("write", 0, STEP, step), Access("write", 0, CONTROL, 3)]
    model = Canceller()
    outputs, _ = model.run(records, accesses)
    cleaned = np.array([complex(i, q) for i, q in outputs]) / 4
    d = gnss_i + 1j * gnss_q
    fixed_residual = leakage - (d - cleaned)
    fixed_coefficients = np.array([complex(*c) for c in model.coefficients[CHANNEL]])

    float_estimate, float_coefficients = float_nlms(ref_i, ref_q, txon, gnss_i, gnss_q, basis_scale, step,
                                                    ALIGNMENT)
    float_residual = leakage - float_estimate

    tail = slice(count - count // 4, count)
    fifth = [j for j in range(TAPS) if tap_order(j)[0] == 5]
    third = [j for j in range(TAPS) if tap_order(j)[0] == 3]
    return {
        "level": level,
        "basis_scale": basis_scale,
        "step": step,
        "leakage": power_db(leakage[tail]),
        "fixed": power_db(fixed_residual[tail]),
        "float": power_db(float_residual[tail]),
        "fixed5": np.sqrt(np.sum(np.abs(fixed_coefficients[fifth]) ** 2)),
        "float5": np.sqrt(np.sum(np.abs(float_coefficients[fifth]) ** 2)),
        "fixed3": np.sqrt(np.sum(np.abs(fixed_coefficients[third]) ** 2)),
        "float3": np.sqrt(np.sum(np.abs(float_coefficients[third]) ** 2)),
        "fifth_fixed": fixed_coefficients[fifth],
        "clamps": (model.delta_clamps, model.sum_clamps),
    }


def power_db(values):
    return 10 * math.log10(np.mean(np.abs(values) ** 2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=16000)
    parser.add_argument("--seed", type=int, default=10)
    arguments = parser.parse_args()

    noise_db = 10 * math.log10(2 * 16.0 ** 2)
    print("GNSS noise %.1f dB (LSB^2), third order -20 dBc, fifth order -30 dBc, %d samples per level,"
          " residual leakage over the last quarter" % (noise_db, arguments.samples))
    failed = False
    for title, fixed_settings in (("per-order settings from the reference statistics", None),
                                  ("reset values of BASIS_SCALE and STEP, for comparison", (0x1313, 0x20))):
        print()
        print(title)
        print("%6s %11s %10s %9s %9s %9s %6s %7s %9s %9s %9s" % (
            "dBFS", "BASIS_SCALE", "STEP", "leakage", "float", "fixed", "diff", "within",
            "|c5| fix", "|c5| flt", "c5 moved"))
        for offset, level in enumerate(LEVELS):
            result = run_level(level, arguments.samples, arguments.seed + offset, fixed_settings)
            difference = result["fixed"] - result["float"]
            within = difference <= 1.0
            moved = result["fixed5"] >= 0.5 * result["float5"] and np.count_nonzero(result["fifth_fixed"]) > 0
            if fixed_settings is None:
                failed |= not (within and moved)
            print("%6d %11s %10s %9.1f %9.1f %9.1f %6.2f %7s %9.0f %9.0f %9s" % (
                level, "0x%04X" % result["basis_scale"], "0x%08X" % result["step"], result["leakage"],
                result["float"], result["fixed"], difference, "yes" if within else "NO",
                result["fixed5"], result["float5"], "yes" if moved else "NO"))
    print()
    print("RESULT %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
