diff -ruN a/model/canceller_model.py b/model/canceller_model.py
--- a/model/canceller_model.py
+++ b/model/canceller_model.py
@@ -55,7 +55,9 @@
 
 Event = namedtuple("Event", "kind index address data")
 
-Trace = namedtuple("Trace", "sample record count ref_i ref_q txon profile clean_i clean_q power warm formed applied")
+# moved holds, for each lane, the number of coefficient words that the update applied at this sample changed.
+Trace = namedtuple("Trace", "sample record count ref_i ref_q txon profile clean_i clean_q power warm formed applied "
+                            "moved")
 
 
 def rshift(value, shift):
@@ -455,10 +457,11 @@
         if not continuous:
             self.pending = []
         applied = False
+        moved = (0,) * self.lanes
         if len(self.pending) == 2:
             older = self.pending[0]
             if older is not None and older[0] == profile:
-                self.apply_update(older, read)
+                moved = self.apply_update(older, read)
                 applied = True
             self.pending = self.pending[1:]
         self.pending.append(update)
@@ -468,12 +471,14 @@
             self.search_slot_step(search_count, gnss_i, gnss_q)
 
         self.trace.append(Trace(n, record, basis_count, ref_i, ref_q, txon, profile, e_i, e_q, power,
-                                warm, update is not None, applied))
+                                warm, update is not None, applied, moved))
         return e_i, e_q
 
     def apply_update(self, update, read):
+        """Applies an update to the words read for this sample; returns the words changed in each lane."""
         profile, se_i, se_q, exponent, shifts, taps = update
         target = self.coefficients[profile]
+        moved = [0] * self.lanes
         for j in range(self.taps):
             order, _ = tap_order(j, self.lanes)
             shift = exponent + shifts[order]
@@ -493,7 +498,10 @@
             if n_i != c_i + d_i or n_q != c_q + d_q:
                 self.irq_status |= COEF_SAT
                 self.sum_clamps += 1
+            if [n_i, n_q] != [c_i, c_q]:
+                moved[j // 8] += 1
             target[j] = [n_i, n_q]
+        return tuple(moved)
 
     # Whole case
 
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -700,8 +700,122 @@
     return case, check
 
 
+def case_enable_clear():
+    case = Case("enable_clear", "ENABLE cleared while adapting, alone (CONTROL = 2) and with ADAPT (CONTROL = 0), by "
+                                "writes issued in each cycle of a slot and at random cycles in profile 13; coefficients "
+                                "read ten slots later hold the updates of the two samples before ENABLE fell, and "
+                                "cleaned samples are checked after ENABLE returns, with expectations for each way the "
+                                "writes can land")
+    rng = np.random.default_rng(909)
+    lead = 300
+    span = 28
+    issue = 12
+    sweep = [(value, cycle) for value in (2, 0) for cycle in range(8)]
+    random_groups = 2
+    random_span = 48
+    random_profile = 13
+    count = lead + len(sweep) * span + random_groups * random_span
+
+    # GNSS leakage of 0.3 x / 4 and a few LSB of noise
+    ref_i = rng.integers(-1500, 1501, count)
+    ref_q = rng.integers(-1500, 1501, count)
+    gnss_i = np.rint(0.075 * ref_i).astype(int) + rng.integers(-3, 4, count)
+    gnss_q = np.rint(0.075 * ref_q).astype(int) + rng.integers(-3, 4, count)
+    txon = np.ones(count, dtype=int)
+    channels = np.zeros(count, dtype=int)
+    random_start = lead + len(sweep) * span
+    channels[random_start:] = random_profile
+    basis_scale, step = firmware_settings(ref_i, ref_q, txon)
+    case.records = continuous_stream(count, channels, txon, ref_i, ref_q, gnss_i, gnss_q)
+
+    # Small starting words, far from the 2458 on linear tap 0 that removes the leakage, keep the
+    # error large enough that each update moves words in every lane.
+    start_words = [pack_word(int(rng.integers(-300, 301)), int(rng.integers(-300, 301))) for _ in range(TAPS)]
+
+    for address, value in ((ALIGN, 0), (BASIS_SCALE, basis_scale), (STEP, step), (CONTROL, 3)):
+        case.write(0, address, value)
+
+    # Words read with ENABLE and ADAPT off, then restored, so that every sub-case starts alike
+    def restart(index, read_profile, write_profile):
+        case.write(index, CONTROL, 0)
+        case.read(index, STATUS)
+        case.read_profile(index, read_profile)
+        for profile in sorted({read_profile, write_profile}):
+            case.write_profile(index, profile, start_words)
+        case.write(index, CONTROL, 3)
+
+    # ENABLE cleared by a write issued one cycle later in each sub-case
+    start = lead
+    for value, cycle in sweep:
+        restart(start, 0, 0)
+        case.write_in_traffic(start + issue, cycle, 3, CONTROL, value)
+        case.groups.append((start, start + span))
+        start += span
+
+    # Clear, set and clear or set again at random cycles. The set is issued one or two slots after
+    # the clear, so that ENABLE can stay off for as little as one or two samples.
+    for number in range(random_groups):
+        restart(start, 0 if number == 0 else random_profile, random_profile)
+        last = [0, 2] if number == 0 else [1, 3]
+        values = [int(rng.choice([0, 2])), int(rng.choice([1, 3])), int(rng.choice(last))]
+        gaps = [int(rng.integers(1, 3)), int(rng.integers(2, 5)), 0]
+        index = start + int(rng.integers(8, 12))
+        for value, gap in zip(values, gaps):
+            case.write_in_traffic(index, int(rng.integers(0, 8)), 5, CONTROL, value)
+            index += gap
+        case.groups.append((start, start + random_span))
+        start += random_span
+
+    case.write(count, CONTROL, 0)
+    case.read(count, STATUS)
+    case.read_profile(count, random_profile)
+    case.read_profile(count, 0)
+    for address in (POWER, SAT_COUNT, SLIP_COUNT, IRQ_STATUS):
+        case.read(count, address)
+
+    def enable_by_record(group, key):
+        """ENABLE that each record of the group took, from the samples at which the writes act."""
+        enable = {}
+        state = 1
+        changes = dict((sample, name) for name, sample in key)
+        for record in range(group["first_record"], group["first_record"] + group["line_count"]):
+            name = changes.get(record)
+            if name is not None:
+                state = 0 if name == "enable_off" else 1
+            enable[record] = state
+        return enable
+
+    def check(model, outcomes):
+        at_risk = 0
+        for number, group in enumerate(outcomes):
+            assert len(group["outcomes"]) >= 2, group["first_record"]
+            for outcome in group["outcomes"]:
+                trace = {entry.record: entry for entry in outcome["trace"]}
+                enable = enable_by_record(group, outcome["keys"][0])
+                for record, entry in trace.items():
+                    # The update of a sample that took ENABLE = 1 is applied two samples on, and
+                    # those that ENABLE = 0 puts at risk move words in every lane.
+                    later = [enable.get(record + ahead, 1) for ahead in (1, 2)]
+                    if not entry.formed or record + 2 not in trace:
+                        continue
+                    assert trace[record + 2].applied, (group["first_record"], record)
+                    if 0 in later:
+                        assert min(trace[record + 2].moved) > 0, (record, trace[record + 2].moved)
+                        at_risk += 1
+                if number < len(sweep):
+                    off = [record for record in sorted(trace) if not enable[record]]
+                    assert off and all(enable[record] == 0 for record in range(off[0], max(trace) + 1))
+                    assert sum(1 for record in off if trace[record].applied) == 2, group["first_record"]
+        sizes = [len(group["outcomes"]) for group in outcomes]
+        case.notes.append("%d sub-cases with %d outcomes (%s); in every outcome each update that a later "
+                          "ENABLE = 0 puts at risk moves words in all three lanes (%d in all)"
+                          % (len(outcomes), sum(sizes), ", ".join(str(size) for size in sizes), at_risk))
+
+    return case, check
+
+
 CASE_BUILDERS = [case_workload, case_search, case_converge_levels, case_hops_txoff, case_strobes,
-                 case_saturation, case_coefficients, case_align_restart]
+                 case_saturation, case_coefficients, case_align_restart, case_enable_clear]
 
 
 # Accesses in traffic
@@ -720,6 +834,8 @@
     """
     if access.address == ALIGN:
         return (("align", first_after(landing - 2)), ("rise", first_after(landing - 13)))
+    if not access.data & 1:
+        return (("enable_off", first_after(landing - 12)),)
     if access.data & 2:
         return (("adapt_on", first_after(landing - 12)),)
     return (("adapt_off", first_after(landing - 12)),)
@@ -809,7 +925,7 @@
             closing_reads = tuple(run.events[position].data for position in closing)
             outcome = outcomes.setdefault((lines, traffic_reads, closing_reads), {
                 "lines": lines, "traffic_reads": traffic_reads, "reads": traffic_reads + closing_reads,
-                "keys": [], "masks": [0] * len(writes)})
+                "keys": [], "masks": [0] * len(writes), "trace": run.trace})
             outcome["keys"].append(key)
             for combination in runs[key]:
                 for number, landing in enumerate(combination):
