`timescale 1ns/1ps
// Four-state run from an unknown start: no control output may be unknown once reset is applied
module four_state_tb;

  localparam time CLK_PERIOD = 12.218ns;
  localparam time HCLK_PERIOD = 20ns;
  localparam time RESET_LENGTH = 200ns;
  localparam int IDLE_CYCLES = 8;
  localparam int SAMPLES_ENABLED = 200;
  localparam int MINIMUM_CLEAN = 100;
  localparam int TRANSFER_TIMEOUT = 200;

  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] CONTROL_ADDRESS = 13'h004;
  localparam logic [12:0] COMMAND_ADDRESS = 13'h008;
  localparam logic [12:0] STATUS_ADDRESS = 13'h00C;
  localparam logic [12:0] IRQ_STATUS_ADDRESS = 13'h02C;
  localparam logic [12:0] IRQ_ENABLE_ADDRESS = 13'h030;
  localparam logic [12:0] COEFFICIENT_ADDRESS = 13'h1000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        gnss_valid = 1'b0;
  logic [9:0]  gnss_i = '0;
  logic [9:0]  gnss_q = '0;
  logic        ref_valid = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic        ref_txon = 1'b0;
  logic [4:0]  ref_channel = '0;
  logic        clean_valid;
  logic [11:0] clean_i;
  logic [11:0] clean_q;
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The canceller is the only slave, so the bus's ready is its own
  wire ahb_hready = ahb_hreadyout;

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

  // Clocks
  // hclk starts a third of a period late, so the two edges drift against each other.
  always #(CLK_PERIOD / 2) clk = !clk;
  initial begin
    #(HCLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // Unknown-value monitors
  // Each output is sampled at the edges of its own clock, from the first edge after both
  // resets are asserted.
  bit checking = 1'b0;
  bit clean_seen = 1'b0;
  int clean_count = 0;
  int clean_count_enabled = 0;
  bit enabled = 1'b0;
  int unknown [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void watch(input string name, input bit is_unknown, input string value);
    if (!is_unknown) begin
      return;
    end
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_unknown[name] = $realtime;
      $display("%t  %s is unknown: %s", $realtime, name, value);
    end
    unknown[name]++;
    last_unknown[name] = $realtime;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      watch("clean_valid", $isunknown(clean_valid), $sformatf("%b", clean_valid));
      watch("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (clean_valid === 1'b1) begin
        clean_seen = 1'b1;
        clean_count++;
        if (enabled) begin
          clean_count_enabled++;
        end
      end
      if (clean_seen) begin
        watch("clean_i", $isunknown(clean_i), $sformatf("%b", clean_i));
        watch("clean_q", $isunknown(clean_q), $sformatf("%b", clean_q));
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      watch("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      watch("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
      watch("ahb_irq", $isunknown(ahb_irq), $sformatf("%b", ahb_irq));
    end
  end

  // Sample streams
  // Both strobes come together every 8 cycles with pseudo-random values from a fixed seed.
  bit streaming = 1'b0;
  int unsigned sample_seed = 32'd17;

  always @(posedge clk) begin
    int unsigned phase;
    if (!streaming) begin
      phase = 0;
    end
    #1;
    if (streaming && phase == 0) begin
      gnss_valid = 1'b1;
      ref_valid = 1'b1;
      gnss_i = 10'($urandom(sample_seed));
      gnss_q = 10'($urandom(sample_seed + 1));
      ref_i = 12'($urandom(sample_seed + 2));
      ref_q = 12'($urandom(sample_seed + 3));
      ref_txon = 1'b1;
      ref_channel = 5'd0;
      sample_seed = sample_seed + 4;
    end else begin
      gnss_valid = 1'b0;
      ref_valid = 1'b0;
    end
    if (streaming) begin
      phase = (phase + 1) % 8;
    end
  end

  // AHB transfers
  int transfers = 0;
  int stuck = 0;

  task automatic transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < TRANSFER_TIMEOUT);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_TIMEOUT);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= TRANSFER_TIMEOUT) begin
      stuck++;
      $display("%t  transfer to 0x%h did not complete", $realtime, address);
    end
    transfers++;
    if (!write && error === 1'b0) begin
      watch("ahb_hrdata", $isunknown(rdata), $sformatf("0x%h from 0x%h", rdata, address));
    end
  endtask

  // Sequence
  logic [31:0] rdata;
  logic error;
  int tries;

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    $timeformat(-9, 1, " ns", 10);

    // Run from the unknown start with both resets inactive
    // The design's assertions are off until reset is asserted, since their disable
    // condition is itself unknown before then.
    $assertoff;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Both resets together, longer than their minimum, hresetn released on an hclk edge
    if (skip_reset) begin
      $display("reset is not applied in this run");
    end else begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    @(posedge clk);
    checking = 1'b1;
    $asserton;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    streaming = 1'b1;

    // The clear after reset ends before register access returns OKAY
    tries = 0;
    do begin
      transfer(1'b0, STATUS_ADDRESS, 32'd0, rdata, error);
      tries++;
    end while ((error !== 1'b0 || rdata[0] !== 1'b0) && tries < 100);
    transfer(1'b0, ID_ADDRESS, 32'd0, rdata, error);
    $display("ID reads 0x%h, response %b", rdata, error);

    // Interrupt on the clear's end, then acknowledged
    transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h02, rdata, error);
    repeat (10) @(posedge hclk);
    transfer(1'b1, IRQ_STATUS_ADDRESS, 32'h1F, rdata, error);

    // One coefficient with adaptation off, then cancellation and adaptation on
    transfer(1'b1, CONTROL_ADDRESS, 32'h1, rdata, error);
    transfer(1'b1, COEFFICIENT_ADDRESS, 32'h0000_4000, rdata, error);
    transfer(1'b0, COEFFICIENT_ADDRESS, 32'd0, rdata, error);
    transfer(1'b1, CONTROL_ADDRESS, 32'h3, rdata, error);
    transfer(1'b0, CONTROL_ADDRESS, 32'd0, rdata, error);
    @(posedge clk);
    enabled = 1'b1;

    // A search runs beside the samples and is aborted
    transfer(1'b1, COMMAND_ADDRESS, 32'h1, rdata, error);
    repeat (SAMPLES_ENABLED * 8) @(posedge clk);
    transfer(1'b1, COMMAND_ADDRESS, 32'h2, rdata, error);
    transfer(1'b0, STATUS_ADDRESS, 32'd0, rdata, error);
    repeat (40) @(posedge clk);

    // Results
    $display("%0d cleaned samples, %0d while enabled; %0d AHB transfers, %0d stuck",
      clean_count, clean_count_enabled, transfers, stuck);
    foreach (unknown[name]) begin
      $display("%-14s unknown at %0d edges, from %t to %t", name, unknown[name], first_unknown[name],
        last_unknown[name]);
    end
    if (unknown.num() > 0) begin
      $error("%0d output(s) unknown after reset", unknown.num());
    end
    if (clean_count_enabled < MINIMUM_CLEAN || stuck > 0) begin
      $error("too little activity to judge: %0d cleaned samples while enabled, %0d transfers stuck",
        clean_count_enabled, stuck);
    end
    if (unknown.num() == 0 && clean_count_enabled >= MINIMUM_CLEAN && stuck == 0) begin
      $display("four-state: 1 passed, 0 failed");
    end else begin
      $display("four-state: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
