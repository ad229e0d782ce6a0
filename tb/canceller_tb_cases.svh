// Case player: stimulus, register events and expected output from tests/cases

  int record_count = 0;
  int event_count = 0;

  function automatic int count_until(string what, int depth, int position_of_end);
    if (position_of_end < 0)
      fail($sformatf("%s: %s has no end line within %0d lines", case_name, what, depth));
    return position_of_end < 0 ? 0 : position_of_end;
  endfunction

  task automatic load_case();
    string folder;
    int position;
    folder = {"tests/cases/", case_name, "/"};
    stim[0] = STIM_ABSENT;
    case_events[0] = {16'h5A5A, STIM_ABSENT};
    expected[0] = 32'h5A5A_0F0F;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "events.hex"}, case_events);
    $readmemh({folder, "expect.hex"}, expected);
    if (stim[0] === STIM_ABSENT || case_events[0] === {16'h5A5A, STIM_ABSENT} || expected[0] === 32'h5A5A_0F0F) begin
      fail($sformatf("case %s is missing stim.hex, events.hex or expect.hex under %s", case_name, folder));
      return;
    end
    position = -1;
    for (int index = 0; index < CASE_DEPTH; index++)
      if (stim[index] === STIM_END) begin
        position = index;
        break;
      end
    record_count = count_until("stim.hex", CASE_DEPTH, position);
    position = -1;
    for (int index = 0; index < EVENT_DEPTH; index++)
      if (case_events[index][79:76] === 4'hF) begin
        position = index;
        break;
      end
    event_count = count_until("events.hex", EVENT_DEPTH, position);
    position = -1;
    for (int index = 0; index < CASE_DEPTH; index++)
      if (expected[index] === 32'hFFFF_FFFF) begin
        position = index;
        break;
      end
    expected_count = count_until("expect.hex", CASE_DEPTH, position);
    note($sformatf("case %s: %0d records, %0d register events, %0d cleaned samples",
                   case_name, record_count, event_count, expected_count));
  endtask

  task automatic run_case_event(int position);
    logic [79:0] entry;
    logic [3:0] kind;
    logic [12:0] address;
    logic [31:0] data;
    transfer_t result;
    bit expect_error;
    entry = case_events[position];
    kind = entry[79:76];
    address = entry[44:32];
    data = entry[31:0];
    if (kind > 4'd4) begin
      fail($sformatf("%s: event %0d has kind %0h", case_name, position, kind));
      return;
    end
    expect_error = kind == 4'd2 || kind == 4'd3;
    ahb_single(kind == 4'd0 || kind == 4'd2, address, data, result);
    if (result.aborted)
      return;
    if (result.error != expect_error)
      fail($sformatf("%s: event %0d (%s %04h) ended with %s", case_name, position,
                     kind == 4'd0 || kind == 4'd2 ? "write" : "read", address, result.error ? "ERROR" : "OKAY"));
    else if (kind == 4'd1 && result.read_data !== data)
      fail($sformatf("%s: event %0d reads %08h from %04h, expected %08h", case_name, position,
                     result.read_data, address, data));
    else if (kind == 4'd4 && (result.read_data[31] !== data[31] || result.read_data[10:0] !== data[10:0]))
      fail($sformatf("%s: event %0d reads %08h from %04h, expected valid %0d lag %0d", case_name, position,
                     result.read_data, address, data[31], data[10:0]));
  endtask

  // The stream stops, every sample in flight finishes, the events run in file
  // order, and the stream resumes with a late strobe.
  task automatic run_case_events(int record, longint last_strobe_edge, inout int position);
    @(negedge clk);
    gnss_valid = 1'b0;
    ref_valid = 1'b0;
    while (clk_edges < last_strobe_edge + 64)
      @(negedge clk);
    while (position < event_count && int'(case_events[position][71:48]) == record) begin
      run_case_event(position);
      position++;
    end
    resumed_after_pause = 1'b1;
  endtask

  function automatic void print_throughput();
    int best_start;
    int best_length;
    int start;
    longint span;
    real average;
    best_start = 0;
    best_length = 0;
    start = 0;
    for (int index = 1; index <= output_edges.size(); index++)
      if (index == output_edges.size() || !output_continuous[index]) begin
        if (index - start > best_length) begin
          best_length = index - start;
          best_start = start;
        end
        start = index;
      end
    if (best_length < 2) begin
      fail("no sustained run of continuous samples to measure throughput");
      return;
    end
    span = output_edges[best_start + best_length - 1] - output_edges[best_start];
    average = real'(span) / real'(best_length - 1);
    note($sformatf("throughput measured over %0d continuous cleaned samples", best_length));
    if (span % (best_length - 1) == 0)
      $display("FIGURE cycles_per_sample %0d", span / (best_length - 1));
    else
      $display("FIGURE cycles_per_sample %0.3f", average);
    if (average != 8.0)
      fail($sformatf("sustained output spacing is %0.3f cycles per sample, the specification gives 8", average));
  endfunction

  task automatic play_case();
    logic [63:0] entry;
    int position;
    int gap;
    bit paused;
    longint last_strobe_edge;
    longint total_cycles;
    load_case();
    if (record_count == 0 && expected_count == 0)
      return;
    total_cycles = 0;
    for (int index = 1; index < record_count; index++)
      total_cycles += stim[index][63:56];
    watchdog_deadline = $realtime + total_cycles * clk_period * 1.5 + event_count * 20000.0 + 200000.0;
    case_mode = 1'b1;
    position = 0;
    last_strobe_edge = clk_edges;
    resumed_after_pause = 1'b1;
    paused = 1'b1;
    for (int record = 0; record < record_count; record++) begin
      entry = stim[record];
      if (position < event_count && int'(case_events[position][71:48]) < record)
        fail($sformatf("%s: event %0d is out of order", case_name, position));
      if (position < event_count && int'(case_events[position][71:48]) == record) begin
        run_case_events(record, last_strobe_edge, position);
        paused = 1'b1;
      end
      gap = int'(entry[63:56]);
      if (paused)
        @(negedge clk);
      else begin
        if (gap == 0)
          fail($sformatf("%s: record %0d has gap 0", case_name, record));
        for (int cycle = 1; cycle < gap; cycle++) begin
          @(negedge clk);
          gnss_valid = 1'b0;
          ref_valid = 1'b0;
        end
        @(negedge clk);
      end
      ref_channel = entry[55:51];
      ref_txon = entry[50];
      ref_i = entry[49:38];
      ref_q = entry[37:26];
      gnss_i = entry[25:16];
      gnss_q = entry[15:6];
      gnss_valid = 1'b1;
      ref_valid = 1'b1;
      last_strobe_edge = clk_edges + 1;
      paused = 1'b0;
    end
    @(negedge clk);
    gnss_valid = 1'b0;
    ref_valid = 1'b0;
    while (clk_edges < last_strobe_edge + 96 || pending_outputs.size() > 0)
      @(negedge clk);
    run_case_events(record_count, last_strobe_edge, position);
    if (position != event_count)
      fail($sformatf("%s: %0d events name records past the end of the stream", case_name, event_count - position));
    if (accepted_count != expected_count)
      fail($sformatf("%s: the bench accepted %0d samples, expect.hex has %0d", case_name, accepted_count, expected_count));
    if (test_name == "workload")
      print_throughput();
  endtask
