// Register access, error responses, coefficient memory and the filter path

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ID_ADDRESS, id);
    lanes = int'(id[3:0]);
    if (id[31:4] !== ID_BASE[31:4] || lanes < 2 || lanes > 4) begin
      fail($sformatf("ID reads %08h, expected %08h plus the lane count", id, ID_BASE));
      lanes = 3;
    end
    shadow[0] = ID_BASE + 32'(lanes);
  endtask

  function automatic logic [31:0] register_address(int index);
    return 32'(index * 4);
  endfunction

  function automatic logic [31:0] model_coefficient(int address);
    logic [31:0] value;
    value = coefficient_base[address];
    foreach (coefficient_events[index])
      if (coefficient_events[index].address == address && coefficient_events[index].state == EVENT_DONE)
        value = coefficient_events[index].value;
    return value;
  endfunction

  function automatic logic [31:0] random_coefficient(int amplitude);
    return {16'(random_signed(amplitude)), 16'(random_signed(amplitude))};
  endfunction

  task automatic wait_irq(bit level, string what);
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (ahb_irq === level)
        return;
      @(negedge hclk);
    end
    fail($sformatf("ahb_irq is not %0d 16 hclk cycles after %s", level, what));
  endtask

  // Values that a core reset and the clear after it leave
  task automatic expect_core_reset_values(bit full, bit slip_known);
    reg_expect(CONTROL_ADDRESS, 32'h0);
    reg_expect(SEARCH_LENGTH_ADDRESS, 32'd1024);
    reg_expect(STEP_ADDRESS, 32'h20);
    reg_expect(STATUS_ADDRESS, 32'h4, 32'hF);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h2, slip_known ? 32'h1F : 32'h1B);
    if (!full)
      return;
    reg_expect(ID_ADDRESS, shadow[0]);
    reg_expect(COMMAND_ADDRESS, 32'h0);
    reg_expect(ALIGN_ADDRESS, 32'h0);
    reg_expect(BASIS_SCALE_ADDRESS, 32'h1313);
    reg_expect(SEARCH_RESULT_ADDRESS, 32'h0);
    reg_expect(SEARCH_PEAK_ADDRESS, 32'h0);
    reg_expect(POWER_ADDRESS, 32'h0);
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0);
    reg_expect(SAT_COUNT_ADDRESS, 32'h0);
    if (slip_known)
      reg_expect(SLIP_COUNT_ADDRESS, 32'h0);
  endtask

  task automatic expect_shadow_registers();
    reg_expect(CONTROL_ADDRESS, shadow[CONTROL_INDEX]);
    reg_expect(ALIGN_ADDRESS, shadow[ALIGN_INDEX]);
    reg_expect(BASIS_SCALE_ADDRESS, shadow[BASIS_SCALE_INDEX]);
    reg_expect(STEP_ADDRESS, shadow[STEP_INDEX]);
    reg_expect(SEARCH_LENGTH_ADDRESS, shadow[SEARCH_LENGTH_INDEX]);
    reg_expect(IRQ_ENABLE_ADDRESS, shadow[IRQ_ENABLE_INDEX]);
  endtask

  // SLIP_COUNT and SAT_COUNT hold at their limit
  function automatic int counted(int events);
    return events > COUNTER_LIMIT ? COUNTER_LIMIT : events;
  endfunction

  task automatic expect_counters(string where);
    logic [31:0] data;
    reg_read(SLIP_COUNT_ADDRESS, data);
    if (int'(data) < counted(slips_low) || int'(data) > counted(slips_high))
      fail($sformatf("%s: SLIP_COUNT reads %0d, expected %0d to %0d", where, data, counted(slips_low), counted(slips_high)));
    reg_read(SAT_COUNT_ADDRESS, data);
    if (int'(data) < counted(saturated_low) || int'(data) > counted(saturated_high))
      fail($sformatf("%s: SAT_COUNT reads %0d, expected %0d to %0d", where, data, counted(saturated_low),
                     counted(saturated_high)));
    reg_read(IRQ_STATUS_ADDRESS, data);
    if (slips_low > 0 && !data[2])
      fail($sformatf("%s: IRQ_STATUS.SLIP is clear after %0d slips", where, slips_low));
    if (slips_high == 0 && data[2])
      fail($sformatf("%s: IRQ_STATUS.SLIP is set with no slip", where));
    if (saturated_low > 0 && !data[3])
      fail($sformatf("%s: IRQ_STATUS.OUTPUT_SAT is clear after %0d saturated samples", where, saturated_low));
    if (saturated_high == 0 && data[3])
      fail($sformatf("%s: IRQ_STATUS.OUTPUT_SAT is set with no saturated sample", where));
  endtask

  task automatic test_register_fields();
    logic [31:0] value;
    int read_write [5] = '{ALIGN_INDEX, BASIS_SCALE_INDEX, STEP_INDEX, SEARCH_LENGTH_INDEX, IRQ_ENABLE_INDEX};
    int read_only [7] = '{0, STATUS_INDEX, 8, 9, 10, 13, 14};
    note("register fields");
    foreach (read_write[position]) begin
      reg_write(register_address(read_write[position]), 32'hFFFF_FFFF);
      reg_expect(register_address(read_write[position]), REGISTER_MASK[read_write[position]]);
      // A write reaches only its own register
      foreach (read_write[other])
        if (other != position)
          reg_expect(register_address(read_write[other]), REGISTER_RESET[read_write[other]]);
      reg_expect(CONTROL_ADDRESS, 32'h0);
      value = $urandom();
      reg_write(register_address(read_write[position]), value);
      reg_expect(register_address(read_write[position]), value & REGISTER_MASK[read_write[position]]);
      reg_write(register_address(read_write[position]), REGISTER_RESET[read_write[position]]);
      reg_expect(register_address(read_write[position]), REGISTER_RESET[read_write[position]]);
    end
    reg_write(CONTROL_ADDRESS, 32'hFFFF_FFFC);
    reg_expect(CONTROL_ADDRESS, 32'h0);
    reg_write(CONTROL_ADDRESS, 32'h1);
    reg_expect(CONTROL_ADDRESS, 32'h1);
    reg_write(CONTROL_ADDRESS, 32'h0);

    note("read-only registers ignore writes");
    foreach (read_only[position]) begin
      reg_write(register_address(read_only[position]), $urandom());
      reg_expect(register_address(read_only[position]), read_only[position] == 0 ? shadow[0]
                 : read_only[position] == STATUS_INDEX ? 32'h4 : 32'h0);
    end
    reg_write(COMMAND_ADDRESS, 32'h0);
    reg_expect(COMMAND_ADDRESS, 32'h0);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h2);
  endtask

  task automatic expect_error_transfer(bit write, logic [12:0] address, logic [2:0] size, string what);
    transfer_t result;
    bus.delete();
    bus.push_back(make_transfer(write, address, 32'hFFFF_FFFF));
    bus[0].size = size;
    bus_execute(1'b0);
    result = bus[0];
    if (!result.error)
      fail($sformatf("%s: %s of %04h with size %0d ended with OKAY", what, direction(write), address, size));
  endtask

  task automatic test_error_responses();
    logic [12:0] unmapped [8] = '{13'h03C, 13'h040, 13'h0FC, 13'h100, 13'h400, 13'h800, 13'hFFC, 13'h0FF0};
    logic [2:0] sizes [5] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    logic [31:0] data;
    note("error responses");
    foreach (sizes[position]) begin
      expect_error_transfer(1'b1, CONTROL_ADDRESS, sizes[position], "size");
      expect_error_transfer(1'b0, CONTROL_ADDRESS, sizes[position], "size");
      expect_error_transfer(1'b1, coefficient_bus_address(0, 3), sizes[position], "size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_transfer(1'b1, ALIGN_ADDRESS + 13'(offset), 3'd2, "alignment");
      expect_error_transfer(1'b0, ALIGN_ADDRESS + 13'(offset), 3'd2, "alignment");
      expect_error_transfer(1'b1, coefficient_bus_address(1, 9) + 13'(offset), 3'd2, "alignment");
    end
    foreach (unmapped[position]) begin
      expect_error_transfer(1'b1, unmapped[position], 3'd2, "unmapped");
      expect_error_transfer(1'b0, unmapped[position], 3'd2, "unmapped");
    end
    for (int lane = lanes; lane < 4; lane++) begin
      expect_error_transfer(1'b1, coefficient_bus_address(lane, 0), 3'd2, "lane beyond LANES");
      expect_error_transfer(1'b0, coefficient_bus_address(lane, 255), 3'd2, "lane beyond LANES");
    end
    reg_expect(CONTROL_ADDRESS, 32'h0);
    reg_expect(ALIGN_ADDRESS, 32'h0);
    reg_expect(coefficient_bus_address(0, 3), 32'h0);
    reg_expect(coefficient_bus_address(1, 9), 32'h0);

    note("coefficient access and CLEAR while adapting");
    reg_write(IRQ_STATUS_ADDRESS, 32'h2);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0);
    for (int control = 2; control < 4; control++) begin
      reg_write(CONTROL_ADDRESS, 32'(control));
      reg_write(coefficient_bus_address(0, 17), 32'h1234_5678, 1'b1);
      reg_read(coefficient_bus_address(0, 17), data, 1'b1);
      reg_write(coefficient_bus_address(lanes - 1, 255), 32'h8765_4321, 1'b1);
      reg_write(COMMAND_ADDRESS, 32'h4, 1'b1);
    end
    reg_write(CONTROL_ADDRESS, 32'h1);
    reg_write(coefficient_bus_address(0, 17), 32'h0102_0304);
    reg_expect(coefficient_bus_address(0, 17), 32'h0102_0304);
    reg_write(CONTROL_ADDRESS, 32'h0);
    reg_expect(coefficient_bus_address(lanes - 1, 255), 32'h0);
    wait_core_cycles(CLEAR_CYCLES + 64);
    reg_expect(STATUS_ADDRESS, 32'h4, 32'hF);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0);
    reg_expect(coefficient_bus_address(0, 17), 32'h0102_0304);
  endtask

  // Bus cycles that carry no transfer
  task automatic test_idle_cycles();
    transfer_t result;
    note("IDLE, BUSY, unselected and not-ready cycles");
    bus.delete();
    bus.push_back(make_transfer(1'b1, CONTROL_ADDRESS, 32'h1));
    bus[0].trans = IDLE;
    bus.push_back(make_transfer(1'b1, ALIGN_ADDRESS, 32'h7));
    bus[1].trans = BUSY;
    bus.push_back(make_transfer(1'b1, STEP_ADDRESS, 32'h1F));
    bus[2].select = 1'b0;
    bus.push_back(make_transfer(1'b0, CONTROL_ADDRESS, 32'h0));
    bus[3].trans = BUSY;
    bus_execute(1'b0);
    foreach (bus[position])
      if (!bus[position].done || bus[position].error)
        fail($sformatf("bus cycle %0d without a transfer did not end with OKAY", position));

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = IRQ_ENABLE_ADDRESS;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hready_held_low = 1'b1;
    @(negedge hclk);
    drive_idle();
    ahb_hwdata = 32'h1F;
    hready_held_low = 1'b0;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("the slave took an address phase while hready was low");
    repeat (2)
      @(negedge hclk);
    reg_expect(CONTROL_ADDRESS, 32'h0);
    reg_expect(ALIGN_ADDRESS, 32'h0);
    reg_expect(STEP_ADDRESS, 32'h20);
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  task automatic test_pipelined_transfers();
    logic [31:0] step;
    note("back-to-back transfers");
    step = $urandom() & REGISTER_MASK[STEP_INDEX];
    bus.delete();
    bus.push_back(make_transfer(1'b1, ALIGN_ADDRESS, 32'h155));
    bus.push_back(make_transfer(1'b0, ALIGN_ADDRESS, 32'h0));
    bus.push_back(make_transfer(1'b1, STEP_ADDRESS, step));
    bus.push_back(make_transfer(1'b0, STEP_ADDRESS, 32'h0));
    bus.push_back(make_transfer(1'b0, 13'h040, 32'h0));
    bus.push_back(make_transfer(1'b0, ID_ADDRESS, 32'h0));
    bus.push_back(make_transfer(1'b1, ALIGN_ADDRESS + 13'h2, 32'h0));
    bus.push_back(make_transfer(1'b1, ALIGN_ADDRESS, 32'h0AA));
    bus.push_back(make_transfer(1'b0, ALIGN_ADDRESS, 32'h0));
    bus_execute(1'b0);
    if (bus[0].error || bus[2].error || bus[7].error)
      fail("a back-to-back write ended with ERROR");
    if (bus[1].error || bus[1].read_data !== 32'h155)
      fail($sformatf("read after write in its data phase gives %08h", bus[1].read_data));
    if (bus[3].error || bus[3].read_data !== step)
      fail($sformatf("STEP read after write gives %08h, expected %08h", bus[3].read_data, step));
    if (!bus[4].error || !bus[6].error)
      fail("an unmapped or misaligned transfer among back-to-back transfers ended with OKAY");
    if (bus[5].error || bus[5].read_data !== shadow[0])
      fail("the ID read after an ERROR response failed");
    if (bus[8].error || bus[8].read_data !== 32'h0AA)
      fail($sformatf("ALIGN reads %08h after a misaligned write", bus[8].read_data));

    cancel_after_error = 1'b1;
    bus.delete();
    bus.push_back(make_transfer(1'b0, 13'h044, 32'h0));
    bus.push_back(make_transfer(1'b1, ALIGN_ADDRESS, 32'h3FF));
    bus.push_back(make_transfer(1'b0, ALIGN_ADDRESS, 32'h0));
    bus_execute(1'b0);
    cancel_after_error = 1'b0;
    if (!bus[0].error || !bus[1].cancelled || bus[2].error || bus[2].read_data !== 32'h0AA)
      fail("a transfer cancelled after the first ERROR cycle had an effect");
    reg_write(ALIGN_ADDRESS, 32'h0);
    reg_write(STEP_ADDRESS, 32'h20);
  endtask

  task automatic test_interrupts_and_clear();
    logic [31:0] data;
    int polls;
    note("IRQ_STATUS write-one-to-clear, interrupt and commanded clear");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    wait_irq(1'b0, "enabling a clear bit");
    reg_write(COMMAND_ADDRESS, 32'h4);
    reg_read(STATUS_ADDRESS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS reads %08h just after COMMAND.CLEAR", data));
    reg_read(coefficient_bus_address(0, 17), data, 1'b1);
    reg_write(coefficient_bus_address(0, 18), 32'h1111_2222, 1'b1);
    reg_write(COMMAND_ADDRESS, 32'h4, 1'b1);
    polls = 0;
    do begin
      reg_read(STATUS_ADDRESS, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 200);
    if (data[0] !== 1'b0)
      fail("STATUS.CLEAR_BUSY stays set");
    wait_irq(1'b1, "the end of a commanded clear");
    reg_expect(IRQ_STATUS_ADDRESS, 32'h2);
    reg_expect(coefficient_bus_address(0, 17), 32'h0);
    reg_expect(coefficient_bus_address(0, 18), 32'h0);
    foreach (coefficient_base[address])
      coefficient_base[address] = '0;
    coefficient_events.delete();
    reg_write(IRQ_STATUS_ADDRESS, 32'h1D);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h2);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    wait_irq(1'b0, "disabling the interrupt");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    wait_irq(1'b1, "enabling a set bit");
    reg_write(IRQ_STATUS_ADDRESS, 32'h2);
    wait_irq(1'b0, "clearing the bit");
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  task automatic test_search_controls();
    note("search start, restart and abort");
    reg_write(COMMAND_ADDRESS, 32'h2);
    reg_expect(STATUS_ADDRESS, 32'h4, 32'hF);
    reg_write(COMMAND_ADDRESS, 32'h1);
    reg_expect(STATUS_ADDRESS, 32'h6, 32'h7);
    reg_write(COMMAND_ADDRESS, 32'h1);
    reg_expect(STATUS_ADDRESS, 32'h6, 32'h7);
    reg_write(COMMAND_ADDRESS, 32'h2);
    reg_expect(STATUS_ADDRESS, 32'h4, 32'h7);
    wait_core_cycles(64);
    reg_expect(SEARCH_RESULT_ADDRESS, 32'h0, 32'h8000_0000);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'h1);
  endtask

  task automatic test_slips();
    note("late and early strobes");
    stream_d_amplitude = 511;
    stream_x_amplitude = 2047;
    stream_txon_mode = 2;
    reference_mode = 1'b1;
    stream_start();
    wait_samples(10);
    stream_late_extra = 5;
    wait_samples(6);
    stream_early_request = 1'b1;
    wait_samples(6);
    stream_late_extra = 1;
    wait_samples(4);
    stream_stop();
    wait_core_cycles(64);
    expect_counters("after late and early strobes");
    stream_start();
    wait_samples(4);
    stream_stop();
    wait_core_cycles(64);
    expect_counters("after a pause");
  endtask

  // R3: with the canceller off after a core reset the clear still runs, and
  // firmware reaches every word.
  int pattern_profiles [4] = '{0, 1, 2, 31};

  task automatic test_coefficient_memory();
    logic [31:0] data;
    real assert_time;
    note("core reset with the canceller off, clear and coefficient patterns");
    reg_write(CONTROL_ADDRESS, 32'h0);
    stream_stop();
    assert_time = clear_of_edges($realtime + 3.0);
    wait_until(assert_time);
    rst_n = 1'b0;
    wait_until(clear_of_edges(assert_time + RESET_MINIMUM_NS));
    rst_n = 1'b1;
    wait_core_ready();
    for (int lane = 0; lane < lanes; lane++)
      for (int word = 0; word < 256; word++) begin
        reg_read(coefficient_bus_address(lane, word), data);
        if (data !== 32'h0)
          fail($sformatf("coefficient lane %0d word %0d reads %08h after the clear", lane, word, data));
      end
    foreach (pattern_profiles[position])
      for (int lane = 0; lane < lanes; lane++)
        for (int k = 0; k < 8; k++)
          reg_write(coefficient_bus_address(lane, pattern_profiles[position] * 8 + k), random_coefficient(1024));
    for (int lane = 0; lane < lanes; lane++)
      for (int word = 0; word < 40; word++)
        reg_expect(coefficient_bus_address(lane, word), model_coefficient(lane * 256 + word));
    for (int lane = 0; lane < lanes; lane++)
      for (int word = 248; word < 256; word++)
        reg_expect(coefficient_bus_address(lane, word), model_coefficient(lane * 256 + word));
  endtask

  // Filter path against the bench's reference, with registers written while
  // the stream runs
  task automatic test_filter_path();
    logic [31:0] data;
    int address;
    note("filter path with four profiles");
    stream_channels.delete();
    foreach (pattern_profiles[position])
      stream_channels.push_back(pattern_profiles[position]);
    stream_d_amplitude = 400;
    stream_x_amplitude = 1000;
    stream_txon_mode = 2;
    reg_write(ALIGN_ADDRESS, $urandom_range(6, 0));
    reg_write(BASIS_SCALE_ADDRESS, 32'(($urandom_range(22, 14) << 8) | $urandom_range(22, 14)));
    reference_mode = 1'b1;
    stream_start();
    wait_samples(4 * lanes + 4);
    reg_write(CONTROL_ADDRESS, 32'h1);
    wait_samples(4 * lanes + 40);
    reg_write(ALIGN_ADDRESS, $urandom_range(40, 7));
    wait_samples(4 * lanes + 8);
    reg_write(BASIS_SCALE_ADDRESS, 32'(($urandom_range(24, 12) << 8) | $urandom_range(24, 12)));
    wait_samples(4 * lanes + 8);
    note("coefficient reads while the filter runs");
    foreach (pattern_profiles[position])
      for (int lane = 0; lane < lanes; lane++)
        for (int k = 0; k < 8; k += 3) begin
          address = lane * 256 + pattern_profiles[position] * 8 + k;
          reg_expect(coefficient_bus_address(lane, pattern_profiles[position] * 8 + k), model_coefficient(address));
        end
    reg_write(CONTROL_ADDRESS, 32'h0);
    wait_samples(4 * lanes + 8);
    reg_write(CONTROL_ADDRESS, 32'h1);
    wait_samples(4 * lanes + 8);
    reg_write(ALIGN_ADDRESS, 32'h0);
    wait_samples(4 * lanes + 8);
  endtask

  // R5: each active word written in each slot phase while the filter runs
  task automatic test_running_coefficient_writes();
    logic [31:0] value;
    logic [31:0] previous;
    int address;
    int lane;
    note("coefficient writes in every slot phase while the filter runs");
    stream_channels.delete();
    stream_channels.push_back(0);
    wait_samples(4 * lanes + 4);
    for (int pass = 0; pass < 2; pass++) begin
      lane = pass == 0 ? 0 : lanes - 1;
      for (int k = 0; k < 8; k++)
        for (int phase = 0; phase < 8; phase++) begin
          address = lane * 256 + k;
          previous = model_coefficient(address);
          do
            value = random_coefficient(1024);
          while (value[15:0] == previous[15:0] || value[31:16] == previous[31:16]);
          @(sample_accepted);
          repeat (phase)
            @(negedge clk);
          reg_write(coefficient_bus_address(lane, k), value);
          wait_samples(3);
        end
      for (int k = 0; k < 8; k++)
        reg_expect(coefficient_bus_address(lane, k), model_coefficient(lane * 256 + k));
    end
    wait_samples(4);
    stream_stop();
    wait_core_cycles(64);
    expect_counters("after the filter runs");
    reg_write(CONTROL_ADDRESS, 32'h0);
  endtask

  // Both event counters run past their limit. A full-scale linear coefficient and a
  // reference of at least 1024 in each part saturate every cleaned sample, and an early
  // strobe in every slot adds one slip per sample.
  task automatic test_counter_limits();
    logic [31:0] data;
    int polls;
    note("SLIP_COUNT and SAT_COUNT at their limit");
    reg_write(COMMAND_ADDRESS, 32'h4);
    polls = 0;
    do begin
      reg_read(STATUS_ADDRESS, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 200);
    if (data[0] !== 1'b0)
      fail("STATUS.CLEAR_BUSY stays set");
    foreach (coefficient_base[address])
      coefficient_base[address] = '0;
    coefficient_events.delete();
    reg_write(coefficient_bus_address(0, 0), 32'h0000_7FFF);
    reg_write(CONTROL_ADDRESS, 32'h1);

    stream_channels.delete();
    stream_channels.push_back(0);
    stream_d_amplitude = 511;
    stream_x_amplitude = 2047;
    stream_x_least = 1024;
    stream_txon_mode = 1;
    watchdog_deadline = $realtime + (COUNTER_LIMIT + 4000) * 8.0 * clk_period + 1.0e6;
    for (int pass = 0; pass < 2; pass++) begin
      stream_start();
      while (pass == 0 ? saturated_low < COUNTER_LIMIT - 16
                       : saturated_low <= COUNTER_LIMIT + 16 || slips_low <= COUNTER_LIMIT + 16) begin
        @(sample_accepted);
        stream_early_request = 1'b1;
      end
      stream_stop();
      wait_core_cycles(64);
      expect_counters(pass == 0 ? "just below the counter limit" : "past the counter limit");
    end
    stream_early_request = 1'b0;
    stream_x_least = 0;
    reg_write(CONTROL_ADDRESS, 32'h0);
  endtask

  task automatic test_registers();
    watchdog_deadline = 3.0e6;
    expect_core_reset_values(1'b1, 1'b1);
    test_register_fields();
    test_error_responses();
    test_idle_cycles();
    test_pipelined_transfers();
    test_interrupts_and_clear();
    test_search_controls();
    test_slips();
    test_coefficient_memory();
    test_filter_path();
    test_running_coefficient_writes();
    test_counter_limits();
  endtask
