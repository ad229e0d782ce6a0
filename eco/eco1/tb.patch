diff -ruN a/tb/canceller_tb.sv b/tb/canceller_tb.sv
--- a/tb/canceller_tb.sv
+++ b/tb/canceller_tb.sv
@@ -894,6 +894,8 @@
       return;
     end
     checked_samples++;
+    if (group_output(line, got_i, got_q))
+      return;
     if (expected[line][23:12] !== got_i || expected[line][11:0] !== got_q)
       fail($sformatf("%s: cleaned sample %0d (strobe at cycle %0d) is %03h %03h, expected %03h %03h",
                      case_name, line, samples[index].strobe_edge, got_i, got_q, expected[line][23:12], expected[line][11:0]));
@@ -1273,6 +1275,7 @@
     if (!hresetn)
       fabric_reset_acted = 1'b1;
 
+  `include "canceller_tb_traffic.svh"
   `include "canceller_tb_cases.svh"
   `include "canceller_tb_registers.svh"
   `include "canceller_tb_resets.svh"
@@ -1289,6 +1292,7 @@
 
   initial begin : main
     real period;
+    string next_test;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     if (!$value$plusargs("case=%s", case_name))
@@ -1332,6 +1336,18 @@
         play_case();
     endcase
 
+    // A second case after both resets, so that a new test needs no run of its own
+    if ($value$plusargs("then=%s", next_test)) begin
+      wait_core_cycles(80);
+      note($sformatf("%s done with %0d errors; case %s follows after both resets", test_name, errors, next_test));
+      reset_both_and_wait();
+      read_lanes();
+      test_name = next_test;
+      case_name = next_test;
+      accepted_count = 0;
+      play_case();
+    end
+
     wait_core_cycles(80);
     note($sformatf("%0d cleaned samples checked, %0d with choices the bench could not resolve",
                    checked_samples, unchecked_samples));
diff -ruN a/tb/canceller_tb_cases.svh b/tb/canceller_tb_cases.svh
--- a/tb/canceller_tb_cases.svh
+++ b/tb/canceller_tb_cases.svh
@@ -1,5 +1,10 @@
 // Case player: stimulus, register events and expected output from tests/cases
 
+// A patched copy of the design plays the cases that its own model wrote
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases/"
+`endif
+
   int record_count = 0;
   int event_count = 0;
 
@@ -12,7 +17,7 @@
   task automatic load_case();
     string folder;
     int position;
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {`CASE_ROOT, case_name, "/"};
     stim[0] = STIM_ABSENT;
     case_events[0] = {16'h5A5A, STIM_ABSENT};
     expected[0] = 32'h5A5A_0F0F;
@@ -46,6 +51,8 @@
     expected_count = count_until("expect.hex", CASE_DEPTH, position);
     note($sformatf("case %s: %0d records, %0d register events, %0d cleaned samples",
                    case_name, record_count, event_count, expected_count));
+    if (case_has_traffic())
+      load_outcomes(folder);
   endtask
 
   task automatic run_case_event(int position);
@@ -70,6 +77,8 @@
     if (result.error != expect_error)
       fail($sformatf("%s: event %0d (%s %04h) ended with %s", case_name, position,
                      kind == 4'd0 || kind == 4'd2 ? "write" : "read", address, result.error ? "ERROR" : "OKAY"));
+    else if (kind == 4'd1 && event_group.exists(position))
+      observe_group_read(position, result.read_data, '1, $sformatf("read of %04h (event %0d)", address, position));
     else if (kind == 4'd1 && result.read_data !== data)
       fail($sformatf("%s: event %0d reads %08h from %04h, expected %08h", case_name, position,
                      result.read_data, address, data));
@@ -84,9 +93,10 @@
     @(negedge clk);
     gnss_valid = 1'b0;
     ref_valid = 1'b0;
+    finish_traffic();
     while (clk_edges < last_strobe_edge + 64)
       @(negedge clk);
-    while (position < event_count && int'(case_events[position][71:48]) == record) begin
+    while (position < event_count && int'(case_events[position][71:48]) == record && !in_traffic(position)) begin
       run_case_event(position);
       position++;
     end
@@ -148,7 +158,7 @@
       entry = stim[record];
       if (position < event_count && int'(case_events[position][71:48]) < record)
         fail($sformatf("%s: event %0d is out of order", case_name, position));
-      if (position < event_count && int'(case_events[position][71:48]) == record) begin
+      if (position < event_count && int'(case_events[position][71:48]) == record && !in_traffic(position)) begin
         run_case_events(record, last_strobe_edge, position);
         paused = 1'b1;
       end
@@ -175,6 +185,10 @@
       ref_valid = 1'b1;
       last_strobe_edge = clk_edges + 1;
       paused = 1'b0;
+      while (position < event_count && int'(case_events[position][71:48]) == record && in_traffic(position)) begin
+        queue_traffic(position, last_strobe_edge);
+        position++;
+      end
     end
     @(negedge clk);
     gnss_valid = 1'b0;
@@ -186,6 +200,8 @@
       fail($sformatf("%s: %0d events name records past the end of the stream", case_name, event_count - position));
     if (accepted_count != expected_count)
       fail($sformatf("%s: the bench accepted %0d samples, expect.hex has %0d", case_name, accepted_count, expected_count));
+    if (case_has_traffic())
+      check_groups();
     if (test_name == "workload")
       print_throughput();
   endtask
diff -ruN a/tb/canceller_tb_traffic.svh b/tb/canceller_tb_traffic.svh
--- a/tb/canceller_tb_traffic.svh
+++ b/tb/canceller_tb_traffic.svh
@@ -0,0 +1,378 @@
+// Register accesses while the stream runs, and the outcomes of where they land
+
+  // The bench cannot see the cycle in which a write reaches the core, only that it lies between
+  // the issue and the response. A case therefore carries, for each group of such writes, every
+  // outcome that the specification allows within the windows, and we keep the outcomes that agree
+  // with the cleaned samples, the reads and the response times.
+  localparam int OUTCOME_DEPTH = 1 << 16;
+  localparam logic [7:0] GROUP_TAG = 8'hA5;
+  localparam logic [3:0] KIND_TRAFFIC_WRITE = 4'd5;
+  localparam logic [3:0] KIND_TRAFFIC_READ = 4'd6;
+  localparam int PART_LABEL = 0;
+  localparam int PART_MASK = 1;
+  localparam int PART_LINE = 2;
+  localparam int PART_READ = 3;
+  localparam logic [63:0] OUTCOMES_ABSENT = 64'h5A5A_0F0F_A5A5_F0F0;
+
+  logic [63:0] outcome_words [OUTCOME_DEPTH];
+
+  // Groups from outcomes.hex
+  int group_first_line[$];
+  int group_line_count[$];
+  int group_outcome_first[$];
+  int group_outcome_count[$];
+  int group_write_first[$];
+  int group_write_count[$];
+  int group_read_count[$];
+  int group_reads_seen[$];
+  bit group_failed[$];
+  bit group_summarized[$];
+  int group_events[$];
+  int outcome_base[$];
+  bit outcome_alive[$];
+  int event_group[int];
+  int event_slot[int];
+
+  // Accesses in traffic, run one after another by their own process
+  int traffic_queued = 0;
+  int traffic_positions[$];
+  longint traffic_strobes[$];
+  longint traffic_issue[int];
+  longint traffic_done[int];
+
+  // Landing phases of the ALIGN writes, as far as the outcomes pin them down
+  int landed_middle = 0;
+  int landed_edge = 0;
+  logic [7:0] landed_phases = '0;
+
+  function automatic bit in_traffic(int position);
+    return case_events[position][79:76] == KIND_TRAFFIC_WRITE || case_events[position][79:76] == KIND_TRAFFIC_READ;
+  endfunction
+
+  function automatic bit case_has_traffic();
+    for (int position = 0; position < event_count; position++)
+      if (in_traffic(position))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic load_outcomes(string folder);
+    int position;
+    int group;
+    int writes;
+    int reads;
+    int outcomes;
+    group_first_line.delete();
+    group_line_count.delete();
+    group_outcome_first.delete();
+    group_outcome_count.delete();
+    group_write_first.delete();
+    group_write_count.delete();
+    group_read_count.delete();
+    group_reads_seen.delete();
+    group_failed.delete();
+    group_summarized.delete();
+    group_events.delete();
+    outcome_base.delete();
+    outcome_alive.delete();
+    event_group.delete();
+    event_slot.delete();
+    traffic_issue.delete();
+    traffic_done.delete();
+    landed_middle = 0;
+    landed_edge = 0;
+    landed_phases = '0;
+    outcome_words[0] = OUTCOMES_ABSENT;
+    $readmemh({folder, "outcomes.hex"}, outcome_words);
+    if (outcome_words[0] === OUTCOMES_ABSENT) begin
+      fail($sformatf("case %s writes in traffic but has no outcomes.hex under %s", case_name, folder));
+      return;
+    end
+    position = 0;
+    group = 0;
+    while (position < OUTCOME_DEPTH - 2 && outcome_words[position][63:56] === GROUP_TAG) begin
+      outcomes = int'(outcome_words[position + 1][63:48]);
+      writes = int'(outcome_words[position + 1][47:32]);
+      reads = int'(outcome_words[position + 1][31:16]);
+      group_first_line.push_back(int'(outcome_words[position][55:32]));
+      group_line_count.push_back(int'(outcome_words[position][31:16]));
+      group_outcome_first.push_back(outcome_base.size());
+      group_outcome_count.push_back(outcomes);
+      group_write_first.push_back(group_events.size());
+      group_write_count.push_back(writes);
+      group_read_count.push_back(reads);
+      group_reads_seen.push_back(0);
+      group_failed.push_back(1'b0);
+      group_summarized.push_back(1'b0);
+      position += 2;
+      for (int slot = 0; slot < writes + reads; slot++) begin
+        group_events.push_back(int'(outcome_words[position]));
+        event_group[int'(outcome_words[position])] = group;
+        event_slot[int'(outcome_words[position])] = slot < writes ? slot : slot - writes;
+        position++;
+      end
+      for (int outcome = 0; outcome < outcomes; outcome++) begin
+        outcome_base.push_back(position);
+        outcome_alive.push_back(1'b1);
+        position += 1 + writes + group_line_count[group] + reads;
+      end
+      group++;
+    end
+    if (position >= OUTCOME_DEPTH || outcome_words[position] !== '1)
+      fail($sformatf("%s: outcomes.hex does not end after its groups (word %0d)", case_name, position));
+    note($sformatf("case %s: %0d groups of writes in traffic with %0d outcomes", case_name, group, outcome_base.size()));
+  endtask
+
+  function automatic int group_of_line(int line);
+    foreach (group_first_line[group])
+      if (line >= group_first_line[group] && line < group_first_line[group] + group_line_count[group])
+        return group;
+    return -1;
+  endfunction
+
+  function automatic logic [63:0] outcome_word(int group, int outcome, int part, int number);
+    int base;
+    base = outcome_base[group_outcome_first[group] + outcome];
+    case (part)
+      PART_LABEL:
+        return outcome_words[base];
+      PART_MASK:
+        return outcome_words[base + 1 + number];
+      PART_LINE:
+        return outcome_words[base + 1 + group_write_count[group] + number];
+      default:
+        return outcome_words[base + 1 + group_write_count[group] + group_line_count[group] + number];
+    endcase
+  endfunction
+
+  function automatic bit alive(int group, int outcome);
+    return outcome_alive[group_outcome_first[group] + outcome];
+  endfunction
+
+  function automatic int alive_count(int group);
+    int count;
+    count = 0;
+    for (int outcome = 0; outcome < group_outcome_count[group]; outcome++)
+      count += alive(group, outcome);
+    return count;
+  endfunction
+
+  function automatic void drop_outcome(int group, int outcome);
+    outcome_alive[group_outcome_first[group] + outcome] = 1'b0;
+  endfunction
+
+  // Keeps the outcomes that expect this value; the group fails once, when the last one goes.
+  function automatic void narrow(int group, int part, int number, logic [31:0] value, logic [31:0] mask, string what);
+    int alive_before;
+    string expected;
+    logic [63:0] word;
+    alive_before = alive_count(group);
+    expected = "";
+    for (int outcome = 0; outcome < group_outcome_count[group]; outcome++) begin
+      if (!alive(group, outcome))
+        continue;
+      word = outcome_word(group, outcome, part, number);
+      if (((word[31:0] ^ value) & mask) != 0) begin
+        drop_outcome(group, outcome);
+        expected = {expected, $sformatf(" %0h", word[31:0] & mask)};
+      end
+    end
+    if (alive_before > 0 && alive_count(group) == 0 && !group_failed[group]) begin
+      group_failed[group] = 1'b1;
+      fail($sformatf("%s sub-case %0d: %s is %0h, and no outcome that the specification allows gives it (the last %0d expected%s)",
+                     case_name, group, what, value & mask, alive_before, expected));
+    end
+  endfunction
+
+  // Keeps the outcomes in which the write can land between its issue and its response
+  function automatic void narrow_landing(int group, int number, longint latest, string what);
+    int alive_before;
+    logic [63:0] window;
+    alive_before = alive_count(group);
+    window = latest >= 63 ? '1 : (64'd1 << (latest + 1)) - 64'd1;
+    for (int outcome = 0; outcome < group_outcome_count[group]; outcome++)
+      if (alive(group, outcome) && (outcome_word(group, outcome, PART_MASK, number) & window) == 0)
+        drop_outcome(group, outcome);
+    if (alive_before > 0 && alive_count(group) == 0 && !group_failed[group]) begin
+      group_failed[group] = 1'b1;
+      fail($sformatf("%s sub-case %0d: %s had its response %0d cycles after its issue, and every outcome left needs it to land later",
+                     case_name, group, what, latest));
+    end
+  endfunction
+
+  function automatic string phase_list(logic [7:0] phases);
+    string text;
+    text = "";
+    for (int phase = 0; phase < 8; phase++)
+      if (phases[phase])
+        text = {text, text == "" ? "" : " ", $sformatf("%0d", phase)};
+    return text;
+  endfunction
+
+  // Where the label of an outcome puts the ALIGN write, in the words of the specification's table
+  function automatic string landing_text(logic [63:0] label, int first_line);
+    int new_d;
+    int rise;
+    string adapt;
+    adapt = label[47:32] == 16'hFFFF ? "" : $sformatf("ADAPT off from sample %0d, ", first_line + int'(label[47:32]));
+    rise = first_line + int'(label[15:0]);
+    if (label[15:0] == 16'hFFFF)
+      return {adapt, "no single rise"};
+    if (label[31:16] == 16'hFFFF)
+      return $sformatf("%sD unchanged, rise at sample %0d", adapt, rise);
+    new_d = first_line + int'(label[31:16]);
+    if (new_d == rise + 2)
+      return $sformatf("%snew D from sample %0d, rise at sample %0d: phase 2, 3 or 4 of the slot of sample %0d",
+                       adapt, new_d, rise, rise + 1);
+    return $sformatf("%snew D from sample %0d, rise at sample %0d: phase 5, 6 or 7 of the slot of sample %0d, or 0 or 1 of the next",
+                     adapt, new_d, rise, rise);
+  endfunction
+
+  // Prints what the outcomes left say about the group's ALIGN write, and files its landing under
+  // the rows of the specification's table that it fits.
+  function automatic void summarize_group(int group);
+    int write_position;
+    int cycle;
+    int first;
+    longint latest;
+    logic [63:0] mask;
+    logic [7:0] phases;
+    if (group_summarized[group])
+      return;
+    group_summarized[group] = 1'b1;
+    if (alive_count(group) == 0)
+      return;
+    first = -1;
+    for (int outcome = group_outcome_count[group] - 1; outcome >= 0; outcome--)
+      if (alive(group, outcome))
+        first = outcome;
+    for (int number = 0; number < group_write_count[group]; number++) begin
+      write_position = group_events[group_write_first[group] + number];
+      if (case_events[write_position][44:32] != ALIGN_ADDRESS || !traffic_done.exists(write_position))
+        continue;
+      cycle = int'(case_events[write_position][75:72]);
+      latest = traffic_done[write_position] - traffic_issue[write_position];
+      phases = '0;
+      for (int outcome = 0; outcome < group_outcome_count[group]; outcome++) begin
+        if (!alive(group, outcome))
+          continue;
+        mask = outcome_word(group, outcome, PART_MASK, number);
+        for (int offset = 0; offset <= latest && offset < 64; offset++)
+          if (mask[offset])
+            phases[(cycle + offset) % 8] = 1'b1;
+      end
+      landed_phases |= phases;
+      if (phases != '0 && (phases & 8'b1110_0011) == '0)
+        landed_middle++;
+      else if (phases != '0 && (phases & 8'b0001_1100) == '0)
+        landed_edge++;
+      note($sformatf("%s sub-case %0d: outcome %0d of %0d agrees%s. ALIGN was issued %0d cycles after the strobe of sample %0d and had its response %0d cycles after that; %s (phases left: %s)",
+                     case_name, group, first + 1, group_outcome_count[group],
+                     alive_count(group) > 1 ? $sformatf(", with %0d others", alive_count(group) - 1) : "",
+                     cycle, int'(case_events[write_position][71:48]), latest,
+                     landing_text(outcome_word(group, first, PART_LABEL, 0), group_first_line[group]), phase_list(phases)));
+    end
+  endfunction
+
+  function automatic void observe_group_read(int position, logic [31:0] value, logic [31:0] mask, string what);
+    int group;
+    group = event_group[position];
+    narrow(group, PART_READ, event_slot[position], value, mask, what);
+    group_reads_seen[group]++;
+    if (group_reads_seen[group] == group_read_count[group])
+      summarize_group(group);
+  endfunction
+
+  function automatic bit group_output(int line, logic [11:0] got_i, logic [11:0] got_q);
+    int group;
+    group = group_of_line(line);
+    if (group < 0)
+      return 1'b0;
+    narrow(group, PART_LINE, line - group_first_line[group], {8'd0, got_i, got_q}, 32'h00FF_FFFF,
+           $sformatf("cleaned sample %0d", line));
+    return 1'b1;
+  endfunction
+
+  // Every group has seen all its reads, and the ALIGN writes landed on both sides of the table's
+  // phase-2 and phase-5 boundaries. Phases 0 or 1 of one slot and 5 to 7 of the slot before give
+  // the same samples at the ports (new D one sample after the rise), so they count together.
+  function automatic void check_groups();
+    foreach (group_first_line[group])
+      if (!group_summarized[group] && !group_failed[group])
+        fail($sformatf("%s sub-case %0d: %0d of its %0d reads ran", case_name, group, group_reads_seen[group],
+                       group_read_count[group]));
+    if (group_first_line.size() == 0)
+      return;
+    note($sformatf("%s: ALIGN landed in phases 2 to 4 in %0d sub-cases and in phases 5 to 7 or 0 to 1 in %0d; phases left open: %s",
+                   case_name, landed_middle, landed_edge, phase_list(landed_phases)));
+    if (landed_middle == 0 || landed_edge == 0)
+      fail($sformatf("%s: the ALIGN writes did not land on both sides of the phase boundaries (%0d in phases 2 to 4, %0d in 5 to 7 or 0 to 1)",
+                     case_name, landed_middle, landed_edge));
+  endfunction
+
+  task automatic queue_traffic(int position, longint strobe_edge);
+    traffic_positions.push_back(position);
+    traffic_strobes.push_back(strobe_edge);
+    traffic_queued++;
+  endtask
+
+  // An access in traffic goes out no earlier than its cycle after the strobe of its record, and must
+  // have its response within its window, which the case's outcomes cover.
+  task automatic run_traffic_event(int position, longint strobe_edge);
+    logic [79:0] entry;
+    logic [3:0] kind;
+    logic [12:0] address;
+    logic [31:0] data;
+    longint issue;
+    longint latest;
+    int slots;
+    string what;
+    transfer_t result;
+    entry = case_events[position];
+    kind = entry[79:76];
+    address = entry[44:32];
+    data = entry[31:0];
+    slots = int'(entry[47:45]);
+    issue = strobe_edge + longint'(entry[75:72]);
+    what = $sformatf("read of %04h (event %0d)", address, position);
+    if (kind == KIND_TRAFFIC_WRITE)
+      what = $sformatf("write of %04h (event %0d)", address, position);
+    while (clk_edges < issue)
+      @(negedge clk);
+    ahb_single(kind == KIND_TRAFFIC_WRITE, address, data, result);
+    if (result.aborted || result.error) begin
+      fail($sformatf("%s: %s in traffic ended with %s", case_name, what, result.aborted ? "a reset" : "ERROR"));
+      return;
+    end
+    latest = result.edge_done - issue;
+    traffic_issue[position] = issue;
+    traffic_done[position] = result.edge_done;
+    if (latest > 8 * slots)
+      fail($sformatf("%s: %s had its response %0d cycles after its issue, beyond the case's window of %0d",
+                     case_name, what, latest, 8 * slots));
+    if (event_group.exists(position)) begin
+      if (kind == KIND_TRAFFIC_WRITE)
+        narrow_landing(event_group[position], event_slot[position], latest, what);
+      else
+        observe_group_read(position, result.read_data, 32'h8, {"STATUS.WARM of ", what});
+    end
+    else if (kind == KIND_TRAFFIC_READ && result.read_data[3] !== data[3])
+      fail($sformatf("%s: %s in traffic reads WARM %0d, expected %0d", case_name, what, result.read_data[3], data[3]));
+  endtask
+
+  initial begin : traffic_master
+    forever begin
+      wait (traffic_queued > 0);
+      run_traffic_event(traffic_positions[0], traffic_strobes[0]);
+      void'(traffic_positions.pop_front());
+      void'(traffic_strobes.pop_front());
+      traffic_queued--;
+    end
+  end
+
+  // Before a pause, every access in traffic must be done while the stream still ran.
+  task automatic finish_traffic();
+    if (traffic_queued > 0)
+      fail($sformatf("%s: %0d accesses in traffic were still open when the stream paused", case_name, traffic_queued));
+    wait (traffic_queued == 0);
+  endtask
