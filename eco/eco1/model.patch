diff -ruN a/model/canceller_model.py b/model/canceller_model.py
--- a/model/canceller_model.py
+++ b/model/canceller_model.py
@@ -1,6 +1,7 @@
 """Bit-exact sample-level model of the canceller, as the interface specification states it."""
 
 import bisect
+import copy
 from collections import namedtuple
 
 LANES = 3
@@ -42,11 +43,15 @@
 KIND_WRITE_ERROR = 2
 KIND_READ_ERROR = 3
 KIND_RESULT = 4
+KIND_TRAFFIC_WRITE = 5
+KIND_TRAFFIC_READ = 6
 
 Record = namedtuple("Record", "gap channel txon ref_i ref_q gnss_i gnss_q")
 
-# op is "write", "read" or "result" (a SEARCH_RESULT read compared on VALID and LAG only)
-Access = namedtuple("Access", "op index address data")
+# op is "write", "read" or "result" (a SEARCH_RESULT read compared on VALID and LAG only). An access
+# without a cycle runs in a pause before record index. One with a cycle runs while the stream runs, and
+# reaches the core in that cycle counted from the strobe of record index (phase 0 of its slot).
+Access = namedtuple("Access", "op index address data cycle", defaults=(None,))
 
 Event = namedtuple("Event", "kind index address data")
 
@@ -188,6 +193,7 @@
         self.averaged = 0
         self.since_rise = 0
         self.previous_txon = 0
+        self.restart_held = False
         self.window = [((0, 0), (0, 0), (0, 0))] * (4 * lanes)
         self.pending = []
         self.samples = 0
@@ -253,6 +259,7 @@
                 self.abort_search()
         elif address == ALIGN:
             self.align = data & 0x7FF
+            self.restart_held = True
         elif address == BASIS_SCALE:
             self.basis_scale = data & 0x1F1F
         elif address == STEP:
@@ -411,12 +418,14 @@
             self.sat_count = min(self.sat_count + 1, 0xFFFF)
             self.irq_status |= OUTPUT_SAT
 
-        # Power average and warm-up
+        # Power average and warm-up. A held ALIGN write makes this sample count as a rise.
         if txon:
             self.accumulator = self.accumulator - (self.accumulator >> 8) + p2
             self.averaged += 1
-            self.since_rise = 1 if not self.previous_txon else self.since_rise + 1
+            rise = not self.previous_txon or self.restart_held
+            self.since_rise = 1 if rise else self.since_rise + 1
         self.previous_txon = txon
+        self.restart_held = False
         power = self.accumulator >> 8
         warm = self.since_rise >= 33 and self.averaged >= 256
         self.newest_warm = warm
@@ -488,40 +497,130 @@
 
     # Whole case
 
+    # The case is a timeline of pauses, records and accesses in traffic, each keyed by the cycle at
+    # which it acts. The model forms a sample at once, so an access in traffic is keyed against the
+    # sample's phase 2, where it takes D. A write that reaches the core in cycle L holds its new value
+    # from L + 1. ALIGN's value acts from the first sample that takes D after that, its restart at the
+    # first warm-up count (13 cycles after a strobe) later than L, and CONTROL from the first sample
+    # whose cycle 12 comes after L. A STATUS read sees the counts taken before it.
+    PAUSE = 0
+    TRAFFIC = 1
+    RECORD = 2
+
     def run(self, records, accesses):
-        """Run a case; returns the cleaned samples and the resolved events."""
-        by_index = {}
+        """Run a case; returns the cleaned samples and the events in the order of the accesses."""
+        self.prepare(records, accesses)
+        self.play_until(len(records))
+        return self.outputs, [self.events[position] for position in range(len(accesses))]
+
+    def prepare(self, records, accesses, traffic=True):
+        """Sets up the timeline; without traffic, the accesses in traffic wait for schedule()."""
+        pauses = set()
         for access in accesses:
             if not 0 <= access.index <= len(records):
                 raise ValueError("access index %d out of range" % access.index)
-            by_index.setdefault(access.index, []).append(access)
-        pauses = {index for index in by_index if 0 < index < len(records)}
-        timing = StrobeTiming(records, pauses)
-        self.timing = timing
-
-        outputs = []
-        events = []
-        for index, record in enumerate(records):
-            for access in by_index.get(index, []):
-                events.append(self.resolve(access))
-            self.ring[index] = (record.ref_i, record.ref_q, record.txon, record.channel)
-            if timing.slip[index]:
-                self.slip_count = min(self.slip_count + 1, 0xFFFF)
-                self.irq_status |= SLIP
-            if not timing.accepted[index]:
-                continue
-            strobe = timing.strobe_times[index]
-            basis_count = timing.newest_count(strobe + 4)
-            search_count = timing.newest_count(strobe + 6)
-            # The model holds every word up to the newest count at least.
-            for count in range(index + 1, search_count + 1):
-                word = records[count]
-                self.ring[count] = (word.ref_i, word.ref_q, word.txon, word.channel)
-            outputs.append(self.sample(record.gnss_i, record.gnss_q, timing.continuous[index],
-                                       basis_count, search_count, index))
-        for access in by_index.get(len(records), []):
-            events.append(self.resolve(access))
-        return outputs, events
+            if access.cycle is None and 0 < access.index < len(records):
+                pauses.add(access.index)
+        self.records = records
+        self.timing = StrobeTiming(records, pauses)
+        self.outputs = []
+        self.events = {}
+        self.timeline = [self.record_key(index) + ("record", index) for index in range(len(records))]
+        self.cursor = 0
+        for position, access in enumerate(accesses):
+            if access.cycle is None:
+                self.timeline.append(self.pause_key(access.index, position) + ("pause", access))
+            elif traffic:
+                self.timeline += self.traffic_items(position, access)
+        self.timeline.sort()
+
+    def record_key(self, index):
+        return (self.timing.strobe_times[index] + 2, self.RECORD, index)
+
+    def pause_key(self, index, position):
+        if index == len(self.records):
+            return (float("inf"), self.PAUSE, position)
+        return (self.timing.strobe_times[index] - 50000, self.PAUSE, position)
+
+    def traffic_items(self, position, access):
+        landing = self.timing.strobe_times[access.index] + access.cycle
+        if access.op == "write" and access.address == ALIGN:
+            return [(landing + 1, self.TRAFFIC, position, "align", access),
+                    (landing - 10, self.TRAFFIC, position, "restart", access)]
+        if access.op == "write" and access.address == CONTROL:
+            return [(landing - 9, self.TRAFFIC, position, "control", access)]
+        if access.op == "read" and access.address == STATUS:
+            return [(landing - 11, self.TRAFFIC, position, "status", access)]
+        raise ValueError("%s of %03X while the stream runs is not modelled" % (access.op, access.address))
+
+    def schedule(self, position, access):
+        """Adds an access in traffic to a prepared case that has not yet reached it."""
+        for item in self.traffic_items(position, access):
+            if self.cursor > 0 and item[:3] <= self.timeline[self.cursor - 1][:3]:
+                raise ValueError("access %d lands before the point the case has reached" % position)
+            bisect.insort(self.timeline, item, lo=self.cursor)
+
+    def fork(self):
+        """A copy that plays on alone; the records and the timing stay shared."""
+        other = copy.copy(self)
+        other.ring = dict(self.ring)
+        other.coefficients = [[list(word) for word in words] for words in self.coefficients]
+        other.window = list(self.window)
+        other.pending = list(self.pending)
+        other.timeline = list(self.timeline)
+        other.outputs = list(self.outputs)
+        other.events = dict(self.events)
+        other.trace = list(self.trace)
+        if self.search_busy:
+            other.search_register = list(self.search_register)
+            other.search_sum = [list(total) for total in self.search_sum]
+        return other
+
+    def play_until(self, index):
+        """Plays the timeline up to the sample of record index, its pause included."""
+        stop = self.record_key(index) if index < len(self.records) else (float("inf"), self.RECORD + 1, 0)
+        while self.cursor < len(self.timeline) and self.timeline[self.cursor][:3] < stop:
+            item = self.timeline[self.cursor]
+            self.cursor += 1
+            action = item[3]
+            if action == "record":
+                self.play_record(item[4])
+            elif action == "pause":
+                self.events[item[2]] = self.resolve(item[4])
+            elif action == "align":
+                self.align = item[4].data & 0x7FF
+                self.events[item[2]] = Event(KIND_TRAFFIC_WRITE, item[4].index, ALIGN, item[4].data)
+            elif action == "restart":
+                self.restart_held = True
+            elif action == "control":
+                self.enable = item[4].data & 1
+                self.adapt = (item[4].data >> 1) & 1
+                self.events[item[2]] = Event(KIND_TRAFFIC_WRITE, item[4].index, CONTROL, item[4].data)
+            elif action == "status":
+                # Only WARM is defined here, as DRAINED follows the updates in flight.
+                if self.newest_txon == 0:
+                    raise Ambiguous("STATUS.WARM read while the newest sample has transmit-on low")
+                warm = 1 if self.newest_warm else 0
+                self.events[item[2]] = Event(KIND_TRAFFIC_READ, item[4].index, STATUS, warm << 3)
+
+    def play_record(self, index):
+        timing = self.timing
+        record = self.records[index]
+        self.ring[index] = (record.ref_i, record.ref_q, record.txon, record.channel)
+        if timing.slip[index]:
+            self.slip_count = min(self.slip_count + 1, 0xFFFF)
+            self.irq_status |= SLIP
+        if not timing.accepted[index]:
+            return
+        strobe = timing.strobe_times[index]
+        basis_count = timing.newest_count(strobe + 4)
+        search_count = timing.newest_count(strobe + 6)
+        # The model holds every word up to the newest count at least.
+        for count in range(index + 1, search_count + 1):
+            word = self.records[count]
+            self.ring[count] = (word.ref_i, word.ref_q, word.txon, word.channel)
+        self.outputs.append(self.sample(record.gnss_i, record.gnss_q, timing.continuous[index],
+                                        basis_count, search_count, index))
 
     def resolve(self, access):
         if access.op == "write":
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -1,6 +1,7 @@
 """Writes the testbench's case folders under tests/cases from the bit-exact model."""
 
 import argparse
+import bisect
 import math
 import os
 import sys
@@ -15,8 +16,8 @@
                              SAT_COUNT, SEARCH_LENGTH, SEARCH_PEAK, SEARCH_RESULT, SLIP_COUNT, STATUS, STEP,
                              TAPS, Access, Canceller, CLEAR_FILL, coefficient_address, pack_word,
                              tap_order)
-from stimulus import (firmware_settings, gnss_samples, interference, make_records, qpsk_waveform,
-                      reference_words)
+from stimulus import (channel_response, firmware_settings, gnss_samples, interference, make_records,
+                      qpsk_waveform, reference_words)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -34,6 +35,8 @@
         self.records = []
         self.accesses = []
         self.notes = []
+        self.windows = {}
+        self.groups = []
 
     def write(self, index, address, data):
         self.accesses.append(Access("write", index, address, data))
@@ -49,6 +52,21 @@
             for k in range(8):
                 self.read(index, coefficient_address(lane, profile, k))
 
+    def write_profile(self, index, profile, words):
+        for lane in range(LANES):
+            for k in range(8):
+                self.write(index, coefficient_address(lane, profile, k), words[8 * lane + k])
+
+    # Accesses in traffic are issued in the given cycle after the strobe of record index, and must
+    # have their response within the given number of slots.
+    def write_in_traffic(self, index, cycle, slots, address, data):
+        self.windows[len(self.accesses)] = slots
+        self.accesses.append(Access("write", index, address, data, cycle))
+
+    def read_in_traffic(self, index, cycle, slots, address):
+        self.windows[len(self.accesses)] = slots
+        self.accesses.append(Access("read", index, address, 0, cycle))
+
 
 def continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q):
     return make_records(np.full(count, 8), channels, txon, ref_i, ref_q, gnss_i, gnss_q)
@@ -513,8 +531,305 @@
     return case, check
 
 
+def circle_points(radius):
+    """Every integer point at the given distance from the origin."""
+    points = []
+    for value_i in range(-radius, radius + 1):
+        value_q = math.isqrt(radius * radius - value_i * value_i)
+        if value_q * value_q + value_i * value_i == radius * radius:
+            points.append((value_i, value_q))
+            if value_q:
+                points.append((value_i, -value_q))
+    return points
+
+
+def case_align_restart():
+    case = Case("align_restart", "ALIGN written while adapting, landing in every slot phase, once with the value it "
+                                 "holds, between ADAPT cleared and set again within 12 slots, in a pause, and just "
+                                 "before a late strobe; hold-off seen in cleaned samples, STATUS.WARM and "
+                                 "coefficients, with expectations for each way the writes can land")
+    rng = np.random.default_rng(808)
+    lead = 300
+    span = 64
+    profile = 11
+    radius = 1105
+    coupling = 60.0
+    first_align = 21
+    sweep_align = [22, 20, 23, 21, 24, 19, 22, 25, 21, 18, 23, 20, 24, 22, 19, 21]
+    sequence_align = [23, 20]
+    pause_align = 22
+    late_align = 19
+    late_gap = 24
+    groups = len(sweep_align) + 1 + len(sequence_align) + 2
+    count = lead + groups * span
+
+    # A reference of one magnitude keeps p2, and so the power average and the step, the same
+    # whichever D a sample takes.
+    points = circle_points(radius)
+    chosen = rng.integers(0, len(points), count)
+    ref_i = np.array([points[c][0] for c in chosen])
+    ref_q = np.array([points[c][1] for c in chosen])
+    txon = np.ones(count, dtype=int)
+    channels = np.full(count, profile)
+    leakage = interference(ref_i, ref_q, txon, channels, first_align + 1, rms=coupling)
+    gnss_i, gnss_q = gnss_samples(rng, leakage)
+    basis_scale, step = firmware_settings(ref_i, ref_q, txon)
+    case.records = continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)
+
+    # Starting coefficients near the linear coupling at the first alignment, restored before each
+    # sub-case so that every sub-case starts alike. A linear coefficient c subtracts c x / 8192 from 4d.
+    linear, _, _ = channel_response(profile)
+    gain = 4 * 8192 * coupling * math.sqrt(2) / radius
+    start_words = []
+    for j in range(TAPS):
+        order, t = tap_order(j)
+        if order == 1 and 1 <= t <= len(linear):
+            value = gain * linear[t - 1]
+            start_words.append(pack_word(int(round(value.real)), int(round(value.imag))))
+        else:
+            start_words.append(pack_word(int(rng.integers(-300, 301)), int(rng.integers(-300, 301))))
+
+    for address, value in ((ALIGN, first_align), (BASIS_SCALE, basis_scale), (STEP, step)):
+        case.write(0, address, value)
+    case.write_profile(0, profile, start_words)
+    case.write(0, CONTROL, 3)
+
+    def restart(index):
+        case.write(index, CONTROL, 1)
+        case.read_profile(index, profile)
+        case.write_profile(index, profile, start_words)
+        case.write(index, CONTROL, 3)
+
+    # ALIGN issued one cycle later in each sub-case, so that the landing sweeps the slot twice
+    start = lead
+    for offset, align in enumerate(sweep_align):
+        restart(start)
+        case.write_in_traffic(start + 8, offset, 4, ALIGN, align)
+        case.read_in_traffic(start + 16, 0, 3, STATUS)
+        case.read_in_traffic(start + 48, 0, 3, STATUS)
+        case.groups.append((start, start + span))
+        start += span
+
+    # The value that ALIGN holds
+    restart(start)
+    case.write_in_traffic(start + 8, 3, 4, ALIGN, sweep_align[-1])
+    case.read_in_traffic(start + 16, 0, 3, STATUS)
+    case.read_in_traffic(start + 48, 0, 3, STATUS)
+    case.groups.append((start, start + span))
+    start += span
+
+    # ADAPT cleared, ALIGN written and ADAPT set again, back to back and then spread over 12 slots
+    restart(start)
+    case.write_in_traffic(start + 8, 0, 3, CONTROL, 1)
+    case.write_in_traffic(start + 8, 0, 5, ALIGN, sequence_align[0])
+    case.write_in_traffic(start + 8, 0, 7, CONTROL, 3)
+    case.read_in_traffic(start + 18, 0, 3, STATUS)
+    case.read_in_traffic(start + 50, 0, 3, STATUS)
+    case.groups.append((start, start + span))
+    start += span
+    restart(start)
+    case.write_in_traffic(start + 8, 0, 3, CONTROL, 1)
+    case.write_in_traffic(start + 12, 0, 3, ALIGN, sequence_align[1])
+    case.write_in_traffic(start + 17, 0, 3, CONTROL, 3)
+    case.read_in_traffic(start + 21, 0, 3, STATUS)
+    case.read_in_traffic(start + 52, 0, 3, STATUS)
+    case.groups.append((start, start + span))
+    start += span
+
+    # ALIGN written in a pause while warm and adapting. WARM still reads 1 in the pause, and the
+    # first sample after it counts as the rise, however long the write was held.
+    restart(start)
+    case.write(start + 8, ALIGN, pause_align)
+    case.read(start + 8, STATUS)
+    case.read_in_traffic(start + 11, 0, 3, STATUS)
+    case.read_in_traffic(start + 44, 0, 3, STATUS)
+    case.groups.append((start, start + span))
+    start += span
+
+    # ALIGN issued 10 cycles after a strobe, with the next strobe 24 cycles late. A write that lands
+    # after that sample's count waits for the late sample's count, well over a slot later.
+    restart(start)
+    case.write_in_traffic(start + 8, 10, 4, ALIGN, late_align)
+    case.records[start + 9] = case.records[start + 9]._replace(gap=late_gap)
+    case.read_in_traffic(start + 13, 0, 3, STATUS)
+    case.read_in_traffic(start + 46, 0, 3, STATUS)
+    case.groups.append((start, start + span))
+    start += span
+
+    case.write(count, CONTROL, 1)
+    case.read_profile(count, profile)
+    for address in (STATUS, POWER, SAT_COUNT, SLIP_COUNT):
+        case.read(count, address)
+
+    # ADAPT cleared at or after the rise changes nothing, as the hold-off drops those updates anyway.
+    def relevant(group, key):
+        label = dict(key)
+        adapt_off = label.get("adapt_off")
+        return (adapt_off if adapt_off is not None and adapt_off < label["rise"] else None,
+                label["align"] if group["align_changes"] else None, label["rise"])
+
+    def check(model, outcomes):
+        kinds = set()
+        for group in outcomes:
+            for outcome in group["outcomes"]:
+                assert [value & 8 for value in outcome["traffic_reads"]] == [0, 8], group["first_record"]
+            if not group["writes"]:
+                assert len(group["outcomes"]) == 1
+                continue
+            # Every landing that changes what the specification asks for shows in the data, and only those.
+            # The sample that first takes the new ADAPT is not among them: it lies in the hold-off.
+            assert all(len({relevant(group, key) for key in outcome["keys"]}) == 1 for outcome in group["outcomes"])
+            assert len(group["outcomes"]) == len({relevant(group, key) for outcome in group["outcomes"]
+                                                  for key in outcome["keys"]}), group["first_record"]
+        for group in outcomes[:len(sweep_align)]:
+            for outcome in group["outcomes"]:
+                kinds.add(outcome["label"]["align"] - outcome["label"]["rise"])
+        assert kinds == {1, 2}, kinds
+
+        # Across the late strobe, every landing gives a rise, and those that come after the count of
+        # the sample before the gap are taken by the late sample's count.
+        late = outcomes[-1]
+        late_first = late["first_record"] + 8
+        assert {outcome["label"]["rise"] for outcome in late["outcomes"]} == {late_first, late_first + 1,
+                                                                              late_first + 2}
+        assert model.sat_count == 0
+        case.notes.append("%d sub-cases with %s outcomes; WARM reads 0 after each write and 1 after the "
+                          "hold-off in every outcome" % (len(outcomes), ", ".join(
+                              str(len(group["outcomes"])) for group in outcomes)))
+
+    return case, check
+
+
 CASE_BUILDERS = [case_workload, case_search, case_converge_levels, case_hops_txoff, case_strobes,
-                 case_saturation, case_coefficients]
+                 case_saturation, case_coefficients, case_align_restart]
+
+
+# Accesses in traffic
+
+def landing_options(timing, access, slots):
+    """Landing cycles of an access in traffic, from its issue to the end of its window."""
+    issue = timing.strobe_times[access.index] + access.cycle
+    return list(range(issue, issue + 8 * slots + 1))
+
+
+def landing_effect(first_after, access, landing):
+    """The samples at which a write in traffic acts, as the interface specification places them.
+
+    D is taken in phase 2, the warm-up count in cycle 13 and CONTROL in cycle 12 of each sample, and a
+    write that reaches the core in cycle L is new from L + 1.
+    """
+    if access.address == ALIGN:
+        return (("align", first_after(landing - 2)), ("rise", first_after(landing - 13)))
+    if access.data & 2:
+        return (("adapt_on", first_after(landing - 12)),)
+    return (("adapt_off", first_after(landing - 12)),)
+
+
+def build_in_traffic(case):
+    """Runs the case once for every distinct way in which each group's writes in traffic can land.
+
+    The writes of a group land in order, each between its issue and the end of its window. Landings
+    that act on the same samples give one run, and runs that the testbench cannot tell apart (same
+    cleaned samples and same reads) are one outcome. Each group starts from the same state whatever
+    the group before did, which the runs confirm, so a group's runs continue from its first one.
+    """
+    model = Canceller()
+    model.prepare(case.records, case.accesses, traffic=False)
+    timing = model.timing
+    accepted = [index for index in range(len(case.records)) if timing.accepted[index]]
+    strobes = [timing.strobe_times[index] for index in accepted]
+
+    def first_after(limit):
+        position = bisect.bisect_right(strobes, limit)
+        return accepted[position] if position < len(accepted) else None
+
+    pauses = {access.index for access in case.accesses if access.cycle is None}
+    groups = []
+    for start, stop in case.groups:
+        model.play_until(start)
+        model.trace = []
+        align_before = model.align
+        traffic = [(position, access) for position, access in enumerate(case.accesses)
+                   if access.cycle is not None and start <= access.index < stop]
+        writes = [(position, access) for position, access in traffic if access.op == "write"]
+        reads = [(position, access) for position, access in traffic if access.op == "read"]
+        closing = [position for position, access in enumerate(case.accesses)
+                   if access.cycle is None and access.index == stop and access.op != "write"]
+        issues = [timing.strobe_times[access.index] + access.cycle for _, access in writes]
+
+        # Every access in traffic has its response while the stream still runs.
+        for position, access in traffic:
+            assert access.index not in pauses and access.cycle < 16 and 8 * case.windows[position] < 64
+            assert timing.strobe_times[access.index] + access.cycle + 8 * case.windows[position] \
+                < timing.strobe_times[stop - 1], position
+
+        # Landings in order, each write after the one before
+        options = [[(landing, landing_effect(first_after, access, landing))
+                    for landing in landing_options(timing, access, case.windows[position])]
+                   for position, access in writes]
+        runs = {}
+
+        def extend(number, earliest, combination, key):
+            if number == len(options):
+                runs.setdefault(key, []).append(combination)
+                return
+            for landing, effect in options[number]:
+                if landing >= earliest:
+                    extend(number + 1, landing + 1, combination + (landing,), key + effect)
+
+        extend(0, 0, (), ())
+
+        first_line = len(model.outputs)
+        results = []
+        for key in sorted(runs, key=repr):
+            run = model.fork()
+            for (position, access), landing in zip(writes, runs[key][0]):
+                run.schedule(position, access._replace(cycle=landing - timing.strobe_times[access.index]))
+            for position, access in reads:
+                run.schedule(position, access)
+                late = access._replace(cycle=access.cycle + 8 * case.windows[position])
+                run.schedule(-1 - position, late)
+            run.play_until(stop)
+            for position, _ in reads:
+                if run.events[position] != run.events[-1 - position]:
+                    raise AssertionError("read %d at record %d changes within its window" % (position, start))
+            state = (run.coefficients, run.window, run.accumulator, run.averaged, run.align, run.enable, run.adapt,
+                     min(run.since_rise, 33), run.restart_held, run.sat_count, run.irq_status)
+            results.append((key, run, state))
+
+        if stop < len(case.records):
+            for _, _, state in results:
+                assert state == results[0][2], "group at record %d leaves a state that depends on its outcome" % start
+        model = results[0][1]
+
+        outcomes = {}
+        for key, run, _ in results:
+            lines = tuple(run.outputs[first_line:])
+            traffic_reads = tuple(run.events[position].data for position, _ in reads)
+            closing_reads = tuple(run.events[position].data for position in closing)
+            outcome = outcomes.setdefault((lines, traffic_reads, closing_reads), {
+                "lines": lines, "traffic_reads": traffic_reads, "reads": traffic_reads + closing_reads,
+                "keys": [], "masks": [0] * len(writes)})
+            outcome["keys"].append(key)
+            for combination in runs[key]:
+                for number, landing in enumerate(combination):
+                    outcome["masks"][number] |= 1 << (landing - issues[number])
+
+        ordered = sorted(outcomes.values(), key=lambda outcome: min(repr(key) for key in outcome["keys"]))
+        for outcome in ordered:
+            label = {}
+            for name in ("adapt_off", "align", "rise"):
+                values = {dict(key).get(name) for key in outcome["keys"]}
+                label[name] = values.pop() if len(values) == 1 else None
+            outcome["label"] = label
+        aligns = [access.data & 0x7FF for _, access in writes if access.address == ALIGN]
+        groups.append({"first_record": start, "first_line": first_line, "line_count": stop - start,
+                       "writes": [position for position, _ in writes],
+                       "reads": [position for position, _ in reads] + closing,
+                       "align_changes": bool(aligns) and aligns[0] != align_before,
+                       "outcomes": ordered})
+    model.play_until(len(case.records))
+    return model, model.outputs, [model.events[position] for position in range(len(case.accesses))], groups
 
 
 # Files
@@ -523,7 +838,7 @@
     return "// generated by model/generate_cases.py %s; do not edit\n" % case_name
 
 
-def write_case(case, outputs, events):
+def write_case(case, outputs, events, groups):
     folder = os.path.join(CASES, case.name)
     os.makedirs(folder, exist_ok=True)
     with open(os.path.join(folder, "stim.hex"), "w") as stim:
@@ -537,10 +852,14 @@
         stim.write("FFFFFFFFFFFFFFFF\n")
     with open(os.path.join(folder, "events.hex"), "w") as out:
         out.write(header(case.name))
-        for event in events:
+        for position, (access, event) in enumerate(zip(case.accesses, events)):
             word = (event.kind << 76) | (event.index << 48) | ((event.address & 0xFFFF) << 32) | event.data
+            if access.cycle is not None:
+                word |= (access.cycle << 72) | (case.windows[position] << 45)
             out.write("%020X\n" % word)
         out.write("F%019X\n" % 0)
+    if groups:
+        write_outcomes(os.path.join(folder, "outcomes.hex"), case, groups)
     with open(os.path.join(folder, "expect.hex"), "w") as out:
         out.write(header(case.name))
         for value_i, value_q in outputs:
@@ -548,22 +867,56 @@
         out.write("FFFFFFFF\n")
 
 
+# Each group: two header words, the event positions of its writes in traffic and of its reads, then
+# for each outcome a label (samples of ADAPT off, new D and rise, counted from the group's first
+# record), a landing mask for each write (bit k: k cycles after its issue), the cleaned samples and
+# the read data.
+def write_outcomes(path, case, groups):
+    with open(path, "w") as out:
+        out.write(header(case.name))
+        for group in groups:
+            out.write("%016X\n" % ((0xA5 << 56) | (group["first_line"] << 32) | (group["line_count"] << 16)))
+            out.write("%016X\n" % ((len(group["outcomes"]) << 48) | (len(group["writes"]) << 32)
+                                   | (len(group["reads"]) << 16)))
+            for position in group["writes"] + group["reads"]:
+                out.write("%016X\n" % position)
+            for outcome in group["outcomes"]:
+                word = 0
+                for name in ("adapt_off", "align", "rise"):
+                    value = outcome["label"][name]
+                    word = (word << 16) | (0xFFFF if value is None else value - group["first_record"])
+                out.write("%016X\n" % word)
+                for mask in outcome["masks"]:
+                    out.write("%016X\n" % mask)
+                for value_i, value_q in outcome["lines"]:
+                    out.write("%016X\n" % (((value_i & 0xFFF) << 12) | (value_q & 0xFFF)))
+                for value in outcome["reads"]:
+                    out.write("%016X\n" % value)
+        out.write("FFFFFFFFFFFFFFFF\n")
+
+
 def build(builder):
     case, check = builder()
-    model = Canceller()
-    outputs, events = model.run(case.records, case.accesses)
+    groups = []
+    if case.groups:
+        model, outputs, events, groups = build_in_traffic(case)
+    else:
+        model = Canceller()
+        outputs, events = model.run(case.records, case.accesses)
     for access, event in zip(case.accesses, events):
         assert access.address == event.address
     arguments = check.__code__.co_varnames[:check.__code__.co_argcount]
-    check(model, outputs if "outputs" in arguments else events)
-    return case, model, outputs, events
+    check(model, groups if "outcomes" in arguments else outputs if "outputs" in arguments else events)
+    return case, model, outputs, events, groups
 
 
 def write_readme(summaries):
     lines = [".. generated by model/generate_cases.py; do not edit", "", "Test cases", "==========", "",
              "Each folder holds the stimulus (``stim.hex``), the register events (``events.hex``) and the "
              "expected cleaned samples (``expect.hex``) of one case, all from the bit-exact model in "
-             "``model/``. The design runs with ``LANES`` = 3.", "",
+             "``model/``. The design runs with ``LANES`` = 3. A case that writes registers while the stream "
+             "runs also holds ``outcomes.hex``, with the expected samples and reads for each way in which "
+             "those writes can land.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - case", "     - records", "     - samples", "     - events", "     - checks"]
     for case, model, outputs, events in summaries:
@@ -588,8 +941,8 @@
     builders = [b for b in CASE_BUILDERS if not arguments.cases or b.__name__[5:] in arguments.cases]
     summaries = []
     for builder in builders:
-        case, model, outputs, events = build(builder)
-        write_case(case, outputs, events)
+        case, model, outputs, events, groups = build(builder)
+        write_case(case, outputs, events, groups)
         summaries.append((case, model, outputs, events))
         print("%-16s %6d records %6d samples %5d events  %s" % (case.name, len(case.records), len(outputs),
                                                                len(events), "; ".join(case.notes)))
