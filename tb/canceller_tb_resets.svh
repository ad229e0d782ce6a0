// Resets alone and together, swept across a transfer that crosses between the clocks

  real read_duration = 300.0;
  real write_duration = 300.0;
  bit trial_core_asserted = 1'b0;
  real trial_reset_time = 0.0;
  transfer_t inflight;
  int start_state_words[$];
  logic [31:0] fabric_step_value = '0;
  bit fabric_step_written = 1'b0;

  task automatic measure_transfer_durations();
    transfer_t result;
    ahb_single(1'b0, SEARCH_LENGTH_ADDRESS, 32'h0, result);
    read_duration = result.time_done - result.time_start;
    ahb_single(1'b1, SEARCH_LENGTH_ADDRESS, shadow[SEARCH_LENGTH_INDEX], result);
    write_duration = result.time_done - result.time_start;
    note($sformatf("a read takes %0.1f ns and a write %0.1f ns from address phase to response",
                   read_duration, write_duration));
  endtask

  // A transfer accepted after rst_n fell, that ends before the core is out
  // of reset and through its clear, must end with ERROR.
  function automatic bit needs_error(transfer_t transfer);
    return transfer.time_accept > core_assert_time && (transfer.core_in_reset || transfer.clear_pending);
  endfunction

  task automatic poll_until_ready(string where);
    transfer_t result;
    int okays;
    okays = 0;
    forever begin
      ahb_single(1'b0, ID_ADDRESS, 32'h0, result);
      if (result.aborted)
        return;
      if (result.error) begin
        if (okays > 0)
          fail($sformatf("%s: ERROR after the first OKAY that followed the core reset", where));
      end
      else begin
        if (needs_error(result))
          fail($sformatf("%s: OKAY before the core was out of reset and through its clear", where));
        else if (result.read_data !== shadow[0])
          fail($sformatf("%s: ID reads %08h", where, result.read_data));
        okays++;
        if (okays == 2)
          return;
      end
      if (rst_n && $realtime > core_release_time + (CLEAR_CYCLES + 64) * clk_period + 4.0 * read_duration + 400.0) begin
        fail($sformatf("%s: no OKAY %0.0f ns after rst_n rose", where, $realtime - core_release_time));
        return;
      end
    end
  endtask

  task automatic randomize_start_state(bit with_filter);
    int address;
    reg_write(ALIGN_ADDRESS, $urandom_range(1, 0) == 1 ? $urandom_range(12, 0) : $urandom());
    reg_write(BASIS_SCALE_ADDRESS, $urandom());
    reg_write(STEP_ADDRESS, $urandom());
    reg_write(SEARCH_LENGTH_ADDRESS, $urandom());
    reg_write(IRQ_ENABLE_ADDRESS, $urandom());
    start_state_words.delete();
    if (with_filter) begin
      repeat (3) begin
        address = $urandom_range(lanes - 1, 0) * 256 + $urandom_range(1, 0) * 8 + $urandom_range(7, 0);
        start_state_words.push_back(address);
        reg_write(coefficient_bus_address(address / 256, address % 256), random_coefficient(2048));
      end
      reg_write(CONTROL_ADDRESS, 32'h1);
    end
    if ($urandom_range(2, 0) == 0)
      reg_write(COMMAND_ADDRESS, 32'h1);
  endtask

  task automatic core_pulse(real assert_time, real length, int strobe_cycle);
    real time_low;
    time_low = clear_of_edges(assert_time);
    wait_until(time_low);
    rst_n = 1'b0;
    trial_core_asserted = 1'b1;
    if (trial_reset_time == 0.0 || $realtime < trial_reset_time)
      trial_reset_time = $realtime;
    wait_until(clear_of_edges(time_low + length));
    rst_n = 1'b1;
    stream_next_edge = clk_edges + strobe_cycle;
  endtask

  // The fabric releases hresetn on an hclk edge; a write goes out in the
  // first cycle after it and a read of the same register in the second.
  task automatic fabric_pulse(real assert_time, real length, bit core_reset_too);
    real time_low;
    logic [31:0] value;
    time_low = clear_of_edges(assert_time);
    wait_until(time_low);
    hresetn = 1'b0;
    if (trial_reset_time == 0.0 || $realtime < trial_reset_time)
      trial_reset_time = $realtime;
    wait_until(time_low + length);
    @(negedge hclk);
    hresetn = 1'b1;
    value = $urandom() & REGISTER_MASK[STEP_INDEX];
    bus.delete();
    bus.push_back(make_transfer(1'b1, STEP_ADDRESS, value));
    bus.push_back(make_transfer(1'b0, STEP_ADDRESS, 32'h0));
    bus_execute(1'b1);
    fabric_step_written = 1'b0;
    for (int position = 0; position < 2; position++) begin
      if (!bus[position].done) begin
        fail($sformatf("the %s in the %s hclk cycle after hresetn rose did not complete",
                       position == 0 ? "write" : "read", position == 0 ? "first" : "second"));
        continue;
      end
      if (position == 0 && bus[0].time_accept > fabric_release_time + hclk_period)
        fail("the address phase in the first hclk cycle after hresetn rose was not taken");
      if (!core_reset_too && bus[position].error)
        fail($sformatf("the %s right after hresetn rose ended with ERROR", position == 0 ? "write" : "read"));
      if (core_reset_too && needs_error(bus[position]) && !bus[position].error)
        fail($sformatf("the %s right after both resets ended with OKAY", position == 0 ? "write" : "read"));
    end
    if (!bus[0].error) begin
      fabric_step_written = 1'b1;
      fabric_step_value = value;
      shadow[STEP_INDEX] = value;
    end
    if (!bus[0].error && !bus[1].error && bus[1].read_data !== value)
      fail($sformatf("STEP written in the first cycle after hresetn rose reads %08h, expected %08h",
                     bus[1].read_data, value));
  endtask

  // How the swept transfers ended: done before the reset, cut by hresetn,
  // ERROR, OKAY across the reset
  int ended_before = 0;
  int ended_aborted = 0;
  int ended_error = 0;
  int ended_across = 0;

  function automatic void count_outcome();
    if (inflight.aborted)
      ended_aborted++;
    else if (inflight.time_done < trial_reset_time)
      ended_before++;
    else if (inflight.error)
      ended_error++;
    else
      ended_across++;
  endfunction

  task automatic check_inflight(int kind, bit write, logic [31:0] previous, logic [31:0] target);
    string what;
    logic [31:0] data;
    if (write)
      what = "write";
    else
      what = "read";
    if (kind == 1 || (kind == 2 && inflight.aborted)) begin
      if (!inflight.aborted) begin
        if (inflight.error)
          fail($sformatf("%s that ended before hresetn fell got ERROR", what));
        else if (write)
          shadow[SEARCH_LENGTH_INDEX] = target;
        else if (inflight.read_data !== previous)
          fail($sformatf("%s that ended before hresetn fell returned %08h, expected %08h", what, inflight.read_data, previous));
      end
      if (kind == 1) begin
        reg_read(SEARCH_LENGTH_ADDRESS, data);
        if (write && inflight.aborted) begin
          if (data !== previous && data !== target)
            fail($sformatf("SEARCH_LENGTH reads %08h after a write cut by hresetn, expected %08h or %08h", data, previous, target));
          shadow[SEARCH_LENGTH_INDEX] = data;
        end
        else if (data !== shadow[SEARCH_LENGTH_INDEX])
          fail($sformatf("SEARCH_LENGTH reads %08h after hresetn, expected %08h", data, shadow[SEARCH_LENGTH_INDEX]));
      end
      return;
    end
    if (inflight.aborted) begin
      fail($sformatf("%s in flight during rst_n did not complete", what));
      return;
    end
    if (inflight.time_done < core_assert_time) begin
      if (inflight.error)
        fail($sformatf("%s that ended before rst_n fell got ERROR", what));
      else if (!write && inflight.read_data !== previous)
        fail($sformatf("%s that ended before rst_n fell returned %08h, expected %08h", what, inflight.read_data, previous));
    end
    else if (needs_error(inflight)) begin
      if (!inflight.error)
        fail($sformatf("%s accepted %0.1f ns after rst_n fell ended with OKAY", what, inflight.time_accept - core_assert_time));
    end
    else if (!inflight.error && !write && inflight.read_data !== previous)
      fail($sformatf("%s across rst_n returned %08h with OKAY, expected %08h", what, inflight.read_data, previous));
  endtask

  task automatic reset_trial(int kind, bit write, bit odd, real offset, bit shortest, int trial);
    logic [31:0] previous;
    logic [31:0] target;
    real start_time;
    real core_length;
    real fabric_length;
    real skew;
    int strobe_cycle;
    string where;
    where = $sformatf("trial %0d (%0s, %0s count, offset %0.1f ns)", trial, direction(write), odd ? "odd" : "even", offset);

    // Random start state
    if (kind != 1)
      randomize_start_state($urandom_range(2, 0) == 0);
    else begin
      if (trial % 4 == 0)
        reg_write(ALIGN_ADDRESS, $urandom_range(15, 0));
      if (trial % 4 == 2)
        reg_write(BASIS_SCALE_ADDRESS, $urandom());
      reg_write(IRQ_ENABLE_ADDRESS, $urandom());
    end
    if ((transfers_since_bridge_reset % 2) != int'(odd))
      reg_expect(ID_ADDRESS, shadow[0]);

    previous = shadow[SEARCH_LENGTH_INDEX];
    do
      target = kind == 1 ? (32'h8000 | 32'($urandom_range(32767, 0))) : 32'($urandom_range(65535, 0));
    while (target == previous);
    core_length = shortest ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + $urandom_range(320, 1);
    fabric_length = shortest ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + $urandom_range(320, 1);
    skew = kind == 2 && $urandom_range(3, 0) != 0 ? real'($urandom_range(200, 0)) - 100.0 : 0.0;
    strobe_cycle = trial % 6 + 1;
    trial_core_asserted = 1'b0;
    trial_reset_time = 0.0;

    @(negedge hclk);
    start_time = $realtime + 2.0 * hclk_period;
    fork
      begin
        repeat (2)
          @(negedge hclk);
        bus.delete();
        bus.push_back(make_transfer(write, SEARCH_LENGTH_ADDRESS, target));
        bus_execute(1'b1);
        inflight = bus[0];
        if (kind == 0) begin
          wait (trial_core_asserted);
          poll_until_ready(where);
        end
      end
      begin
        if (kind == 0)
          core_pulse(start_time + offset, core_length, strobe_cycle);
        else if (kind == 1)
          fabric_pulse(start_time + offset, fabric_length, 1'b0);
        else
          fork
            core_pulse(start_time + offset, core_length, strobe_cycle);
            fabric_pulse(start_time + offset + skew, fabric_length, 1'b1);
          join
      end
    join
    if (kind == 2)
      poll_until_ready(where);
    check_inflight(kind, write, previous, target);
    count_outcome();

    // No register or coefficient changes without a request
    if (kind == 1) begin
      if (trial % 2 == 0)
        expect_shadow_registers();
      else
        reg_expect(STEP_ADDRESS, shadow[STEP_INDEX]);
      reg_expect(STATUS_ADDRESS, 32'h6, 32'h7);
    end
    else begin
      if (fabric_step_written && kind == 2)
        shadow[STEP_INDEX] = fabric_step_value;
      expect_core_reset_values(trial % 4 == 0, 1'b0);
      foreach (start_state_words[position])
        reg_expect(coefficient_bus_address(start_state_words[position] / 256, start_state_words[position] % 256), 32'h0);
      wait_irq(1'b0, "a core reset");
    end
  endtask

  // R1: hresetn alone right after a write-one-to-clear must not replay it
  task automatic fabric_replay_trial(bit odd);
    note($sformatf("hresetn after a write-one-to-clear, %s transfer count", odd ? "odd" : "even"));
    stream_late_extra = 2;
    wait_samples(2);
    wait_core_cycles(40);
    if (((transfers_since_bridge_reset + 1) % 2) != int'(odd))
      reg_expect(ID_ADDRESS, shadow[0]);
    reg_write(IRQ_STATUS_ADDRESS, 32'h4);
    stream_late_extra = 2;
    wait_samples(2);
    wait_core_cycles(40);
    @(negedge hclk);
    fabric_pulse($realtime + 3.0, RESET_MINIMUM_NS, 1'b0);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h4, 32'h4);
  endtask

  task automatic test_resets(int kind);
    real step;
    real duration;
    int trial;
    int planned;
    string names [3] = '{"rst_n alone", "hresetn alone", "both resets"};
    step = 6.0;
    void'($value$plusargs("step_ns=%f", step));
    stream_channels.delete();
    stream_channels.push_back(0);
    stream_channels.push_back(1);
    stream_d_amplitude = 500;
    stream_x_amplitude = 1000;
    stream_txon_mode = kind == 1 ? 2 : 0;
    reference_mode = 1'b1;
    stream_start();
    if (kind == 1) begin
      for (int lane = 0; lane < lanes; lane++)
        for (int word = 0; word < 16; word++)
          reg_write(coefficient_bus_address(lane, word), random_coefficient(1024));
      reg_write(ALIGN_ADDRESS, $urandom_range(15, 0));
      reg_write(BASIS_SCALE_ADDRESS, 32'(($urandom_range(22, 14) << 8) | $urandom_range(22, 14)));
      reg_write(STEP_ADDRESS, $urandom());
      reg_write(SEARCH_LENGTH_ADDRESS, 32'hFFFF);
      reg_write(COMMAND_ADDRESS, 32'h1);
      reg_write(CONTROL_ADDRESS, 32'h1);
    end
    wait_samples(4 * lanes + 4);
    measure_transfer_durations();
    planned = 4 * int'((read_duration + 4.0 * hclk_period) / step + 1.0);
    watchdog_deadline = $realtime + planned * 20000.0 + 400000.0;
    note($sformatf("%s: about %0d trials, assertion swept in %0.1f ns steps", names[kind], planned, step));
    trial = 0;
    for (int odd = 0; odd < 2; odd++)
      for (int write = 0; write < 2; write++) begin
        duration = write ? write_duration : read_duration;
        for (real offset = -2.0 * hclk_period + 3.0; offset <= duration + 2.0 * hclk_period; offset += step) begin
          reset_trial(kind, write, odd, offset, trial % 2 == 0, trial);
          trial++;
        end
      end
    if (kind == 1) begin
      fabric_replay_trial(1'b0);
      fabric_replay_trial(1'b1);
      reg_write(COMMAND_ADDRESS, 32'h2);
      reg_expect(STATUS_ADDRESS, 32'h4, 32'h7);
      reg_expect(SEARCH_RESULT_ADDRESS, 32'h0, 32'h8000_0000);
      reg_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'h1);
    end
    stream_stop();
    wait_core_cycles(64);
    expect_counters("after the reset trials");
    note($sformatf("%s: %0d trials; the transfer ended before the reset %0d times, was cut by hresetn %0d, ended with ERROR %0d, with OKAY across the reset %0d",
                   names[kind], trial, ended_before, ended_aborted, ended_error, ended_across));
    if (kind != 1)
      note($sformatf("strobes in cycles 1 to 8 after rst_n rose: %0d %0d %0d (not accepted), %0d %0d %0d %0d %0d",
                     strobes_after_rise[1], strobes_after_rise[2], strobes_after_rise[3], strobes_after_rise[4],
                     strobes_after_rise[5], strobes_after_rise[6], strobes_after_rise[7], strobes_after_rise[8]));
  endtask
