"""Writes the testbench's case folders under tests/cases from the bit-exact model."""

import argparse
import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from canceller_model import (ALIGN, BASIS_SCALE, COMMAND, CONTROL, ID, IRQ_ENABLE, IRQ_STATUS, LANES, POWER,
                             SAT_COUNT, SEARCH_LENGTH, SEARCH_PEAK, SEARCH_RESULT, SLIP_COUNT, STATUS, STEP,
                             TAPS, Access, Canceller, CLEAR_FILL, coefficient_address, pack_word,
                             tap_order)
from stimulus import (firmware_settings, gnss_samples, interference, make_records, qpsk_waveform,
                      reference_words)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
REGISTERS = {ID: "ID", CONTROL: "CONTROL", COMMAND: "COMMAND", STATUS: "STATUS", ALIGN: "ALIGN",
             BASIS_SCALE: "BASIS_SCALE", STEP: "STEP", SEARCH_LENGTH: "SEARCH_LENGTH",
             SEARCH_RESULT: "SEARCH_RESULT", SEARCH_PEAK: "SEARCH_PEAK", POWER: "POWER",
             IRQ_STATUS: "IRQ_STATUS", IRQ_ENABLE: "IRQ_ENABLE", SLIP_COUNT: "SLIP_COUNT",
             SAT_COUNT: "SAT_COUNT"}


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.records = []
        self.accesses = []
        self.notes = []

    def write(self, index, address, data):
        self.accesses.append(Access("write", index, address, data))

    def read(self, index, address):
        self.accesses.append(Access("read", index, address, 0))

    def result(self, index):
        self.accesses.append(Access("result", index, SEARCH_RESULT, 0))

    def read_profile(self, index, profile):
        for lane in range(LANES):
            for k in range(8):
                self.read(index, coefficient_address(lane, profile, k))


def continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q):
    return make_records(np.full(count, 8), channels, txon, ref_i, ref_q, gnss_i, gnss_q)


def residual_db(leakage, records, outputs, start, stop):
    d = np.array([r.gnss_i + 1j * r.gnss_q for r in records[start:stop]])
    e = np.array([complex(i, q) for i, q in outputs[start:stop]]) / 4
    return 10 * math.log10(np.mean(np.abs(leakage[start:stop] - (d - e)) ** 2))


def fifth_order_norm(model, profile):
    values = [complex(*model.coefficients[profile][j]) for j in range(TAPS) if tap_order(j)[0] == 5]
    return float(np.sqrt(np.sum(np.abs(values) ** 2)))


# Cases

def case_workload():
    case = Case("workload", "sustained stream with adaptation, third- and fifth-order leakage, channel hops; "
                            "power, status and coefficients read at the end")
    count = 12000
    rng = np.random.default_rng(101)
    ref_i, ref_q = reference_words(qpsk_waveform(rng, count), -12)
    txon = np.ones(count, dtype=int)
    channels = np.full(count, 5)
    channels[5000:9000] = 12
    leakage = interference(ref_i, ref_q, txon, channels, 37)
    gnss_i, gnss_q = gnss_samples(rng, leakage)
    basis_scale, step = firmware_settings(ref_i, ref_q, txon)
    case.records = continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)

    for address, value in ((ALIGN, 36), (BASIS_SCALE, basis_scale), (STEP, step), (CONTROL, 3)):
        case.write(0, address, value)
    for address in (ID, ALIGN, BASIS_SCALE, STEP, CONTROL):
        case.read(0, address)
    case.write(count, CONTROL, 1)
    for address in (STATUS, POWER, SAT_COUNT, SLIP_COUNT, IRQ_STATUS):
        case.read(count, address)
    case.read_profile(count, 5)
    case.read_profile(count, 12)

    def check(model, outputs):
        figures = []
        for start, stop, channel in ((0, 500, 5), (4500, 5000, 5), (8500, 9000, 12), (11500, 12000, 5)):
            figures.append("%d-%d ch%d %.1f dB" % (start, stop, channel,
                                                    residual_db(leakage, case.records, outputs, start, stop)))
        case.notes.append("residual leakage: " + ", ".join(figures)
                          + " (leakage %.1f dB, GNSS noise 27.1 dB)"
                          % (10 * math.log10(np.mean(np.abs(leakage) ** 2))))
        assert fifth_order_norm(model, 5) > 100 and fifth_order_norm(model, 12) > 100
        assert residual_db(leakage, case.records, outputs, 11500, 12000) < 20
    return case, check


def case_search():
    case = Case("search", "delay search: single-tap coupling at lags 0, 31 (half turn), 32, 100 and 2047 (quarter turn), a restart while "
                          "running, an abort, and a transmit-off period during pass 0 with the true lag 5")
    rng = np.random.default_rng(202)
    plan = []
    # (true lag, SEARCH_LENGTH, records, lag coupled before a restart or None)
    plan.append((0, 0, 64 * 32, None))
    # A wrong lag reaches the full 2N when its N terms fall in one quadrant, about
    # 2^(2 - N) of the time, and a tie keeps the lower lag, so N is 20 and not 1.
    length = 20
    per_search = 64 * (31 + length)
    plan.append((31, length, per_search, None))
    plan.append((32, length, per_search, None))
    plan.append((100, length, per_search, 67))
    plan.append((2047, length, per_search, None))
    plan.append(("abort", length, 100, None))
    off_start, off_stop = 33, 53
    plan.append((5, length, per_search + off_stop + 31 - off_start, None))
    restart_records = 300

    total = sum(item[2] for item in plan) + restart_records
    ref_i = rng.integers(-2048, 2048, total)
    ref_q = rng.integers(-2048, 2048, total)
    txon = np.ones(total, dtype=int)
    channels = np.zeros(total, dtype=int)
    gnss_i = rng.integers(-512, 512, total)
    gnss_q = rng.integers(-512, 512, total)

    def couple(start, stop, lag):
        # Lag 31 is coupled with a half turn of phase and lag 2047 with a quarter turn, so
        # that their peaks lie in the negative real and in the imaginary part of the correlation
        for r in range(max(start, lag), stop):
            if txon[r - lag] and lag == 31:
                gnss_i[r] = -(ref_i[r - lag] >> 2) - 1
                gnss_q[r] = -(ref_q[r - lag] >> 2) - 1
            elif txon[r - lag] and lag == 2047:
                gnss_i[r] = -(ref_q[r - lag] >> 2) - 1
                gnss_q[r] = ref_i[r - lag] >> 2
            elif txon[r - lag]:
                gnss_i[r] = ref_i[r - lag] >> 2
                gnss_q[r] = ref_q[r - lag] >> 2
            else:
                gnss_i[r] = rng.integers(-512, 512)
                gnss_q[r] = rng.integers(-512, 512)

    index = 0
    expected = []
    case.write(0, CONTROL, 1)
    for lag, length, records, early_lag in plan:
        case.write(index, SEARCH_LENGTH, length)
        case.write(index, COMMAND, 1)
        if early_lag is not None:
            couple(index, index + restart_records, early_lag)
            index += restart_records
            case.read(index, STATUS)
            case.write(index, COMMAND, 1)
        if lag == "abort":
            index += records
            case.write(index, COMMAND, 2)
            case.read(index, STATUS)
            continue
        if lag == 5:
            txon[index + off_start:index + off_stop] = 0
            ref_i[index + off_start:index + off_stop] = 0
            ref_q[index + off_start:index + off_stop] = 0
        couple(index, index + records, lag)
        index += records
        case.result(index)
        case.read(index, SEARCH_PEAK)
        case.read(index, STATUS)
        case.read(index, IRQ_STATUS)
        case.write(index, IRQ_STATUS, 1)
        case.read(index, IRQ_STATUS)
        expected.append((index, lag, 2 * max(length, 1)))
    case.records = continuous_stream(total, channels, txon, ref_i, ref_q, gnss_i, gnss_q)

    def check(model, events):
        found = []
        for index, lag, peak in expected:
            results = [e for e in events if e.index == index and e.address == SEARCH_RESULT]
            peaks = [e for e in events if e.index == index and e.address == SEARCH_PEAK]
            assert results[0].data == (1 << 31) | lag, (index, hex(results[0].data), lag)
            assert peaks[0].data == peak, (index, peaks[0].data, peak)
            found.append("%d (peak %d)" % (lag, peaks[0].data))
        case.notes.append("reported lags: " + ", ".join(found))
    return case, check


def case_converge_levels():
    case = Case("converge_levels", "adaptation with third- and fifth-order leakage at 0, -12 and -18 dBFS, "
                                   "per-order scaling and step shifts; coefficients read after each level")
    levels = ((0, 1), (-12, 2), (-18, 3))
    count = 4000
    rng = np.random.default_rng(303)
    parts = []
    settings = []
    for level, channel in levels:
        ref_i, ref_q = reference_words(qpsk_waveform(rng, count), level)
        txon = np.ones(count, dtype=int)
        channels = np.full(count, channel)
        leakage = interference(ref_i, ref_q, txon, channels, 20)
        gnss_i, gnss_q = gnss_samples(rng, leakage)
        settings.append(firmware_settings(ref_i, ref_q, txon))
        parts.append((leakage, continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)))
    case.records = [record for _, records in parts for record in records]
    leakage = np.concatenate([part[0] for part in parts])

    case.write(0, ALIGN, 19)
    for segment, ((level, channel), (basis_scale, step)) in enumerate(zip(levels, settings)):
        index = segment * count
        case.write(index, BASIS_SCALE, basis_scale)
        case.write(index, STEP, step)
        case.write(index, CONTROL, 3)
        end = index + count
        case.write(end, CONTROL, 1)
        case.read(end, POWER)
        case.read(end, STATUS)
        case.read_profile(end, channel)

    def check(model, outputs):
        figures = []
        for segment, (level, channel) in enumerate(levels):
            stop = (segment + 1) * count
            norm = fifth_order_norm(model, channel)
            assert norm > 100, (level, norm)
            figures.append("%d dBFS: residual %.1f dB, |c5| %.0f" % (
                level, residual_db(leakage, case.records, outputs, stop - 1000, stop), norm))
        case.notes.append("; ".join(figures))
    return case, check


def case_hops_txoff():
    case = Case("hops_txoff", "channel hops between profiles (blocks, every sample, in pairs) and transmit-off "
                              "periods: the power average holds while off, updates drop for 32 samples after "
                              "each rise, WARM before and after the 33rd sample")
    count = 5000
    align = 9
    rng = np.random.default_rng(404)
    ref_i, ref_q = reference_words(qpsk_waveform(rng, count), -12)
    txon = np.ones(count, dtype=int)
    channels = np.zeros(count, dtype=int)
    channels[810:1400] = 9
    channels[1400:1440] = [9, 31] * 20
    channels[1440:1480] = [9, 9, 31, 31] * 10
    channels[1480:2000] = 31
    channels[3350:] = 9
    for start, stop in ((800, 810), (2000, 3000), (3150, 3350)):
        txon[start:stop] = 0
    ref_i[2500:3000] = 0
    ref_q[2500:3000] = 0
    leakage = interference(ref_i, ref_q, txon, channels, align + 1)
    gnss_i, gnss_q = gnss_samples(rng, leakage)
    basis_scale, step = firmware_settings(ref_i, ref_q, txon)
    case.records = continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)

    for address, value in ((ALIGN, align), (BASIS_SCALE, basis_scale), (STEP, step), (CONTROL, 3)):
        case.write(0, address, value)
    # The aligned flag of record r is the flag of record r - align.
    case.read(2000 + align, POWER)
    case.read(2400, POWER)
    rise = 3000 + align
    case.read(rise + 10, STATUS)
    case.read(rise + 10, POWER)
    case.read(rise + 32, STATUS)
    case.read(rise + 33, STATUS)
    case.write(count, CONTROL, 1)
    for address in (STATUS, POWER, IRQ_STATUS, SLIP_COUNT):
        case.read(count, address)
    for profile in (0, 9, 31):
        case.read_profile(count, profile)

    def check(model, events):
        powers = [e.data for e in events if e.address == POWER]
        status = [e.data for e in events if e.address == STATUS]
        assert powers[0] == powers[1] and powers[0] > 0, powers
        assert status[0] & 8 == 0 and status[1] & 8 == 0 and status[2] & 8, status
        case.notes.append("POWER %d at the start of the long off period and %d late in it; "
                          "STATUS after 10, 32 and 33 samples since the rise: %s"
                          % (powers[0], powers[1], ", ".join("0x%X" % s for s in status[:3])))
    return case, check


def case_strobes():
    case = Case("strobes", "late, missing and early GNSS strobes (gaps 2 to 255) with adaptation on; "
                           "SLIP_COUNT mid-stream and at the end")
    base = 2600
    rng = np.random.default_rng(505)
    gaps = [8] * base
    # record -> gaps that replace the strobes from there on
    patterns = {400: [9], 500: [12], 600: [16], 700: [32], 800: [255], 1000: [2, 6], 1100: [3, 5],
                1200: [4, 4], 1300: [5, 3], 1400: [6, 2], 1500: [7, 3], 1600: [3, 3, 2], 1700: [5, 5],
                1800: [2, 9], 1900: [9, 4, 4], 2000: [2, 2, 4], 2100: [4, 4, 3, 5], 2200: [15, 2, 6]}
    for record in sorted(patterns, reverse=True):
        gaps[record:record + 1] = patterns[record]
    count = len(gaps)
    ref_i, ref_q = reference_words(qpsk_waveform(rng, count), -12)
    txon = np.ones(count, dtype=int)
    channels = np.full(count, 4)
    leakage = interference(ref_i, ref_q, txon, channels, 6)
    gnss_i, gnss_q = gnss_samples(rng, leakage)
    basis_scale, step = firmware_settings(ref_i, ref_q, txon)
    case.records = make_records(gaps, channels, txon, ref_i, ref_q, gnss_i, gnss_q)

    for address, value in ((ALIGN, 5), (BASIS_SCALE, basis_scale), (STEP, step), (CONTROL, 3)):
        case.write(0, address, value)
    case.read(1550, SLIP_COUNT)
    case.write(count, CONTROL, 1)
    for address in (SLIP_COUNT, IRQ_STATUS, STATUS, SAT_COUNT):
        case.read(count, address)
    case.read_profile(count, 4)

    def check(model, events):
        slips = [e.data for e in events if e.address == SLIP_COUNT]
        accepted = sum(model.timing.accepted)
        case.notes.append("%d records, %d accepted samples, SLIP_COUNT %d mid-stream and %d at the end"
                          % (count, accepted, slips[0], slips[1]))
    return case, check


def case_saturation():
    case = Case("saturation", "update terms without clamping from a reference of a few LSB, update terms and coefficient sums that saturate with a power average below 128 "
                              "and a step shift above 40, cleaned samples saturated by firmware coefficients "
                              "at full scale, a linear coefficient driven into saturation; SAT_COUNT, "
                              "IRQ_STATUS, IRQ_ENABLE")
    rng = np.random.default_rng(606)
    # A lead-in with a reference of one LSB on I alone: p2 is 1, so P settles at 1 and E
    # at 0, the third-order basis is odd, and with MU = 32 the step-error is the error
    # itself. The update terms are then neither clamped nor shifted, and every bit counts.
    lead = 500
    lead_ref_i = rng.choice([-1, 1], lead)
    lead_ref_q = np.zeros(lead, dtype=int)
    lead_gnss_i = lead_ref_i + rng.integers(-2, 3, lead)
    lead_gnss_q = rng.integers(-2, 3, lead)
    count = 2100
    ref_i = rng.integers(-2047, 2048, count)
    ref_q = rng.integers(-2047, 2048, count)
    ref_i[:600] = rng.integers(-8, 9, 600)
    ref_q[:600] = rng.integers(-8, 9, 600)
    ref_i[700:750] = rng.integers(-200, 200, 50)
    ref_q[700:750] = rng.integers(-200, 200, 50)
    ref_i[1400:] = rng.integers(-250, 251, count - 1400)
    ref_q[1400:] = rng.integers(-250, 251, count - 1400)
    txon = np.ones(count, dtype=int)
    channels = np.full(count, 4)
    channels[:600] = 8
    channels[1000:1400] = 6
    gnss_i = np.clip(-(ref_i >> 2) + rng.integers(-3, 4, count), -512, 511)
    gnss_q = np.clip(-(ref_q >> 2) + rng.integers(-3, 4, count), -512, 511)
    gnss_i[:600] = rng.integers(-500, 501, 600)
    gnss_q[:600] = rng.integers(-500, 501, 600)
    gnss_i[1000:1400] = rng.integers(-60, 61, 400)
    gnss_q[1000:1400] = rng.integers(-60, 61, 400)
    gnss_i[1400:] = np.clip(2 * ref_i[1400:] + rng.integers(-8, 9, count - 1400), -512, 511)
    gnss_q[1400:] = np.clip(2 * ref_q[1400:] + rng.integers(-8, 9, count - 1400), -512, 511)
    ref_i = np.concatenate([lead_ref_i, ref_i])
    ref_q = np.concatenate([lead_ref_q, ref_q])
    gnss_i = np.concatenate([lead_gnss_i, gnss_i])
    gnss_q = np.concatenate([lead_gnss_q, gnss_q])
    txon = np.ones(lead + count, dtype=int)
    channels = np.concatenate([np.full(lead, 9), channels])
    case.records = continuous_stream(lead + count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)

    case.write(0, BASIS_SCALE, 0)
    case.write(0, STEP, 0x00000020)
    case.write(0, CONTROL, 3)
    case.write(lead, CONTROL, 1)
    case.read_profile(lead, 9)

    # Small reference, large error, no basis scaling: E below 7, update terms clamp, SH5 + E above 40
    case.write(lead, coefficient_address(0, 4, 0), pack_word(32767, 0))
    case.write(lead, coefficient_address(0, 6, 1), pack_word(-32768, 32767))
    case.write(lead, coefficient_address(2, 6, 7), pack_word(-32768, -32768))
    case.write(lead, BASIS_SCALE, 0)
    case.write(lead, STEP, 0x1F0000FF)
    case.write(lead, CONTROL, 3)
    case.write(lead + 600, CONTROL, 1)
    case.read_profile(lead + 600, 8)
    case.read(lead + 600, POWER)
    case.read(lead + 600, IRQ_STATUS)
    case.write(lead + 600, IRQ_STATUS, 0x1F)
    case.read(lead + 600, IRQ_STATUS)
    case.write(lead + 600, BASIS_SCALE, 0x1313)
    case.write(lead + 600, STEP, 0xFF)

    # Full-scale reference through firmware coefficients
    for address in (SAT_COUNT, IRQ_STATUS):
        case.read(lead + 1400, address)
    case.write(lead + 1400, IRQ_STATUS, 0x18)
    case.read(lead + 1400, IRQ_STATUS)
    case.write(lead + 1400, IRQ_ENABLE, 0x1F)
    case.read(lead + 1400, IRQ_ENABLE)
    case.write(lead + 1400, CONTROL, 3)

    # Leakage twice the reference: linear tap 0 saturates
    case.write(lead + count, CONTROL, 1)
    for address in (SAT_COUNT, IRQ_STATUS, SLIP_COUNT):
        case.read(lead + count, address)
    case.read_profile(lead + count, 4)
    case.read_profile(lead + count, 6)

    def check(model, events):
        sat = [e.data for e in events if e.address == SAT_COUNT]
        irq = [e.data for e in events if e.address == IRQ_STATUS]
        power = [e.data for e in events if e.address == POWER][0]
        word = model.coefficients[4][0]
        assert power < 128 and model.delta_clamps > 0
        assert irq[0] & 0x10 and sat[0] > 0 and sat[1] >= sat[0] and irq[-1] & 0x10 and word[0] == 32767, \
            (sat, irq, word)
        assert all(model.coefficients[8][j] == [0, 0] for j in range(TAPS) if tap_order(j)[0] == 5)
        case.notes.append("POWER %d after the small-reference part; SAT_COUNT %d after the firmware part and %d at "
                          "the end; IRQ_STATUS 0x%X; linear tap 0 of profile 4 ends at %d; %d coefficient sums "
                          "and %d update terms clamped" % (power, sat[0], sat[1], irq[-1], word[0],
                                                           model.sum_clamps, model.delta_clamps))
    return case, check


def pattern_value(profile, lane, k):
    j = 8 * lane + k
    limit = 4000 if tap_order(j)[0] == 1 else 1500
    seed = (profile * 977 + lane * 131 + k * 17) % 1009
    value_i = (seed * 37) % (2 * limit) - limit
    value_q = (seed * 53 + 11) % (2 * limit) - limit
    return value_i, value_q


def case_coefficients():
    case = Case("coefficients", "reset values, every coefficient word zero after reset with the canceller off, "
                                "patterns written and read back in four profiles, filtering with ADAPT = 0, "
                                "error responses, a commanded clear")
    rng = np.random.default_rng(707)
    count = 1200
    ref_i, ref_q = reference_words(qpsk_waveform(rng, count), -12)
    txon = np.ones(count, dtype=int)
    schedule = [0, 7, 22, 31, 5]
    channels = np.array([schedule[(r // 100) % 5] for r in range(count)])
    channels[1000:1050] = [0, 7] * 25
    leakage = interference(ref_i, ref_q, txon, channels, 4)
    gnss_i, gnss_q = gnss_samples(rng, leakage)
    basis_scale, _ = firmware_settings(ref_i, ref_q, txon)
    case.records = continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)

    # Reset values
    for address in sorted(REGISTERS):
        case.read(0, address)

    # Every word of every lane after the clear
    for lane in range(LANES):
        for word in range(256):
            case.read(0, coefficient_address(lane, word // 8, word % 8))

    # Errors: lane at LANES, misaligned, unmapped
    for word in (0, 1, 255):
        case.read(0, coefficient_address(3, word // 8, word % 8))
    case.write(0, coefficient_address(3, 0, 0), 0x12345678)
    case.read(0, 0x1002)
    case.write(0, 0x1005, 0x12345678)
    case.read(0, 0x0006)
    case.read(0, 0x003C)
    case.read(0, 0x0FFC)
    case.write(0, 0x0800, 1)

    # Read-only registers ignore writes
    case.write(0, ID, 0xFFFFFFFF)
    case.write(0, POWER, 0x00ABCDEF)
    case.write(0, COMMAND, 0)
    for address in (ID, POWER, COMMAND):
        case.read(0, address)

    profiles = (0, 7, 22, 31)
    for profile in profiles:
        for lane in range(LANES):
            for k in range(8):
                case.write(0, coefficient_address(lane, profile, k), pack_word(*pattern_value(profile, lane, k)))
    for profile in profiles:
        case.read_profile(0, profile)
    for address, value in ((ALIGN, 3), (BASIS_SCALE, basis_scale), (CONTROL, 1)):
        case.write(0, address, value)

    # Adaptation on: coefficient access and CLEAR answer ERROR and change nothing
    middle = 600
    target = coefficient_address(1, 7, 2)
    case.write(middle, CONTROL, 3)
    case.read(middle, target)
    case.write(middle, target, 0x7FFF7FFF)
    case.write(middle, COMMAND, 4)
    case.read(middle, CONTROL)
    case.write(middle, CONTROL, 1)
    case.read(middle, target)
    case.write(middle, target, pack_word(-2500, 3100))
    case.read(middle, target)

    # Commanded clear at the end
    case.write(count, IRQ_STATUS, 0x1F)
    case.read(count, IRQ_STATUS)
    case.write(count, COMMAND, 4)
    for _ in range(CLEAR_FILL):
        case.read(count, ID)
    for address in (IRQ_STATUS, STATUS):
        case.read(count, address)
    case.read_profile(count, 7)
    case.read_profile(count, 31)

    def check(model, events):
        errors = sum(1 for e in events if e.kind in (2, 3))
        case.notes.append("%d register and coefficient accesses, %d of them answered with ERROR"
                          % (len(events), errors))
    return case, check


CASE_BUILDERS = [case_workload, case_search, case_converge_levels, case_hops_txoff, case_strobes,
                 case_saturation, case_coefficients]


# Files

def header(case_name):
    return "// generated by model/generate_cases.py %s; do not edit\n" % case_name


def write_case(case, outputs, events):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stim.hex"), "w") as stim:
        stim.write(header(case.name))
        for index, r in enumerate(case.records):
            gap = 8 if index == 0 else r.gap
            assert 1 <= gap <= 255
            word = (gap << 56) | ((r.channel & 0x1F) << 51) | ((r.txon & 1) << 50) | ((r.ref_i & 0xFFF) << 38) \
                | ((r.ref_q & 0xFFF) << 26) | ((r.gnss_i & 0x3FF) << 16) | ((r.gnss_q & 0x3FF) << 6)
            stim.write("%016X\n" % word)
        stim.write("FFFFFFFFFFFFFFFF\n")
    with open(os.path.join(folder, "events.hex"), "w") as out:
        out.write(header(case.name))
        for event in events:
            word = (event.kind << 76) | (event.index << 48) | ((event.address & 0xFFFF) << 32) | event.data
            out.write("%020X\n" % word)
        out.write("F%019X\n" % 0)
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        out.write(header(case.name))
        for value_i, value_q in outputs:
            out.write("%08X\n" % (((value_i & 0xFFF) << 12) | (value_q & 0xFFF)))
        out.write("FFFFFFFF\n")


def build(builder):
    case, check = builder()
    model = Canceller()
    outputs, events = model.run(case.records, case.accesses)
    for access, event in zip(case.accesses, events):
        assert access.address == event.address
    arguments = check.__code__.co_varnames[:check.__code__.co_argcount]
    check(model, outputs if "outputs" in arguments else events)
    return case, model, outputs, events


def write_readme(summaries):
    lines = [".. generated by model/generate_cases.py; do not edit", "", "Test cases", "==========", "",
             "Each folder holds the stimulus (``stim.hex``), the register events (``events.hex``) and the "
             "expected cleaned samples (``expect.hex``) of one case, all from the bit-exact model in "
             "``model/``. The design runs with ``LANES`` = 3.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - case", "     - records", "     - samples", "     - events", "     - checks"]
    for case, model, outputs, events in summaries:
        lines += ["   * - ``%s``" % case.name, "     - %d" % len(case.records), "     - %d" % len(outputs),
                  "     - %d" % len(events), "     - %s" % case.purpose]
    lines.append("")
    lines.append("Figures from the model")
    lines.append("----------------------")
    lines.append("")
    for case, model, outputs, events in summaries:
        for note in case.notes:
            lines.append("* ``%s``: %s." % (case.name, note))
    lines.append("")
    with open(os.path.join(CASES, "README.rst"), "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    builders = [b for b in CASE_BUILDERS if not arguments.cases or b.__name__[5:] in arguments.cases]
    summaries = []
    for builder in builders:
        case, model, outputs, events = build(builder)
        write_case(case, outputs, events)
        summaries.append((case, model, outputs, events))
        print("%-16s %6d records %6d samples %5d events  %s" % (case.name, len(case.records), len(outputs),
                                                               len(events), "; ".join(case.notes)))
    if not arguments.cases:
        write_readme(summaries)
        print("total %d samples" % sum(len(s[2]) for s in summaries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
