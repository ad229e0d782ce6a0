"""Bit-exact sample-level model of the canceller, as the interface specification states it."""

import bisect
from collections import namedtuple

LANES = 3
TAPS = 8 * LANES
PROFILES = 32
RING_SIZE = 2048
CLEAR_FILL = 48
SEARCH_WIDTH = 32
SEARCH_PASSES = 64

# Register offsets
ID = 0x000
CONTROL = 0x004
COMMAND = 0x008
STATUS = 0x00C
ALIGN = 0x010
BASIS_SCALE = 0x014
STEP = 0x018
SEARCH_LENGTH = 0x01C
SEARCH_RESULT = 0x020
SEARCH_PEAK = 0x024
POWER = 0x028
IRQ_STATUS = 0x02C
IRQ_ENABLE = 0x030
SLIP_COUNT = 0x034
SAT_COUNT = 0x038
COEFFICIENTS = 0x1000

# IRQ_STATUS bits
SEARCH_DONE = 1 << 0
CLEAR_DONE = 1 << 1
SLIP = 1 << 2
OUTPUT_SAT = 1 << 3
COEF_SAT = 1 << 4

# Event kinds of the case files
KIND_WRITE = 0
KIND_READ = 1
KIND_WRITE_ERROR = 2
KIND_READ_ERROR = 3
KIND_RESULT = 4

Record = namedtuple("Record", "gap channel txon ref_i ref_q gnss_i gnss_q")

# op is "write", "read" or "result" (a SEARCH_RESULT read compared on VALID and LAG only)
Access = namedtuple("Access", "op index address data")

Event = namedtuple("Event", "kind index address data")

Trace = namedtuple("Trace", "sample record count ref_i ref_q txon profile clean_i clean_q power warm formed applied")


def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sign(value):
    return 1 if value >= 0 else -1


def tap_order(j, lanes=LANES):
    """Order (1, 3 or 5) and tap delay t of coefficient j."""
    if j < 4 * lanes:
        return 1, j
    if j < 6 * lanes:
        return 3, j - 4 * lanes
    return 5, j - 6 * lanes


def coefficient_address(lane, profile, k):
    return COEFFICIENTS | (lane << 10) | ((8 * profile + k) << 2)


def pack_word(ci, cq):
    return ((cq & 0xFFFF) << 16) | (ci & 0xFFFF)


def unpack_half(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Ambiguous(Exception):
    """A read whose expected value the specification leaves open."""


class StrobeTiming:
    """Acceptance, continuity and ring-write cycles of every record.

    Each record's strobe time is the sum of the gaps. A record after a pause is
    placed far from the one before, so it is late, accepted and not continuous.
    The ring write of a record takes the first cycle after its strobe in which
    neither the basis read (phase 4) nor the search read (phase 6) of an
    accepted strobe takes port 0.
    """

    def __init__(self, records, pauses):
        self.accepted = []
        self.continuous = []
        self.slip = []
        strobe_times = []
        time = 0
        last_accepted = None
        for index, record in enumerate(records):
            if index == 0:
                time = 0
            elif index in pauses:
                time += 100000
            else:
                time += record.gap
            strobe_times.append(time)
            if last_accepted is None:
                accepted, continuous, slip = True, False, False
            elif index in pauses:
                accepted, continuous, slip = True, False, True
            else:
                spacing = time - last_accepted
                accepted = spacing >= 8
                continuous = spacing == 8
                slip = spacing != 8
            if accepted:
                last_accepted = time
            self.accepted.append(accepted)
            self.continuous.append(continuous)
            self.slip.append(slip)
        self.strobe_times = strobe_times

        reads = set()
        for index, time in enumerate(strobe_times):
            if self.accepted[index]:
                reads.add(time + 4)
                reads.add(time + 6)
        write_times = []
        last_write = -1
        for index, time in enumerate(strobe_times):
            if index > 0 and time - strobe_times[index - 1] < 2:
                raise ValueError("record %d: reference strobes closer than 2 cycles" % index)
            if index > 0 and time <= write_times[-1]:
                raise ValueError("record %d: strobe before the previous word was written" % index)
            cycle = max(time + 1, last_write + 1)
            while cycle in reads:
                cycle += 1
            write_times.append(cycle)
            last_write = cycle
        self.write_times = write_times

    def newest_count(self, cycle):
        """Count of the newest word written before the given cycle (-1 for none)."""
        return bisect.bisect_left(self.write_times, cycle) - 1


class Canceller:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.taps = 8 * lanes
        self.reset()

    def reset(self):
        lanes = self.lanes
        self.ring = {}
        self.coefficients = [[[0, 0] for _ in range(self.taps)] for _ in range(PROFILES)]
        self.enable = 0
        self.adapt = 0
        self.align = 0
        self.basis_scale = 0x00001313
        self.step_register = 0x00000020
        self.search_length = 1024
        self.irq_status = CLEAR_DONE
        self.irq_enable = 0
        self.slip_count = 0
        self.sat_count = 0
        self.accumulator = 0
        self.averaged = 0
        self.since_rise = 0
        self.previous_txon = 0
        self.window = [((0, 0), (0, 0), (0, 0))] * (4 * lanes)
        self.pending = []
        self.samples = 0
        self.newest_warm = None
        self.newest_txon = None
        self.search_busy = 0
        self.search_valid = 0
        self.search_lag = 0
        self.search_peak = 0
        self.search_aborted = False
        self.trace = []
        self.delta_clamps = 0
        self.sum_clamps = 0
        self.clear_guard = 0

    # Register access

    def coefficient_word(self, lane, word):
        profile, k = divmod(word, 8)
        ci, cq = self.coefficients[profile][8 * lane + k]
        return pack_word(ci, cq)

    def access(self, op, address, data=0):
        """Perform one AHB access; returns (okay, read data)."""
        if self.clear_guard:
            self.clear_guard -= 1
            if op == "write" or address != ID:
                raise Ambiguous("access other than an ID read while a commanded clear may still run")
        if address & 3:
            return False, 0
        if address & COEFFICIENTS:
            lane = (address >> 10) & 3
            word = (address >> 2) & 0xFF
            if lane >= self.lanes or self.adapt:
                return False, 0
            profile, k = divmod(word, 8)
            if op == "write":
                self.coefficients[profile][8 * lane + k] = [unpack_half(data), unpack_half(data >> 16)]
                return True, 0
            return True, self.coefficient_word(lane, word)
        if address > SAT_COUNT:
            return False, 0
        if op == "write":
            return self.write_register(address, data), 0
        return True, self.read_register(address, op)

    def write_register(self, address, data):
        if address == CONTROL:
            self.enable = data & 1
            self.adapt = (data >> 1) & 1
        elif address == COMMAND:
            if data & 4:
                if self.adapt:
                    return False
                # The clear takes 256 cycles while the bus moves on, so a case follows it
                # with ID reads that take longer than that before anything else.
                self.clear_guard = CLEAR_FILL
                self.coefficients = [[[0, 0] for _ in range(self.taps)] for _ in range(PROFILES)]
                self.irq_status |= CLEAR_DONE
            if data & 1:
                self.start_search()
            if data & 2:
                self.abort_search()
        elif address == ALIGN:
            self.align = data & 0x7FF
        elif address == BASIS_SCALE:
            self.basis_scale = data & 0x1F1F
        elif address == STEP:
            self.step_register = data & 0x1F1F1FFF
        elif address == SEARCH_LENGTH:
            self.search_length = data & 0xFFFF
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0x1F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        return True

    def read_register(self, address, op):
        if address == ID:
            return 0x1CA00100 + self.lanes
        if address == CONTROL:
            return self.enable | (self.adapt << 1)
        if address == COMMAND:
            return 0
        if address == ALIGN:
            return self.align
        if address == BASIS_SCALE:
            return self.basis_scale
        if address == STEP:
            return self.step_register
        if address == SEARCH_LENGTH:
            return self.search_length
        if address == STATUS:
            if self.newest_txon == 0:
                raise Ambiguous("STATUS.WARM read while the newest sample has transmit-on low")
            warm = 1 if self.newest_warm else 0
            return (self.search_busy << 1) | (1 << 2) | (warm << 3)
        if address == SEARCH_RESULT:
            if self.search_busy or self.search_aborted:
                raise Ambiguous("SEARCH_RESULT read while a search runs or after an abort")
            return (self.search_valid << 31) | self.search_lag
        if address == SEARCH_PEAK:
            if self.search_busy or self.search_aborted:
                raise Ambiguous("SEARCH_PEAK read while a search runs or after an abort")
            return self.search_peak
        if address == POWER:
            return (self.accumulator >> 8) & 0xFFFFFF
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == SLIP_COUNT:
            return self.slip_count
        if address == SAT_COUNT:
            return self.sat_count
        return 0

    # Delay search

    def start_search(self):
        self.search_busy = 1
        self.search_aborted = False
        self.search_valid = 0
        self.search_peak = 0
        self.search_lag = 0
        self.search_pass = 0
        self.search_slot = 0
        self.search_count = 0
        self.search_register = [(1, 1, 0)] * SEARCH_WIDTH
        self.search_sum = [[0, 0] for _ in range(SEARCH_WIDTH)]

    def abort_search(self):
        if self.search_busy:
            self.search_busy = 0
            self.search_valid = 0
            self.search_aborted = True

    def search_slot_step(self, count, gnss_i, gnss_q):
        base = count - 32 * self.search_pass
        ref_i, ref_q, txon, _ = self.ring_word(base)
        self.search_register = [(sign(ref_i), sign(ref_q), txon)] + self.search_register[:-1]
        self.search_slot += 1
        if self.search_slot < SEARCH_WIDTH:
            return
        if not all(entry[2] for entry in self.search_register):
            return
        s_i = sign(gnss_i)
        s_q = sign(gnss_q)
        for position, (r_i, r_q, _) in enumerate(self.search_register):
            total = self.search_sum[position]
            total[0] += s_i * r_i + s_q * r_q
            total[1] += s_q * r_i - s_i * r_q
        self.search_count += 1
        if self.search_count < max(self.search_length, 1):
            return
        for position, (real, imag) in enumerate(self.search_sum):
            magnitude = abs(real) + abs(imag)
            if magnitude > self.search_peak:
                self.search_peak = magnitude
                self.search_lag = 32 * self.search_pass + position
        self.search_pass += 1
        self.search_slot = 0
        self.search_count = 0
        self.search_sum = [[0, 0] for _ in range(SEARCH_WIDTH)]
        if self.search_pass == SEARCH_PASSES:
            self.search_busy = 0
            self.search_valid = 1
            self.irq_status |= SEARCH_DONE

    # Sample path

    def ring_word(self, count):
        if count < 0:
            return 0, 0, 0, 0
        return self.ring[count]

    def basis(self, ref_i, ref_q):
        s3 = self.basis_scale & 0x1F
        s5 = (self.basis_scale >> 8) & 0x1F
        p2 = ref_i * ref_i + ref_q * ref_q
        p4 = (p2 * p2) >> 23
        b1 = (16 * ref_i, 16 * ref_q)
        b3 = (sat(rshift(ref_i * p2, s3), 16), sat(rshift(ref_q * p2, s3), 16))
        b5 = (sat(rshift(ref_i * p4, s5), 16), sat(rshift(ref_q * p4, s5), 16))
        return p2, b1, b3, b5

    def tap_values(self):
        lanes = self.lanes
        values = [self.window[t][0] for t in range(4 * lanes)]
        values += [self.window[t][1] for t in range(2 * lanes)]
        values += [self.window[t][2] for t in range(2 * lanes)]
        return values

    def sample(self, gnss_i, gnss_q, continuous, basis_count, search_count, record=None):
        """One accepted GNSS sample; returns the cleaned sample (I, Q)."""
        if self.clear_guard:
            raise Ambiguous("sample while a commanded clear may still run")
        n = self.samples
        self.samples += 1

        # Aligned word and basis
        ref_i, ref_q, txon, profile = self.ring_word(basis_count - self.align)
        p2, b1, b3, b5 = self.basis(ref_i, ref_q)
        self.window = [(b1, b3, b5)] + self.window[:-1]
        taps = self.tap_values()

        # Filter and error
        read = [list(value) for value in self.coefficients[profile]]
        running = self.enable
        y_i = 0
        y_q = 0
        if running:
            for (c_i, c_q), (b_i, b_q) in zip(read, taps):
                y_i += c_i * b_i - c_q * b_q
                y_q += c_i * b_q + c_q * b_i
        e_i_full = 4 * gnss_i - rshift(y_i, 17)
        e_q_full = 4 * gnss_q - rshift(y_q, 17)
        e_i = sat(e_i_full, 12)
        e_q = sat(e_q_full, 12)
        if e_i != e_i_full or e_q != e_q_full:
            self.sat_count = min(self.sat_count + 1, 0xFFFF)
            self.irq_status |= OUTPUT_SAT

        # Power average and warm-up
        if txon:
            self.accumulator = self.accumulator - (self.accumulator >> 8) + p2
            self.averaged += 1
            self.since_rise = 1 if not self.previous_txon else self.since_rise + 1
        self.previous_txon = txon
        power = self.accumulator >> 8
        warm = self.since_rise >= 33 and self.averaged >= 256
        self.newest_warm = warm
        self.newest_txon = txon

        # Step and step-error
        update = None
        if running and self.adapt and txon and warm and power >= 1:
            exponent = power.bit_length() - 1
            if exponent >= 7:
                mantissa = power >> (exponent - 7)
            else:
                mantissa = power << (7 - exponent)
            reciprocal = 32768 // mantissa
            mu = self.step_register & 0xFF
            step = mu * reciprocal
            se_i = sat(rshift(e_i * step, 13), 16)
            se_q = sat(rshift(e_q * step, 13), 16)
            shifts = {
                1: (self.step_register >> 8) & 0x1F,
                3: (self.step_register >> 16) & 0x1F,
                5: (self.step_register >> 24) & 0x1F,
            }
            update = (profile, se_i, se_q, exponent, shifts, taps)

        # Updates of samples n - 1 and n - 2 need this sample to be continuous
        if not continuous:
            self.pending = []
        applied = False
        if len(self.pending) == 2:
            older = self.pending[0]
            if older is not None and older[0] == profile:
                self.apply_update(older, read)
                applied = True
            self.pending = self.pending[1:]
        self.pending.append(update)

        # Search
        if self.search_busy:
            self.search_slot_step(search_count, gnss_i, gnss_q)

        self.trace.append(Trace(n, record, basis_count, ref_i, ref_q, txon, profile, e_i, e_q, power,
                                warm, update is not None, applied))
        return e_i, e_q

    def apply_update(self, update, read):
        profile, se_i, se_q, exponent, shifts, taps = update
        target = self.coefficients[profile]
        for j in range(self.taps):
            order, _ = tap_order(j, self.lanes)
            shift = exponent + shifts[order]
            b_i, b_q = taps[j]
            g_i = se_i * b_i + se_q * b_q
            g_q = se_q * b_i - se_i * b_q
            if shift > 40:
                d_i = d_q = 0
            else:
                d_i = sat(rshift(g_i, shift), 16)
                d_q = sat(rshift(g_q, shift), 16)
                if d_i != rshift(g_i, shift) or d_q != rshift(g_q, shift):
                    self.delta_clamps += 1
            c_i, c_q = read[j]
            n_i = sat(c_i + d_i, 16)
            n_q = sat(c_q + d_q, 16)
            if n_i != c_i + d_i or n_q != c_q + d_q:
                self.irq_status |= COEF_SAT
                self.sum_clamps += 1
            target[j] = [n_i, n_q]

    # Whole case

    def run(self, records, accesses):
        """Run a case; returns the cleaned samples and the resolved events."""
        by_index = {}
        for access in accesses:
            if not 0 <= access.index <= len(records):
                raise ValueError("access index %d out of range" % access.index)
            by_index.setdefault(access.index, []).append(access)
        pauses = {index for index in by_index if 0 < index < len(records)}
        timing = StrobeTiming(records, pauses)
        self.timing = timing

        outputs = []
        events = []
        for index, record in enumerate(records):
            for access in by_index.get(index, []):
                events.append(self.resolve(access))
            self.ring[index] = (record.ref_i, record.ref_q, record.txon, record.channel)
            if timing.slip[index]:
                self.slip_count = min(self.slip_count + 1, 0xFFFF)
                self.irq_status |= SLIP
            if not timing.accepted[index]:
                continue
            strobe = timing.strobe_times[index]
            basis_count = timing.newest_count(strobe + 4)
            search_count = timing.newest_count(strobe + 6)
            # The model holds every word up to the newest count at least.
            for count in range(index + 1, search_count + 1):
                word = records[count]
                self.ring[count] = (word.ref_i, word.ref_q, word.txon, word.channel)
            outputs.append(self.sample(record.gnss_i, record.gnss_q, timing.continuous[index],
                                       basis_count, search_count, index))
        for access in by_index.get(len(records), []):
            events.append(self.resolve(access))
        return outputs, events

    def resolve(self, access):
        if access.op == "write":
            okay, _ = self.access("write", access.address, access.data)
            return Event(KIND_WRITE if okay else KIND_WRITE_ERROR, access.index, access.address, access.data)
        okay, data = self.access(access.op, access.address)
        if not okay:
            return Event(KIND_READ_ERROR, access.index, access.address, 0)
        kind = KIND_RESULT if access.op == "result" else KIND_READ
        return Event(kind, access.index, access.address, data)
