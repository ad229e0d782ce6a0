`timescale 1ns/1ps
// Shift simulation of the stitched netlist through all eight scan chains
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time PERIOD = 50ns;
  localparam time DRIVE_AT = 30ns;
  localparam time STROBE_AT = 10ns;
  localparam int RESET_CYCLES = 4;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 65536;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        clean_valid;
  logic [11:0] clean_i;
  logic [11:0] clean_q;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .gnss_valid(1'b0),
    .gnss_i(10'd0),
    .gnss_q(10'd0),
    .ref_valid(1'b0),
    .ref_i(12'd0),
    .ref_q(12'd0),
    .ref_txon(1'b0),
    .ref_channel(5'd0),
    .clean_valid(clean_valid),
    .clean_i(clean_i),
    .clean_q(clean_q),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(13'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both shift clocks at 20 MHz, in phase
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) hclk = !hclk;

  // Chain lengths from the trace
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      length[chain] = value;
      inverted[chain] = 0;
      if ($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) begin
        inverted[chain] = value;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Pattern
  // Each chain gets its own 16-bit maximal-length sequence, so a chain that is one flop
  // long or short, or that takes another chain's bits, mismatches at about half the bits.
  logic [15:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Shift
  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_miss [CHAINS];
  int cycles;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_miss[chain] = -1;
    end

    // Reset with the synchronizers bypassed, then shift with both resets released
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_AT);
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(posedge clk);

    cycles = longest + EXTRA_BITS;
    fork
      begin
        for (int cycle = 0; cycle < cycles; cycle++) begin
          #(DRIVE_AT);
          for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = lfsr[chain][0];
            pattern[chain].push_back(lfsr[chain][0]);
            lfsr[chain] = lfsr_next(lfsr[chain]);
          end
          @(posedge clk);
        end
      end
      begin
        // Bit j, driven in cycle j, leaves its chain in cycle j + length
        for (int cycle = 1; cycle <= cycles; cycle++) begin
          @(posedge clk);
          #(STROBE_AT);
          for (int chain = 0; chain < CHAINS; chain++) begin
            int bit_index;
            logic expected;
            bit_index = cycle - length[chain];
            if (bit_index < 0) begin
              continue;
            end
            expected = pattern[chain][bit_index] ^ inverted[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (first_miss[chain] < 0) begin
                first_miss[chain] = bit_index;
              end
            end
          end
        end
      end
    join

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] >= EXTRA_BITS) begin
        $display("chain %0d  length %5d  PASS  %0d bits checked", chain, length[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %0d  length %5d  FAIL  %0d of %0d bits wrong, first at bit %0d",
          chain, length[chain], mismatches[chain], checked[chain], first_miss[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chain(s)", failed);
    end
    $finish;
  end

endmodule
