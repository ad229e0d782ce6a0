`timescale 1ns/1ps
// Self-checking top-level testbench of the canceller
module canceller_tb;
  import canceller_reference::*;

  // Register map
  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] CONTROL_ADDRESS = 13'h004;
  localparam logic [12:0] COMMAND_ADDRESS = 13'h008;
  localparam logic [12:0] STATUS_ADDRESS = 13'h00C;
  localparam logic [12:0] ALIGN_ADDRESS = 13'h010;
  localparam logic [12:0] BASIS_SCALE_ADDRESS = 13'h014;
  localparam logic [12:0] STEP_ADDRESS = 13'h018;
  localparam logic [12:0] SEARCH_LENGTH_ADDRESS = 13'h01C;
  localparam logic [12:0] SEARCH_RESULT_ADDRESS = 13'h020;
  localparam logic [12:0] SEARCH_PEAK_ADDRESS = 13'h024;
  localparam logic [12:0] POWER_ADDRESS = 13'h028;
  localparam logic [12:0] IRQ_STATUS_ADDRESS = 13'h02C;
  localparam logic [12:0] IRQ_ENABLE_ADDRESS = 13'h030;
  localparam logic [12:0] SLIP_COUNT_ADDRESS = 13'h034;
  localparam logic [12:0] SAT_COUNT_ADDRESS = 13'h038;
  localparam logic [12:0] COEFFICIENT_ADDRESS = 13'h1000;
  localparam logic [31:0] ID_BASE = 32'h1CA0_0100;
  localparam int REGISTER_COUNT = 15;
  localparam int CONTROL_INDEX = 1;
  localparam int STATUS_INDEX = 3;
  localparam int ALIGN_INDEX = 4;
  localparam int BASIS_SCALE_INDEX = 5;
  localparam int STEP_INDEX = 6;
  localparam int SEARCH_LENGTH_INDEX = 7;
  localparam int IRQ_STATUS_INDEX = 11;
  localparam int IRQ_ENABLE_INDEX = 12;
  localparam logic [31:0] REGISTER_MASK [REGISTER_COUNT] = '{
    32'hFFFF_FFFF, 32'h0000_0003, 32'h0000_0000, 32'h0000_000F, 32'h0000_07FF,
    32'h0000_1F1F, 32'h1F1F_1FFF, 32'h0000_FFFF, 32'h8000_07FF, 32'h0007_FFFF,
    32'h00FF_FFFF, 32'h0000_001F, 32'h0000_001F, 32'h0000_FFFF, 32'h0000_FFFF};
  localparam logic [31:0] REGISTER_RESET [REGISTER_COUNT] = '{
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0000_1313, 32'h0000_0020, 32'd1024,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam bit REGISTER_READ_WRITE [REGISTER_COUNT] = '{
    1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam real RESET_MINIMUM_NS = 160.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int COUNTER_LIMIT = 65535;

  // Design under test
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic gnss_valid = 1'b0;
  logic [9:0] gnss_i = '0;
  logic [9:0] gnss_q = '0;
  logic ref_valid = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic ref_txon = 1'b0;
  logic [4:0] ref_channel = '0;
  logic clean_valid;
  logic [11:0] clean_i;
  logic [11:0] clean_q;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // A single slave on the bus sees its own ready, unless the bench holds it low
  logic hready_held_low = 1'b0;
  assign ahb_hready = hready_held_low ? 1'b0 : ahb_hreadyout;

  canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .gnss_valid(gnss_valid),
    .gnss_i(gnss_i),
    .gnss_q(gnss_q),
    .ref_valid(ref_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .ref_txon(ref_txon),
    .ref_channel(ref_channel),
    .clean_valid(clean_valid),
    .clean_i(clean_i),
    .clean_q(clean_q),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings and verdict
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real clk_period = 12.218;
  real hclk_period = 20.0;
  longint clk_half_ps = 6109;
  longint clk_offset_ps = 0;
  longint hclk_offset_ps = 0;
  int lanes = 3;
  int errors = 0;
  int unchecked_samples = 0;
  int checked_samples = 0;
  bit clocks_configured = 1'b0;
  real watchdog_deadline = 2.5e6;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Clocks
  longint clk_edges = 0;
  longint hclk_edges = 0;

  initial begin : core_clock
    wait (clocks_configured);
    #(clk_offset_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_half_ps / 1000.0);
      clk = 1'b0;
      #(clk_half_ps / 1000.0);
    end
  end

  initial begin : fabric_clock
    wait (clocks_configured);
    #(hclk_offset_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  always @(posedge hclk)
    hclk_edges = hclk_edges + 1;

  function automatic bit near_edge(longint time_ps, longint offset_ps, longint half_ps);
    longint phase;
    phase = (time_ps - offset_ps) % half_ps;
    if (phase < 0)
      phase += half_ps;
    return phase < 150 || phase > half_ps - 150;
  endfunction

  // Asynchronous events are kept 0.15 ns clear of every clock edge, so that no
  // sampling edge sees them in the same time step.
  function automatic real clear_of_edges(real time_ns);
    longint time_ps;
    time_ps = longint'(time_ns * 1000.0);
    repeat (8) begin
      if (near_edge(time_ps, clk_offset_ps, clk_half_ps) || near_edge(time_ps, hclk_offset_ps, 10000))
        time_ps += 200;
    end
    return time_ps / 1000.0;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // Resets as seen by the bench
  longint core_rise_edge = -1000;
  real core_assert_time = 0.0;
  real core_release_time = 0.0;
  real fabric_assert_time = 0.0;
  real fabric_release_time = 0.0;
  int core_resets = 0;
  bit core_reset_acted = 1'b0;
  bit fabric_reset_acted = 1'b0;
  int transfers_since_bridge_reset = 0;

  // Reference model state
  typedef struct {
    int i;
    int q;
    bit txon;
    int channel;
  } ring_word_t;

  typedef struct {
    longint strobe_edge;
    int d_i;
    int d_q;
    int word;
    int epoch;
    int choice;
    int expect_index;
    bit continuous;
  } sample_t;

  typedef struct {
    bit enable;
    int align;
    int s3;
    int s5;
  } config_t;

  typedef struct {
    int id;
    int index;
    logic [31:0] value;
    longint edge_start;
    longint edge_done;
    int state;
  } register_event_t;

  typedef struct {
    int id;
    int address;
    logic [31:0] value;
    longint edge_start;
    longint edge_done;
    int state;
  } coefficient_event_t;

  localparam int EVENT_PENDING = 0;
  localparam int EVENT_DONE = 1;
  localparam int EVENT_FAILED = 2;

  ring_word_t ring[$];
  sample_t samples[$];
  int pending_outputs[$];
  int epoch = 0;
  int epoch_first_sample = 0;
  bit have_accepted = 1'b0;
  longint last_accepted_edge = 0;
  bit resumed_after_pause = 1'b1;
  int accepted_count = 0;
  int slips_low = 0;
  int slips_high = 0;
  int saturated_low = 0;
  int saturated_high = 0;
  bit reference_mode = 1'b0;
  bit case_mode = 1'b0;

  logic [31:0] shadow [REGISTER_COUNT];
  logic [31:0] config_base [REGISTER_COUNT];
  register_event_t register_events[$];
  logic [31:0] coefficient_base [1024];
  coefficient_event_t coefficient_events[$];
  int next_event_id = 1;

  function automatic void reset_model();
    foreach (shadow[index]) begin
      shadow[index] = REGISTER_RESET[index];
      config_base[index] = REGISTER_RESET[index];
    end
    shadow[0] = ID_BASE + 32'(lanes);
    register_events.delete();
    coefficient_events.delete();
    foreach (coefficient_base[address])
      coefficient_base[address] = '0;
    ring.delete();
    epoch++;
    epoch_first_sample = samples.size();
    have_accepted = 1'b0;
    saturated_low = 0;
    saturated_high = 0;
    slips_low = 0;
    slips_high = 0;
  endfunction

  always @(negedge rst_n) begin
    core_assert_time = $realtime;
    core_resets++;
    pending_outputs.delete();
    reset_model();
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    core_rise_edge = clk_edges;
  end

  always @(negedge hresetn)
    fabric_assert_time = $realtime;

  always @(posedge hresetn)
    fabric_release_time = $realtime;

  always @(negedge rst_n or negedge hresetn)
    transfers_since_bridge_reset = 0;

  // Strobe acceptance, as the interface specification defines it
  event sample_accepted;

  // Strobes seen in cycles 1 to 8 after rst_n rose
  int strobes_after_rise [1:8] = '{default: 0};

  function automatic void observe_strobe();
    ring_word_t word;
    sample_t sample;
    longint spacing;
    if (rst_n && gnss_valid && clk_edges - core_rise_edge >= 1 && clk_edges - core_rise_edge <= 8)
      strobes_after_rise[int'(clk_edges - core_rise_edge)]++;
    if (!rst_n || clk_edges - core_rise_edge <= 3)
      return;
    if (ref_valid) begin
      word.i = int'($signed(ref_i));
      word.q = int'($signed(ref_q));
      word.txon = ref_txon;
      word.channel = int'(ref_channel);
      ring.push_back(word);
    end
    if (!gnss_valid)
      return;
    spacing = clk_edges - last_accepted_edge;
    if (have_accepted && spacing < 8) begin
      slips_low++;
      slips_high++;
      return;
    end
    if (!have_accepted)
      slips_high++;
    else if (spacing != 8) begin
      slips_low++;
      slips_high++;
    end
    sample.strobe_edge = clk_edges;
    sample.d_i = int'($signed(gnss_i));
    sample.d_q = int'($signed(gnss_q));
    sample.word = ring.size() - 1;
    sample.epoch = epoch;
    sample.choice = -1;
    sample.expect_index = accepted_count;
    sample.continuous = have_accepted && spacing == 8 && !resumed_after_pause;
    samples.push_back(sample);
    pending_outputs.push_back(samples.size() - 1);
    accepted_count++;
    have_accepted = 1'b1;
    resumed_after_pause = 1'b0;
    last_accepted_edge = clk_edges;
    -> sample_accepted;
  endfunction

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (gnss_valid || ref_valid)
      observe_strobe();
  end

  // Sample stream for the bench's own runs
  bit stream_on = 1'b0;
  longint stream_next_edge = 0;
  longint stream_early_edge = -1;
  int stream_late_extra = 0;
  bit stream_early_request = 1'b0;
  int stream_d_amplitude = 400;
  int stream_x_amplitude = 1000;
  int stream_x_least = 0;
  int stream_txon_mode = 1;
  int stream_channels[$];

  function automatic int random_signed(int amplitude);
    return int'($urandom_range(2 * amplitude, 0)) - amplitude;
  endfunction

  // With a least magnitude set, each part keeps at least that size and takes a random sign
  function automatic int random_reference();
    int magnitude;
    if (stream_x_least == 0)
      return random_signed(stream_x_amplitude);
    magnitude = int'($urandom_range(stream_x_amplitude, stream_x_least));
    return $urandom_range(1, 0) == 1 ? -magnitude : magnitude;
  endfunction

  always @(negedge clk) begin
    longint sample_edge;
    if (stream_on) begin
      sample_edge = clk_edges + 1;
      if (sample_edge >= stream_next_edge || sample_edge == stream_early_edge) begin
        gnss_valid = 1'b1;
        ref_valid = 1'b1;
        gnss_i = 10'(random_signed(stream_d_amplitude));
        gnss_q = 10'(random_signed(stream_d_amplitude));
        ref_i = 12'(random_reference());
        ref_q = 12'(random_reference());
        ref_txon = stream_txon_mode == 2 ? 1'($urandom_range(1, 0)) : 1'(stream_txon_mode);
        ref_channel = stream_channels.size() == 0 ? 5'd0
                      : 5'(stream_channels[$urandom_range(stream_channels.size() - 1, 0)]);
        if (sample_edge >= stream_next_edge) begin
          stream_next_edge = sample_edge + 8 + stream_late_extra;
          stream_late_extra = 0;
          if (stream_early_request) begin
            stream_early_edge = sample_edge + 3;
            stream_early_request = 1'b0;
          end
        end
      end
      else begin
        gnss_valid = 1'b0;
        ref_valid = 1'b0;
      end
    end
  end

  task automatic stream_start();
    @(negedge clk);
    stream_next_edge = clk_edges + 1;
    stream_early_edge = -1;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    @(negedge clk);
    gnss_valid = 1'b0;
    ref_valid = 1'b0;
  endtask

  task automatic wait_samples(int count);
    repeat (count)
      @(sample_accepted);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Register writes that change the filter path, with their timing
  function automatic int register_event_begin(int index, logic [31:0] value);
    register_event_t entry;
    entry.id = next_event_id++;
    entry.index = index;
    entry.value = value;
    entry.edge_start = clk_edges;
    entry.edge_done = NEVER;
    entry.state = EVENT_PENDING;
    register_events.push_back(entry);
    return entry.id;
  endfunction

  function automatic int coefficient_event_begin(int address, logic [31:0] value);
    coefficient_event_t entry;
    entry.id = next_event_id++;
    entry.address = address;
    entry.value = value;
    entry.edge_start = clk_edges;
    entry.edge_done = NEVER;
    entry.state = EVENT_PENDING;
    coefficient_events.push_back(entry);
    return entry.id;
  endfunction

  function automatic void event_end(int id, bit failed);
    foreach (register_events[index])
      if (register_events[index].id == id) begin
        register_events[index].edge_done = clk_edges;
        register_events[index].state = failed ? EVENT_FAILED : EVENT_DONE;
      end
    foreach (coefficient_events[index])
      if (coefficient_events[index].id == id) begin
        coefficient_events[index].edge_done = clk_edges;
        coefficient_events[index].state = failed ? EVENT_FAILED : EVENT_DONE;
      end
  endfunction

  function automatic config_t config_of(logic [31:0] control, logic [31:0] align, logic [31:0] scale);
    config_t settings;
    settings.enable = control[0];
    settings.align = int'(align[10:0]);
    settings.s3 = int'(scale[4:0]);
    settings.s5 = int'(scale[12:8]);
    return settings;
  endfunction

  // A write is used by every slot that starts after its response, and by no
  // slot that ended before its address phase; the slots in between may use
  // either value. Returns 0 when the settings are known, 1 with two
  // candidates, 2 when more than one write is open.
  function automatic int config_variants(longint at_edge, output config_t old_settings, output config_t new_settings);
    logic [31:0] old_values [3];
    logic [31:0] new_values [3];
    int open_writes;
    int slot;
    old_values[0] = config_base[CONTROL_INDEX];
    old_values[1] = config_base[ALIGN_INDEX];
    old_values[2] = config_base[BASIS_SCALE_INDEX];
    new_values = old_values;
    open_writes = 0;
    foreach (register_events[index]) begin
      if (register_events[index].state == EVENT_FAILED)
        continue;
      slot = register_events[index].index == CONTROL_INDEX ? 0
             : register_events[index].index == ALIGN_INDEX ? 1 : 2;
      if (at_edge >= register_events[index].edge_done + 2) begin
        old_values[slot] = register_events[index].value;
        new_values[slot] = register_events[index].value;
      end
      else if (at_edge + 9 <= register_events[index].edge_start)
        break;
      else begin
        new_values[slot] = register_events[index].value;
        open_writes++;
      end
    end
    old_settings = config_of(old_values[0], old_values[1], old_values[2]);
    new_settings = config_of(new_values[0], new_values[1], new_values[2]);
    return open_writes > 1 ? 2 : open_writes;
  endfunction

  // A coefficient read that starts after the write's response returns the new
  // word, one that ended before the address phase the old word, and one in
  // between either word. The read of word k is in cycle 16 + k.
  function automatic int coefficient_at(int address, longint read_edge, output logic [31:0] value, output logic [31:0] alternative);
    int open_writes;
    value = coefficient_base[address];
    alternative = value;
    open_writes = 0;
    foreach (coefficient_events[index]) begin
      if (coefficient_events[index].address != address || coefficient_events[index].state == EVENT_FAILED)
        continue;
      if (read_edge >= coefficient_events[index].edge_done + 3) begin
        value = coefficient_events[index].value;
        alternative = value;
      end
      else if (read_edge + 3 <= coefficient_events[index].edge_start)
        break;
      else begin
        alternative = coefficient_events[index].value;
        open_writes++;
        break;
      end
    end
    return open_writes;
  endfunction

  function automatic void fold_events(longint oldest_edge);
    while (register_events.size() > 0) begin
      if (register_events[0].state == EVENT_FAILED)
        void'(register_events.pop_front());
      else if (register_events[0].state == EVENT_DONE && register_events[0].edge_done + 2 <= oldest_edge) begin
        config_base[register_events[0].index] = register_events[0].value;
        void'(register_events.pop_front());
      end
      else
        break;
    end
    while (coefficient_events.size() > 0) begin
      if (coefficient_events[0].state == EVENT_FAILED)
        void'(coefficient_events.pop_front());
      else if (coefficient_events[0].state == EVENT_DONE && coefficient_events[0].edge_done + 3 <= oldest_edge) begin
        coefficient_base[coefficient_events[0].address] = coefficient_events[0].value;
        void'(coefficient_events.pop_front());
      end
      else
        break;
    end
  endfunction

  int open_samples[$];
  int open_combination;

  function automatic int choice_of(int index);
    if (samples[index].choice >= 0)
      return samples[index].choice;
    foreach (open_samples[position])
      if (open_samples[position] == index)
        return (open_combination >> position) & 1;
    return 0;
  endfunction

  function automatic config_t sample_config(int index);
    config_t old_settings;
    config_t new_settings;
    void'(config_variants(samples[index].strobe_edge, old_settings, new_settings));
    return choice_of(index) == 1 ? new_settings : old_settings;
  endfunction

  function automatic ring_word_t aligned_word(int index, int align);
    ring_word_t word;
    int position;
    word.i = 0;
    word.q = 0;
    word.txon = 1'b0;
    word.channel = 0;
    position = samples[index].word - align;
    if (samples[index].word < 0 || position < 0 || position >= ring.size())
      return word;
    return ring[position];
  endfunction

  // Cleaned sample of sample n under the open choices; a second candidate
  // comes from a coefficient word under write. Returns the candidate count,
  // or 0 when more than one word is open.
  function automatic int evaluate_sample(int index, output longint out_i [2], output longint out_q [2], output bit saturated [2]);
    config_t settings;
    config_t tap_settings;
    ring_word_t word;
    basis_t basis;
    logic [31:0] value;
    logic [31:0] alternative;
    longint y_i;
    longint y_q;
    longint delta_i;
    longint delta_q;
    longint basis_i;
    longint basis_q;
    longint d_i;
    longint d_q;
    longint e_i;
    longint e_q;
    bit has_alternative;
    int lane;
    int k;
    int tap;
    int profile;
    int candidates;
    settings = sample_config(index);
    d_i = samples[index].d_i;
    d_q = samples[index].d_q;
    y_i = 0;
    y_q = 0;
    delta_i = 0;
    delta_q = 0;
    has_alternative = 1'b0;
    if (settings.enable) begin
      word = aligned_word(index, settings.align);
      profile = word.channel;
      for (int j = 0; j < 8 * lanes; j++) begin
        lane = j / 8;
        k = j % 8;
        tap = j < 4 * lanes ? j : j < 6 * lanes ? j - 4 * lanes : j - 6 * lanes;
        if (coefficient_at(lane * 256 + profile * 8 + k, samples[index].strobe_edge + 16 + k, value, alternative) > 0) begin
          if (has_alternative)
            return 0;
          has_alternative = 1'b1;
        end
        tap_settings = sample_config(index - tap);
        word = aligned_word(index - tap, tap_settings.align);
        basis = form_basis(word.i, word.q, tap_settings.s3, tap_settings.s5);
        if (j < 4 * lanes) begin
          basis_i = basis.linear_i;
          basis_q = basis.linear_q;
        end
        else if (j < 6 * lanes) begin
          basis_i = basis.third_i;
          basis_q = basis.third_q;
        end
        else begin
          basis_i = basis.fifth_i;
          basis_q = basis.fifth_q;
        end
        y_i += coefficient_i(value) * basis_i - coefficient_q(value) * basis_q;
        y_q += coefficient_i(value) * basis_q + coefficient_q(value) * basis_i;
        if (alternative != value) begin
          delta_i = (coefficient_i(alternative) - coefficient_i(value)) * basis_i
                    - (coefficient_q(alternative) - coefficient_q(value)) * basis_q;
          delta_q = (coefficient_i(alternative) - coefficient_i(value)) * basis_q
                    + (coefficient_q(alternative) - coefficient_q(value)) * basis_i;
        end
      end
    end
    candidates = has_alternative ? 2 : 1;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      e_i = 4 * d_i - round_shift(y_i + (candidate == 1 ? delta_i : 0), 17);
      e_q = 4 * d_q - round_shift(y_q + (candidate == 1 ? delta_q : 0), 17);
      saturated[candidate] = saturates(e_i, 12) || saturates(e_q, 12);
      out_i[candidate] = saturate(e_i, 12);
      out_q[candidate] = saturate(e_q, 12);
    end
    return candidates;
  endfunction

  function automatic void check_reference(int index, int got_i, int got_q);
    config_t old_settings;
    config_t new_settings;
    int kind;
    int candidates;
    int match_count;
    int agreed_ones;
    int agreed_zeros;
    bit all_saturated;
    bit any_saturated;
    longint out_i [2];
    longint out_q [2];
    bit saturated [2];
    longint first_i;
    longint first_q;
    kind = config_variants(samples[index].strobe_edge, old_settings, new_settings);
    if (kind == 2 && !old_settings.enable && !new_settings.enable) begin
      if (got_i != 4 * samples[index].d_i || got_q != 4 * samples[index].d_q)
        fail($sformatf("sample %0d (strobe at cycle %0d) with the canceller off: cleaned (%0d, %0d), expected (%0d, %0d).",
                       index, samples[index].strobe_edge, got_i, got_q, 4 * samples[index].d_i, 4 * samples[index].d_q));
      checked_samples++;
      return;
    end
    if (kind == 2) begin
      unchecked_samples++;
      saturated_high++;
      return;
    end
    open_samples.delete();
    if (old_settings.enable || new_settings.enable) begin
      if (index - (4 * lanes - 1) < epoch_first_sample) begin
        unchecked_samples++;
        saturated_high++;
        return;
      end
      for (int tap = 0; tap < 4 * lanes; tap++) begin
        if (samples[index - tap].choice >= 0)
          continue;
        kind = config_variants(samples[index - tap].strobe_edge, old_settings, new_settings);
        if (kind == 2) begin
          unchecked_samples++;
          saturated_high++;
          return;
        end
        if (kind == 1)
          open_samples.push_back(index - tap);
      end
    end
    else if (kind == 1)
      open_samples.push_back(index);
    if (open_samples.size() > 4) begin
      unchecked_samples++;
      saturated_high++;
      return;
    end
    match_count = 0;
    agreed_ones = '1;
    agreed_zeros = '1;
    all_saturated = 1'b1;
    any_saturated = 1'b0;
    first_i = 0;
    first_q = 0;
    for (int combination = 0; combination < (1 << open_samples.size()); combination++) begin
      open_combination = combination;
      candidates = evaluate_sample(index, out_i, out_q, saturated);
      if (candidates == 0) begin
        unchecked_samples++;
        saturated_high++;
        return;
      end
      if (combination == 0) begin
        first_i = out_i[0];
        first_q = out_q[0];
      end
      for (int candidate = 0; candidate < candidates; candidate++)
        if (out_i[candidate] == got_i && out_q[candidate] == got_q) begin
          match_count++;
          agreed_ones &= combination;
          agreed_zeros &= ~combination;
          all_saturated &= saturated[candidate];
          any_saturated |= saturated[candidate];
        end
    end
    if (match_count == 0) begin
      fail($sformatf("sample %0d (strobe at cycle %0d): cleaned (%0d, %0d), expected (%0d, %0d)%s",
                     index, samples[index].strobe_edge, got_i, got_q, first_i, first_q,
                     open_samples.size() > 0 ? ", or another open choice" : "."));
      return;
    end
    foreach (open_samples[position]) begin
      if ((agreed_ones >> position) & 1)
        samples[open_samples[position]].choice = 1;
      else if ((agreed_zeros >> position) & 1)
        samples[open_samples[position]].choice = 0;
    end
    saturated_low += all_saturated;
    saturated_high += any_saturated;
    checked_samples++;
  endfunction

  // Expected outputs of a case
  localparam int CASE_DEPTH = 1 << 17;
  localparam int EVENT_DEPTH = 1 << 13;
  localparam logic [63:0] STIM_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] STIM_ABSENT = 64'h5A5A_0F0F_A5A5_F0F0;
  logic [63:0] stim [CASE_DEPTH];
  logic [79:0] case_events [EVENT_DEPTH];
  logic [31:0] expected [CASE_DEPTH];
  int expected_count = 0;

  // Output monitor
  bit monitor_on = 1'b1;
  bit have_output = 1'b0;
  logic [11:0] held_i = '0;
  logic [11:0] held_q = '0;
  longint output_edges[$];
  int output_continuous[$];
  bit core_was_in_reset = 1'b0;

  always @(negedge clk) begin
    longint sample_edge;
    int index;
    int got_i;
    int got_q;
    if (!rst_n) begin
      core_was_in_reset = 1'b1;
      have_output = 1'b0;
      if (core_reset_acted && clean_valid !== 1'b0)
        fail("clean_valid is high while rst_n is low");
    end
    else if (monitor_on && core_reset_acted) begin
      sample_edge = clk_edges + 1;
      if (core_was_in_reset) begin
        core_was_in_reset = 1'b0;
        have_output = 1'b1;
        held_i = clean_i;
        held_q = clean_q;
      end
      while (pending_outputs.size() > 0 && samples[pending_outputs[0]].strobe_edge + 32 < sample_edge) begin
        fail($sformatf("no clean_valid for the sample strobed at cycle %0d", samples[pending_outputs[0]].strobe_edge));
        void'(pending_outputs.pop_front());
      end
      if (clean_valid === 1'b1) begin
        if (pending_outputs.size() == 0 || samples[pending_outputs[0]].strobe_edge + 32 != sample_edge)
          fail($sformatf("clean_valid at cycle %0d with no sample due (next due at %0d)", sample_edge,
                         pending_outputs.size() > 0 ? samples[pending_outputs[0]].strobe_edge + 32 : -1));
        else begin
          index = pending_outputs.pop_front();
          got_i = int'($signed(clean_i));
          got_q = int'($signed(clean_q));
          output_edges.push_back(sample_edge);
          output_continuous.push_back(samples[index].continuous);
          if (case_mode)
            check_case_output(index, clean_i, clean_q);
          else if (reference_mode)
            check_reference(index, got_i, got_q);
        end
        have_output = 1'b1;
        held_i = clean_i;
        held_q = clean_q;
      end
      else begin
        if (pending_outputs.size() > 0 && samples[pending_outputs[0]].strobe_edge + 32 == sample_edge) begin
          fail($sformatf("no clean_valid 32 cycles after the strobe at cycle %0d", samples[pending_outputs[0]].strobe_edge));
          void'(pending_outputs.pop_front());
        end
        if (have_output && (clean_i !== held_i || clean_q !== held_q))
          fail("clean_i or clean_q changed between strobes");
      end
      if (reference_mode)
        fold_events(pending_outputs.size() > 0 ? samples[pending_outputs[0]].strobe_edge - 8 * (4 * lanes + 4) : clk_edges - 8 * (4 * lanes + 4));
    end
  end

  function automatic void check_case_output(int index, logic [11:0] got_i, logic [11:0] got_q);
    int line;
    line = samples[index].expect_index;
    if (line >= expected_count) begin
      fail($sformatf("%s: cleaned sample %0d has no line in expect.hex", case_name, line));
      return;
    end
    checked_samples++;
    if (expected[line][23:12] !== got_i || expected[line][11:0] !== got_q)
      fail($sformatf("%s: cleaned sample %0d (strobe at cycle %0d) is %03h %03h, expected %03h %03h",
                     case_name, line, samples[index].strobe_edge, got_i, got_q, expected[line][23:12], expected[line][11:0]));
  endfunction

  // AHB-Lite master
  typedef struct {
    bit select;
    bit write;
    logic [12:0] address;
    logic [31:0] write_data;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit done;
    bit cancelled;
    real time_start;
    real time_accept;
    real time_done;
    longint edge_done;
    bit core_in_reset;
    bit clear_pending;
  } transfer_t;

  transfer_t bus[$];
  bit cancel_after_error = 1'b0;
  int transfer_limit = 2000;

  function automatic transfer_t make_transfer(bit write, logic [12:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer.select = 1'b1;
    transfer.write = write;
    transfer.address = address;
    transfer.write_data = data;
    transfer.size = 3'd2;
    transfer.trans = NONSEQ;
    transfer.read_data = '0;
    transfer.error = 1'b0;
    transfer.aborted = 1'b0;
    transfer.done = 1'b0;
    transfer.cancelled = 1'b0;
    transfer.time_start = 0.0;
    transfer.time_accept = 0.0;
    transfer.time_done = 0.0;
    transfer.edge_done = 0;
    transfer.core_in_reset = 1'b0;
    transfer.clear_pending = 1'b0;
    return transfer;
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
  endtask

  // Runs the transfers in bus back to back, each address phase in the data
  // phase of the one before. Must start at a falling edge of hclk, and ends
  // at one with the bus idle. A fabric reset aborts every open transfer.
  task automatic ahb_run();
    int address_index;
    int data_index;
    int wait_cycles;
    bit ready;
    bit response;
    logic [31:0] read_data;
    address_index = 0;
    data_index = -1;
    wait_cycles = 0;
    forever begin
      if (!hresetn) begin
        for (int index = 0; index < bus.size(); index++)
          if (!bus[index].done && !bus[index].cancelled)
            bus[index].aborted = 1'b1;
        drive_idle();
        return;
      end
      if (data_index >= 0 && bus[data_index].write)
        ahb_hwdata = bus[data_index].write_data;
      if (address_index < bus.size()) begin
        ahb_hsel = bus[address_index].select;
        ahb_haddr = bus[address_index].address;
        ahb_htrans = bus[address_index].trans;
        ahb_hwrite = bus[address_index].write;
        ahb_hsize = bus[address_index].size;
        if (bus[address_index].time_start == 0.0)
          bus[address_index].time_start = $realtime;
      end
      else begin
        if (data_index < 0)
          break;
        drive_idle();
      end
      #0.001;
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      if (!hresetn)
        continue;
      if (ready) begin
        if (data_index >= 0) begin
          bus[data_index].done = 1'b1;
          bus[data_index].error = response;
          bus[data_index].read_data = read_data;
          bus[data_index].time_done = $realtime;
          bus[data_index].edge_done = clk_edges;
          bus[data_index].core_in_reset = !rst_n;
          bus[data_index].clear_pending = clk_edges < core_rise_edge + CLEAR_CYCLES;
          if (!(bus[data_index].select && bus[data_index].trans[1]) && (wait_cycles > 0 || response))
            fail($sformatf("IDLE or BUSY transfer to %03h got a wait state or an error", bus[data_index].address));
          if (!bus[data_index].write && !response && $isunknown(read_data))
            fail($sformatf("read of %03h returned unknown bits", bus[data_index].address));
        end
        wait_cycles = 0;
        if (address_index < bus.size()) begin
          bus[address_index].time_accept = $realtime;
          if (bus[address_index].select && bus[address_index].trans[1])
            transfers_since_bridge_reset++;
          data_index = address_index;
          address_index++;
        end
        else
          data_index = -1;
      end
      else begin
        wait_cycles++;
        if (response && cancel_after_error && address_index < bus.size()) begin
          bus[address_index].cancelled = 1'b1;
          address_index++;
        end
        if (wait_cycles > transfer_limit) begin
          fail($sformatf("transfer to %03h got no response in %0d hclk cycles", bus[data_index].address, transfer_limit));
          for (int index = 0; index < bus.size(); index++)
            if (!bus[index].done)
              bus[index].aborted = 1'b1;
          @(negedge hclk);
          drive_idle();
          return;
        end
      end
      @(negedge hclk);
    end
  endtask

  function automatic int register_index(logic [12:0] address);
    return address < 13'h03C && address[1:0] == 2'b00 ? int'(address[12:2]) : -1;
  endfunction

  function automatic int coefficient_address(logic [12:0] address);
    if (address[12] && int'(address[11:10]) < lanes)
      return int'(address[11:10]) * 256 + int'(address[9:2]);
    return -1;
  endfunction

  function automatic logic [12:0] coefficient_bus_address(int lane, int word);
    return COEFFICIENT_ADDRESS | 13'(lane * 1024) | 13'(word * 4);
  endfunction

  // One process drives the bus, and the tests hand it either a list of
  // transfers in bus or a single register access. A timed task is inlined at
  // every call, so the master's work stands here once.
  localparam int ACCESS_LIST = 0;
  localparam int ACCESS_SINGLE = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_READ = 3;
  localparam int ACCESS_EXPECT = 4;

  bit bus_request = 1'b0;
  bit bus_start_now = 1'b0;
  int access_kind = ACCESS_LIST;
  bit access_write = 1'b0;
  logic [12:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_mask = '1;
  bit access_expect_error = 1'b0;
  int access_event = 0;
  transfer_t access_result;

  function automatic void access_begin();
    int index;
    int coefficient;
    access_event = 0;
    if (access_kind == ACCESS_LIST)
      return;
    bus.delete();
    bus.push_back(make_transfer(access_kind == ACCESS_WRITE || (access_kind == ACCESS_SINGLE && access_write),
                                access_address, access_data));
    if (access_kind != ACCESS_WRITE)
      return;
    index = register_index(access_address);
    coefficient = coefficient_address(access_address);
    if (index == CONTROL_INDEX || index == ALIGN_INDEX || index == BASIS_SCALE_INDEX)
      access_event = register_event_begin(index, access_data & REGISTER_MASK[index]);
    else if (coefficient >= 0)
      access_event = coefficient_event_begin(coefficient, access_data);
  endfunction

  function automatic void access_end();
    int index;
    if (access_kind == ACCESS_LIST)
      return;
    access_result = bus[0];
    if (access_event != 0)
      event_end(access_event, access_result.error || access_result.aborted);
    if (access_kind == ACCESS_SINGLE || access_result.aborted)
      return;
    if (access_result.error != access_expect_error) begin
      fail($sformatf("%s %04h ended with %s, expected %s", access_kind == ACCESS_WRITE ? "write to" : "read of",
                     access_address, access_result.error ? "ERROR" : "OKAY", access_expect_error ? "ERROR" : "OKAY"));
      return;
    end
    index = register_index(access_address);
    if (access_kind == ACCESS_WRITE && !access_result.error && index >= 0 && REGISTER_READ_WRITE[index])
      shadow[index] = access_data & REGISTER_MASK[index];
    if (access_kind == ACCESS_EXPECT && (access_result.read_data & access_mask) !== (access_data & access_mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", access_address,
                     access_result.read_data, access_data, access_mask));
  endfunction

  initial begin : bus_master
    forever begin
      wait (bus_request);
      access_begin();
      if (!bus_start_now)
        @(negedge hclk);
      ahb_run();
      access_end();
      bus_request = 1'b0;
    end
  end

  // With start_now the caller stands at a falling edge of hclk and the first
  // address phase goes out in that cycle.
  task automatic bus_execute(bit start_now);
    access_kind = ACCESS_LIST;
    bus_start_now = start_now;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic bus_access(int kind, logic [12:0] address, logic [31:0] data, logic [31:0] mask, bit expect_error);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_expect_error = expect_error;
    bus_start_now = 1'b0;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic ahb_single(bit write, logic [12:0] address, logic [31:0] data, output transfer_t result);
    access_write = write;
    bus_access(ACCESS_SINGLE, address, data, '1, 1'b0);
    result = access_result;
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] data, bit expect_error = 1'b0);
    bus_access(ACCESS_WRITE, address, data, '1, expect_error);
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bus_access(ACCESS_READ, address, 32'h0, '1, expect_error);
    data = access_result.read_data;
  endtask

  task automatic reg_expect(logic [12:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    bus_access(ACCESS_EXPECT, address, value, mask, 1'b0);
  endtask

  // Every access ends with ERROR until the core is out of reset and its
  // clear has finished; we read ID until the first OKAY.
  task automatic wait_core_ready(real limit_ns = 20000.0);
    transfer_t result;
    real start;
    start = $realtime;
    forever begin
      ahb_single(1'b0, ID_ADDRESS, 32'h0, result);
      if (!result.error && !result.aborted) begin
        if (result.read_data[31:4] !== ID_BASE[31:4])
          fail($sformatf("ID reads %08h", result.read_data));
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail("the canceller does not answer OKAY after reset");
        return;
      end
    end
  endtask

  task automatic reset_both_and_wait();
    real assert_time;
    stream_on = 1'b0;
    @(negedge hclk);
    assert_time = clear_of_edges($realtime + 1.0);
    wait_until(assert_time);
    rst_n = 1'b0;
    hresetn = 1'b0;
    drive_idle();
    gnss_valid = 1'b0;
    ref_valid = 1'b0;
    wait_until(assert_time + 2.0 * RESET_MINIMUM_NS);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_until(clear_of_edges($realtime + 3.0));
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Protocol checks
  property error_takes_two_cycles;
    @(posedge hclk) disable iff (!hresetn)
      (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout);
  endproperty
  assert property (error_takes_two_cycles)
    else fail("ERROR response without its second cycle");

  property error_ends_after_first_cycle;
    @(posedge hclk) disable iff (!hresetn)
      (ahb_hresp && ahb_hreadyout) |=> !ahb_hresp || !ahb_hreadyout;
  endproperty
  assert property (error_ends_after_first_cycle)
    else fail("ERROR response longer than two cycles");

  property idle_gets_ready_okay;
    @(posedge hclk) disable iff (!hresetn)
      (ahb_hready && !(ahb_hsel && ahb_htrans[1])) |=> (ahb_hreadyout && !ahb_hresp);
  endproperty
  assert property (idle_gets_ready_okay)
    else fail("no zero-wait OKAY after an IDLE, BUSY or unselected cycle");

  property fabric_outputs_known;
    @(posedge hclk) disable iff (!fabric_reset_acted)
      !$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq});
  endproperty
  assert property (fabric_outputs_known)
    else fail("unknown AHB output after reset");

  property core_outputs_known;
    @(posedge clk) disable iff (!core_reset_acted)
      !$isunknown(clean_valid) && (!clean_valid || !$isunknown({clean_i, clean_q}));
  endproperty
  assert property (core_outputs_known)
    else fail("unknown cleaned output after reset");

  always @(negedge hclk)
    if (fabric_reset_acted && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("hreadyout is not high with OKAY while hresetn is low");

  // Checked once hresetn has been low at a rising hclk edge. Verilator can miss the
  // reset's own falling edge when it meets a clock edge, and takes the reset at the next.
  bit fabric_reset_seen = 1'b0;

  always @(posedge hclk)
    fabric_reset_seen <= !hresetn;

  always @(negedge hclk)
    if (fabric_reset_seen && !hresetn && ahb_irq !== 1'b0)
      fail("ahb_irq is not low while hresetn is low");

  always @(negedge hresetn) begin
    #1.0;
    if (fabric_reset_acted && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("the slave does not return to idle at once when hresetn falls");
  end

  always @(posedge clk)
    if (!rst_n)
      core_reset_acted = 1'b1;

  always @(posedge hclk)
    if (!hresetn)
      fabric_reset_acted = 1'b1;

  `include "canceller_tb_cases.svh"
  `include "canceller_tb_registers.svh"
  `include "canceller_tb_resets.svh"

  // Run
  initial begin : watchdog
    wait (clocks_configured);
    while ($realtime < watchdog_deadline)
      #10000.0;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    void'($urandom(seed));
    clk_half_ps = longint'(clk_period * 500.0 + 0.5);
    clk_offset_ps = longint'($urandom_range(2 * int'(clk_half_ps) - 1, 1));
    hclk_offset_ps = longint'($urandom_range(19999, 1));
    foreach (shadow[index])
      shadow[index] = REGISTER_RESET[index];
    reset_model();
    stream_channels.delete();
    stream_channels.push_back(0);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.1f ns", test_name, seed, clk_period, hclk_period));
    clocks_configured = 1'b1;

    // Both resets fall after time zero, so that every reset input sees an edge
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_until(2.0 * RESET_MINIMUM_NS);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_until(clear_of_edges($realtime + 7.0));
    rst_n = 1'b1;
    wait_core_ready();
    read_lanes();

    case (test_name)
      "ahb":
        test_registers();
      "reset_core":
        test_resets(0);
      "reset_ahb":
        test_resets(1);
      "reset_both":
        test_resets(2);
      default:
        play_case();
    endcase

    wait_core_cycles(80);
    note($sformatf("%0d cleaned samples checked, %0d with choices the bench could not resolve",
                   checked_samples, unchecked_samples));
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
