// Coarse delay search: 32 sign-bit complex correlators swept over 2,048 lags in 64 passes.
//
// Pass p shifts the ring words x(c - 32p) into a 32-deep register of signs and transmit-on flags, so correlator i
// sees lag 32p + i. A pass shifts 31 words before it accumulates, accumulates only in slots where all 32 flags are
// set, and ends after N accumulated samples; its magnitudes are then compared in order of i while the next pass
// fills. The sums circulate in four chains of eight with one adder at each head, which turn once in the eight
// cycles after a shift, and the sums are kept in units of 2, the only step a sign product can take.

module delay_search (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        sample_pulse,
    input  logic        gnss_sign_i,
    input  logic        gnss_sign_q,

    output logic        search_read,
    output logic [5:0]  search_pass,
    input  logic        search_word_pulse,
    input  logic        search_sign_i,
    input  logic        search_sign_q,
    input  logic        search_txon,

    input  logic        search_start_pulse,
    input  logic        search_abort_pulse,
    input  logic [15:0] search_length,

    output logic        search_busy,
    output logic        search_done_pulse,
    output logic        search_valid,
    output logic [10:0] search_lag,
    output logic [18:0] search_peak
);

    // GNSS signs of the sample that accumulates, held through the turn of the chains
    logic sample_sign_i;
    logic sample_sign_q;

    always_ff @(posedge clk) begin
        if (search_word_pulse) begin
            sample_sign_i <= gnss_sign_i;
            sample_sign_q <= gnss_sign_q;
        end
    end

    // Reference shift register, position 0 newest. The flag of position 31 is only needed in the slot it
    // arrives there, before the shift, so it is not stored.
    logic        shift_clk;
    logic [31:0] reference_sign_i;
    logic [31:0] reference_sign_q;
    logic [30:0] reference_txon;

    clock_gate u_shift_gate (
        .clk(clk),
        .enable(search_word_pulse),
        .test_enable(scan_en),
        .gated_clk(shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        reference_sign_i <= {reference_sign_i[30:0], search_sign_i};
        reference_sign_q <= {reference_sign_q[30:0], search_sign_q};
        reference_txon <= {reference_txon[29:0], search_txon};
    end

    // Pass control
    logic        start_pending;
    logic        running;
    logic        final_compare;
    logic [5:0]  pass;
    logic [4:0]  shifts;
    logic [15:0] accumulated;
    logic        first_sample;
    logic        accumulate_now;
    logic        last_sample;

    // Chain turn and comparison
    logic        accumulating;
    logic        turn_first;
    logic [2:0]  rotation;
    logic        compare_pending;
    logic        compare_active;
    logic [5:0]  compare_step;
    logic [5:0]  compare_pass;
    logic        bank_tick;
    logic        turn_continues;
    logic        compare_turns;

    assign accumulate_now = running && search_word_pulse && (shifts == 5'd31) && search_txon && (&reference_txon);
    assign turn_continues = accumulating && (rotation != 3'd7);
    assign compare_turns = compare_active && (compare_step[1:0] == 2'd2) && (compare_step < 6'd31);
    assign last_sample = ({1'b0, accumulated} + 17'd1) >= {1'b0, search_length};

    // A start takes effect at the next accepted sample, so the first word of pass 0 is read after it.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_pending <= 1'b0;
            running <= 1'b0;
            final_compare <= 1'b0;
            pass <= '0;
            shifts <= '0;
            accumulated <= '0;
            first_sample <= 1'b1;
            accumulating <= 1'b0;
            turn_first <= 1'b0;
            rotation <= '0;
            compare_pending <= 1'b0;
            compare_active <= 1'b0;
            compare_step <= '0;
            compare_pass <= '0;
            bank_tick <= 1'b0;
            search_valid <= 1'b0;
            search_done_pulse <= 1'b0;
        end else begin
            search_done_pulse <= 1'b0;
            if (search_abort_pulse || search_start_pulse) begin
                start_pending <= search_start_pulse && !search_abort_pulse;
                running <= 1'b0;
                final_compare <= 1'b0;
                accumulating <= 1'b0;
                compare_pending <= 1'b0;
                compare_active <= 1'b0;
                bank_tick <= 1'b0;
                if (search_start_pulse && !search_abort_pulse) begin
                    search_valid <= 1'b0;
                end
            end else begin
                // Apply a start
                if (start_pending && sample_pulse) begin
                    start_pending <= 1'b0;
                    running <= 1'b1;
                    pass <= '0;
                    shifts <= '0;
                    accumulated <= '0;
                    first_sample <= 1'b1;
                end

                // Fill count
                if (running && search_word_pulse && (shifts != 5'd31)) begin
                    shifts <= shifts + 5'd1;
                end

                // Accumulating slot; the pass count moves now so that the next read takes the new pass
                if (accumulate_now) begin
                    turn_first <= first_sample;
                    if (last_sample) begin
                        accumulated <= '0;
                        first_sample <= 1'b1;
                        shifts <= '0;
                        compare_pending <= 1'b1;
                        compare_pass <= pass;
                        if (pass == 6'd63) begin
                            running <= 1'b0;
                            final_compare <= 1'b1;
                        end else begin
                            pass <= pass + 6'd1;
                        end
                    end else begin
                        accumulated <= accumulated + 16'd1;
                        first_sample <= 1'b0;
                    end
                end

                // One turn of the chains, eight cycles
                if (accumulate_now) begin
                    accumulating <= 1'b1;
                    rotation <= '0;
                end else if (accumulating) begin
                    rotation <= rotation + 3'd1;
                    if (rotation == 3'd7) begin
                        accumulating <= 1'b0;
                    end
                end

                // Comparison steps 0 to 33 after the turn; the chains step on after every fourth pick
                if (accumulating && (rotation == 3'd7) && compare_pending) begin
                    compare_pending <= 1'b0;
                    compare_active <= 1'b1;
                    compare_step <= '0;
                end else if (compare_active) begin
                    compare_step <= compare_step + 6'd1;
                    if (compare_step == 6'd33) begin
                        compare_active <= 1'b0;
                        if (final_compare) begin
                            final_compare <= 1'b0;
                            search_valid <= 1'b1;
                            search_done_pulse <= 1'b1;
                        end
                    end
                end

                bank_tick <= accumulate_now || turn_continues || compare_turns;
            end
        end
    end

    assign search_read = running;
    assign search_pass = pass;
    assign search_busy = start_pending || running || final_compare;

    // Correlator chains. Chain j holds correlators j, j + 4, ... j + 28, and turn t brings correlator 4t + j
    // to its head.
    logic signed [16:0] head_real [4];
    logic signed [16:0] head_imaginary [4];

    for (genvar j = 0; j < 4; j++) begin : gen_chain
        logic               bank_clk;
        logic               reference_i;
        logic               reference_q;
        logic               match_ii;
        logic               match_qq;
        logic               match_qi;
        logic               match_iq;
        logic               real_up;
        logic               real_down;
        logic               imaginary_up;
        logic               imaginary_down;
        logic signed [16:0] real_base;
        logic signed [16:0] imaginary_base;
        logic signed [16:0] real_chain [8];
        logic signed [16:0] imaginary_chain [8];

        clock_gate u_bank_gate (
            .clk(clk),
            .enable(bank_tick),
            .test_enable(scan_en),
            .gated_clk(bank_clk)
        );

        // Sign products sI rI + sQ rQ and sQ rI - sI rQ, in units of 2; none while comparing
        assign reference_i = reference_sign_i[{rotation, 2'(j)}];
        assign reference_q = reference_sign_q[{rotation, 2'(j)}];
        assign match_ii = sample_sign_i == reference_i;
        assign match_qq = sample_sign_q == reference_q;
        assign match_qi = sample_sign_q == reference_i;
        assign match_iq = sample_sign_i == reference_q;
        assign real_up = accumulating && match_ii && match_qq;
        assign real_down = accumulating && !match_ii && !match_qq;
        assign imaginary_up = accumulating && match_qi && !match_iq;
        assign imaginary_down = accumulating && !match_qi && match_iq;

        // The first sample of a pass starts from zero.
        assign real_base = (accumulating && turn_first) ? 17'sd0 : real_chain[0];
        assign imaginary_base = (accumulating && turn_first) ? 17'sd0 : imaginary_chain[0];

        always_ff @(posedge bank_clk) begin
            for (int m = 0; m < 7; m++) begin
                real_chain[m] <= real_chain[m + 1];
                imaginary_chain[m] <= imaginary_chain[m + 1];
            end
            real_chain[7] <= real_base + {{16{real_down}}, real_up || real_down};
            imaginary_chain[7] <= imaginary_base + {{16{imaginary_down}}, imaginary_up || imaginary_down};
        end

        assign head_real[j] = real_chain[0];
        assign head_imaginary[j] = imaginary_chain[0];
    end

    // Comparison pipeline: pick a head, form |I| + |Q|, compare with the peak
    logic               compare_clk;
    logic signed [16:0] pick_real;
    logic signed [16:0] pick_imaginary;
    logic [4:0]         pick_index;
    logic [16:0]        magnitude;
    logic [4:0]         magnitude_index;
    logic [16:0]        absolute_real;
    logic [16:0]        absolute_imaginary;

    clock_gate u_compare_gate (
        .clk(clk),
        .enable(compare_active),
        .test_enable(scan_en),
        .gated_clk(compare_clk)
    );

    assign absolute_real = pick_real[16] ? 17'(-pick_real) : 17'(pick_real);
    assign absolute_imaginary = pick_imaginary[16] ? 17'(-pick_imaginary) : 17'(pick_imaginary);

    always_ff @(posedge compare_clk) begin
        pick_real <= head_real[compare_step[1:0]];
        pick_imaginary <= head_imaginary[compare_step[1:0]];
        pick_index <= compare_step[4:0];
        magnitude <= absolute_real + absolute_imaginary;
        magnitude_index <= pick_index;
    end

    // Peak, in units of 2; ties keep the lower lag
    logic [16:0] peak;
    logic [10:0] peak_lag;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            peak <= '0;
            peak_lag <= '0;
        end else if (search_start_pulse && !search_abort_pulse) begin
            peak <= '0;
            peak_lag <= '0;
        end else if (compare_active && (compare_step >= 6'd2) && (magnitude > peak)) begin
            peak <= magnitude;
            peak_lag <= {compare_pass, magnitude_index};
        end
    end

    assign search_lag = peak_lag;
    assign search_peak = {1'b0, peak, 1'b0};

endmodule
