diff -ruN a/tb/canceller_tb_traffic.svh b/tb/canceller_tb_traffic.svh
--- a/tb/canceller_tb_traffic.svh
+++ b/tb/canceller_tb_traffic.svh
@@ -44,6 +44,12 @@
   int landed_middle = 0;
   int landed_edge = 0;
   logic [7:0] landed_phases = '0;
+  int align_writes = 0;
+
+  // CONTROL writes that clear ENABLE, by value and by how many slots after the slot of their issue
+  // the first sample with ENABLE = 0 comes, and the phases their landings left open
+  int cleared_count [4][4];
+  logic [7:0] cleared_phases [4];
 
   function automatic bit in_traffic(int position);
     return case_events[position][79:76] == KIND_TRAFFIC_WRITE || case_events[position][79:76] == KIND_TRAFFIC_READ;
@@ -82,6 +88,11 @@
     landed_middle = 0;
     landed_edge = 0;
     landed_phases = '0;
+    align_writes = 0;
+    foreach (cleared_count[value, slots])
+      cleared_count[value][slots] = 0;
+    foreach (cleared_phases[value])
+      cleared_phases[value] = '0;
     outcome_words[0] = OUTCOMES_ABSENT;
     $readmemh({folder, "outcomes.hex"}, outcome_words);
     if (outcome_words[0] === OUTCOMES_ABSENT) begin
@@ -218,6 +229,77 @@
     return -1;
   endfunction
 
+  // Newest sample accepted by a core cycle, and the first sample that takes a CONTROL write which
+  // reaches the core in that cycle (the first whose cycle 12 comes later)
+  function automatic int sample_at(longint cycle_edge);
+    for (int index = samples.size() - 1; index >= 0; index--)
+      if (samples[index].strobe_edge <= cycle_edge)
+        return index;
+    return -1;
+  endfunction
+
+  function automatic int sample_taking_control(longint cycle_edge);
+    for (int index = 0; index < samples.size(); index++)
+      if (samples[index].strobe_edge + 12 > cycle_edge)
+        return index;
+    return -1;
+  endfunction
+
+  // Prints the sample from which a CONTROL write acts, as the outcomes left place it, and files a
+  // write that clears ENABLE by the slot in which it took effect.
+  function automatic void summarize_control(int group, int number, int write_position, int first);
+    longint issue;
+    longint latest;
+    int value;
+    int issue_sample;
+    int taking;
+    int acting;
+    int phase;
+    bit pinned;
+    logic [63:0] mask;
+    logic [63:0] phases;
+    string where;
+    issue = traffic_issue[write_position];
+    latest = traffic_done[write_position] - issue;
+    value = int'(case_events[write_position][1:0]);
+    issue_sample = sample_at(issue);
+    acting = -1;
+    pinned = 1'b1;
+    phases = '0;
+    for (int outcome = 0; outcome < group_outcome_count[group]; outcome++) begin
+      if (!alive(group, outcome))
+        continue;
+      mask = outcome_word(group, outcome, PART_MASK, number);
+      for (int offset = 0; offset <= latest && offset < 64; offset++) begin
+        if (!mask[offset])
+          continue;
+        taking = sample_taking_control(issue + offset);
+        phase = slot_phase(issue + offset);
+        if (phase >= 0 && phase < 64)
+          phases[phase] = 1'b1;
+        if (acting < 0)
+          acting = taking;
+        else if (taking != acting)
+          pinned = 1'b0;
+      end
+    end
+    if (acting < 0 || issue_sample < 0 || !pinned)
+      where = "the outcomes left do not pin the first sample that takes it";
+    else begin
+      where = $sformatf("sample %0d takes it first, so it landed in phases 4 to 7 of that sample's slot or 0 to 3 of the next",
+                        samples[acting].expect_index);
+      if (!value[0] && acting - issue_sample >= 0 && acting - issue_sample < 4) begin
+        cleared_count[value][acting - issue_sample]++;
+        cleared_phases[value] |= phases[7:0];
+      end
+    end
+    note($sformatf("%s sub-case %0d: outcome %0d of %0d agrees%s. CONTROL = %0d was issued %0d cycles after the strobe of sample %0d and had its response %0d cycles after that; %s (phases left: %s)",
+                   case_name, group, first + 1, group_outcome_count[group],
+                   alive_count(group) > 1 ? $sformatf(", with %0d others", alive_count(group) - 1) : "",
+                   value, int'(case_events[write_position][75:72]), int'(case_events[write_position][71:48]),
+                   latest, where, phase_list(phases)));
+  endfunction
+
   // Where the label of an outcome puts the ALIGN write, and the row of the specification's table
   // that the landing phases left fit, where they fit one
   function automatic string landing_text(logic [63:0] label, int first_line, logic [63:0] phases);
@@ -250,6 +332,7 @@
     int first;
     int phase;
     int aligns;
+    int controls;
     longint latest;
     logic [63:0] mask;
     logic [63:0] phases;
@@ -263,9 +346,16 @@
       if (alive(group, outcome))
         first = outcome;
     aligns = 0;
+    controls = 0;
     for (int number = 0; number < group_write_count[group]; number++) begin
       write_position = group_events[group_write_first[group] + number];
-      if (case_events[write_position][44:32] != ALIGN_ADDRESS || !traffic_done.exists(write_position))
+      if (!traffic_done.exists(write_position))
+        continue;
+      if (case_events[write_position][44:32] == CONTROL_ADDRESS) begin
+        summarize_control(group, number, write_position, first);
+        controls++;
+      end
+      if (case_events[write_position][44:32] != ALIGN_ADDRESS)
         continue;
       aligns++;
       cycle = int'(case_events[write_position][75:72]);
@@ -293,7 +383,8 @@
                      landing_text(outcome_word(group, first, PART_LABEL, 0), group_first_line[group], phases),
                      phase_list(phases)));
     end
-    if (aligns == 0)
+    align_writes += aligns;
+    if (aligns == 0 && controls == 0)
       note($sformatf("%s sub-case %0d: outcome %0d of %0d agrees, with no ALIGN write in traffic",
                      case_name, group, first + 1, group_outcome_count[group]));
   endfunction
@@ -320,18 +411,45 @@
   // Every group has seen all its reads, and the ALIGN writes landed on both sides of the table's
   // phase-2 and phase-5 boundaries. Phases 0 or 1 of one slot and 5 to 7 of the slot before give
   // the same samples at the ports (new D one sample after the rise), so they count together.
+  // CONTROL writes that clear ENABLE, issued in successive cycles, take effect in two different
+  // slots counted from their issue only when they land on both sides of phase 4.
   function automatic void check_groups();
+    int total;
+    int kinds;
+    int slots;
     foreach (group_first_line[group])
       if (!group_summarized[group] && !group_failed[group])
         fail($sformatf("%s sub-case %0d: %0d of its %0d reads ran", case_name, group, group_reads_seen[group],
                        group_read_count[group]));
     if (group_first_line.size() == 0)
       return;
-    note($sformatf("%s: ALIGN landed in phases 2 to 4 in %0d sub-cases and in phases 5 to 7 or 0 to 1 in %0d; phases left open: %s",
-                   case_name, landed_middle, landed_edge, phase_list(64'(landed_phases))));
-    if (landed_middle == 0 || landed_edge == 0)
-      fail($sformatf("%s: the ALIGN writes did not land on both sides of the phase boundaries (%0d in phases 2 to 4, %0d in 5 to 7 or 0 to 1)",
-                     case_name, landed_middle, landed_edge));
+    if (align_writes > 0) begin
+      note($sformatf("%s: ALIGN landed in phases 2 to 4 in %0d sub-cases and in phases 5 to 7 or 0 to 1 in %0d; phases left open: %s",
+                     case_name, landed_middle, landed_edge, phase_list(64'(landed_phases))));
+      if (landed_middle == 0 || landed_edge == 0)
+        fail($sformatf("%s: the ALIGN writes did not land on both sides of the phase boundaries (%0d in phases 2 to 4, %0d in 5 to 7 or 0 to 1)",
+                       case_name, landed_middle, landed_edge));
+    end
+    for (int value = 0; value < 4; value += 2) begin
+      total = 0;
+      kinds = 0;
+      slots = 0;
+      for (int later = 0; later < 4; later++) begin
+        total += cleared_count[value][later];
+        if (cleared_count[value][later] > 0) begin
+          kinds++;
+          slots = later;
+        end
+      end
+      if (total == 0)
+        continue;
+      note($sformatf("%s: CONTROL = %0d cleared ENABLE from the sample of the slot of its issue in %0d writes, from the next in %0d and from the one after in %0d; phases left open: %s",
+                     case_name, value, cleared_count[value][0], cleared_count[value][1], cleared_count[value][2],
+                     phase_list(64'(cleared_phases[value]))));
+      if (total >= 8 && kinds < 2)
+        fail($sformatf("%s: the %0d CONTROL = %0d writes that clear ENABLE all took effect %0d slots after the slot of their issue, so they did not land on both sides of phase 4",
+                       case_name, total, value, slots));
+    end
   endfunction
 
   task automatic queue_traffic(int position, longint strobe_edge);
