// Error and step: sums the lane outputs into y(n), forms the cleaned sample e(n) and the
// step-error se(n) that the lanes use for the update two samples later. The power average,
// its exponent and the reciprocal of its mantissa (a restoring divider, one bit per cycle)
// give the step of each sample. Each sample's GNSS value and flags travel through three
// records, one per slot, and every action takes place at a fixed cycle after its strobe.

module error_step #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   core_rst_n,
    input  logic                   scan_en,
    input  logic                   sample_pulse,
    input  logic [9:0]             sample_i,
    input  logic [9:0]             sample_q,
    input  logic                   sample_continuous,
    input  logic                   basis_valid,
    input  logic                   basis_txon,
    input  logic                   basis_enable,
    input  logic [4:0]             basis_profile,
    input  logic [23:0]            power_term,
    input  logic                   cfg_adapt,
    input  logic [7:0]             cfg_mu,
    input  logic                   clear_start_pulse,
    input  logic [LANES-1:0][35:0] lane_sum_i,
    input  logic [LANES-1:0][35:0] lane_sum_q,
    input  logic [LANES-1:0]       lane_access_ack,
    input  logic [LANES-1:0][31:0] lane_access_data,
    input  logic [LANES-1:0]       lane_coef_saturated,
    output logic [15:0]            step_error_i,
    output logic [15:0]            step_error_q,
    output logic [4:0]             step_exponent,
    output logic                   step_update,
    output logic                   clean_valid,
    output logic [11:0]            clean_i,
    output logic [11:0]            clean_q,
    output logic                   output_sat_pulse,
    output logic                   coef_sat_pulse,
    output logic                   coef_ack,
    output logic [31:0]            coef_rdata,
    output logic                   clear_busy,
    output logic                   clear_done_pulse,
    output logic                   drained,
    output logic                   warm,
    output logic [23:0]            power
);

    function automatic logic [4:0] leading_one(input logic [23:0] value);
        logic [4:0] position;
        position = '0;
        for (int b = 0; b < 24; b++) begin
            if (value[b]) begin
                position = 5'(b);
            end
        end
        return position;
    endfunction

    // Cycle of the sample, from sample_pulse in cycle 1
    logic [32:2] stage_reg;
    logic        loop_enable_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_reg <= '0;
            loop_enable_reg <= 1'b0;
        end else begin
            stage_reg <= {stage_reg[31:2], sample_pulse};
            loop_enable_reg <= (stage_reg[30:27] != '0);
        end
    end

    // Clock gates
    logic sample_clock;
    logic first_clock;
    logic second_clock;
    logic third_clock;
    logic step_product_clock;
    logic step_clock;
    logic loop_clock;
    logic output_clock;
    logic step_error_clock;

    clock_gate u_sample_gate (
        .clk(clk),
        .enable(stage_reg[8]),
        .test_enable(scan_en),
        .gated_clk(sample_clock)
    );

    clock_gate u_first_gate (
        .clk(clk),
        .enable(basis_valid),
        .test_enable(scan_en),
        .gated_clk(first_clock)
    );

    clock_gate u_second_gate (
        .clk(clk),
        .enable(stage_reg[20]),
        .test_enable(scan_en),
        .gated_clk(second_clock)
    );

    clock_gate u_third_gate (
        .clk(clk),
        .enable(stage_reg[28]),
        .test_enable(scan_en),
        .gated_clk(third_clock)
    );

    clock_gate u_step_product_gate (
        .clk(clk),
        .enable(stage_reg[23]),
        .test_enable(scan_en),
        .gated_clk(step_product_clock)
    );

    clock_gate u_step_gate (
        .clk(clk),
        .enable(stage_reg[24]),
        .test_enable(scan_en),
        .gated_clk(step_clock)
    );

    clock_gate u_loop_gate (
        .clk(clk),
        .enable(loop_enable_reg),
        .test_enable(scan_en),
        .gated_clk(loop_clock)
    );

    clock_gate u_output_gate (
        .clk(clk),
        .enable(stage_reg[31]),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    clock_gate u_step_error_gate (
        .clk(clk),
        .enable(stage_reg[32]),
        .test_enable(scan_en),
        .gated_clk(step_error_clock)
    );

    // Coefficient clear, counted here as in every lane. Busy ends one cycle after the lanes'
    // own flags, when their last write has reached the macro.
    logic       clear_busy_reg;
    logic [8:0] clear_count_reg;
    logic       clear_done_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_busy_reg <= 1'b1;
            clear_count_reg <= '0;
            clear_done_reg <= 1'b0;
        end else if (clear_start_pulse) begin
            clear_busy_reg <= 1'b1;
            clear_count_reg <= '0;
            clear_done_reg <= 1'b0;
        end else begin
            clear_done_reg <= clear_busy_reg && (clear_count_reg == 9'd256);
            if (clear_busy_reg) begin
                clear_count_reg <= clear_count_reg + 9'd1;
                if (clear_count_reg == 9'd256) begin
                    clear_busy_reg <= 1'b0;
                end
            end
        end
    end

    assign clear_busy = clear_busy_reg;
    assign clear_done_pulse = clear_done_reg;

    // Power average and warm-up, once per sample in cycle 13
    logic [31:0] accumulator_reg;
    logic [5:0]  rise_count_reg;
    logic [8:0]  average_count_reg;
    logic        warm_reg;
    logic [5:0]  rise_count_next;
    logic [8:0]  average_count_next;

    always_comb begin
        if (!basis_txon) begin
            rise_count_next = '0;
            average_count_next = average_count_reg;
        end else begin
            rise_count_next = (rise_count_reg == 6'd33) ? rise_count_reg : rise_count_reg + 6'd1;
            average_count_next = (average_count_reg == 9'd256) ? average_count_reg : average_count_reg + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            accumulator_reg <= '0;
            rise_count_reg <= '0;
            average_count_reg <= '0;
            warm_reg <= 1'b0;
        end else if (basis_valid) begin
            if (basis_txon) begin
                accumulator_reg <= accumulator_reg - {8'd0, accumulator_reg[31:8]} + {8'd0, power_term};
            end
            rise_count_reg <= rise_count_next;
            average_count_reg <= average_count_next;
            warm_reg <= (rise_count_next == 6'd33) && (average_count_next == 9'd256);
        end
    end

    assign power = accumulator_reg[31:8];
    assign warm = warm_reg;

    // Mantissa in cycle 14
    logic [4:0]  power_exponent;
    logic [7:0]  mantissa_reg;

    assign power_exponent = leading_one(power);

    always_ff @(posedge clk) begin
        if (stage_reg[14]) begin
            mantissa_reg <= 8'((power << (5'd23 - power_exponent)) >> 16);
        end
    end

    // Reciprocal 32768 / M, one quotient bit per cycle from 15 to 22. The remainder starts at
    // 128 and the quotient's top bit marks M = 128, whose reciprocal 256 needs nine bits.
    logic       divide_first;
    logic       divide_active;
    logic       mantissa_minimum;
    logic [7:0] remainder_in;
    logic [8:0] remainder_trial;
    logic       quotient_bit;
    logic [7:0] remainder_reg;
    logic [8:0] quotient_reg;

    assign divide_first = stage_reg[15];
    assign divide_active = (stage_reg[22:15] != '0);
    assign mantissa_minimum = (mantissa_reg == 8'd128);
    assign remainder_in = divide_first ? (mantissa_minimum ? 8'd0 : 8'd128) : remainder_reg;
    assign remainder_trial = {remainder_in, 1'b0};
    assign quotient_bit = (remainder_trial >= {1'b0, mantissa_reg});

    always_ff @(posedge clk) begin
        if (divide_active) begin
            remainder_reg <= quotient_bit ? 8'(remainder_trial - {1'b0, mantissa_reg}) : remainder_trial[7:0];
            quotient_reg <= divide_first ? {7'd0, mantissa_minimum, quotient_bit} : {quotient_reg[7:0], quotient_bit};
        end
    end

    // Step = MU x R in cycles 23 and 24, held until the step-error multiply in cycle 31
    logic [12:0] step_low_reg;
    logic [11:0] step_high_reg;
    logic [16:0] step_reg;

    always_ff @(posedge step_product_clock) begin
        step_low_reg <= cfg_mu * quotient_reg[4:0];
        step_high_reg <= cfg_mu * quotient_reg[8:5];
    end

    always_ff @(posedge step_clock) begin
        step_reg <= {step_high_reg, 5'd0} + {4'd0, step_low_reg};
    end

    // Sample records: GNSS value, profile, exponent and flags of one sample, one slot each
    logic [19:0] sample_hold_reg;
    logic        previous_continuous_reg;

    always_ff @(posedge sample_clock) begin
        sample_hold_reg <= {sample_q, sample_i};
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            previous_continuous_reg <= 1'b0;
        end else if (sample_pulse) begin
            previous_continuous_reg <= sample_continuous;
        end
    end

    logic [19:0] first_sample_reg;
    logic [4:0]  first_profile_reg;
    logic [4:0]  first_exponent_reg;
    logic [19:0] second_sample_reg;
    logic [4:0]  second_profile_reg;
    logic [4:0]  second_exponent_reg;
    logic [19:0] third_sample_reg;
    logic [4:0]  third_profile_reg;
    logic [4:0]  third_exponent_reg;

    always_ff @(posedge first_clock) begin
        first_sample_reg <= sample_hold_reg;
        first_profile_reg <= basis_profile;
    end

    always_ff @(posedge clk) begin
        if (stage_reg[14]) begin
            first_exponent_reg <= power_exponent;
        end
    end

    always_ff @(posedge second_clock) begin
        second_sample_reg <= first_sample_reg;
        second_profile_reg <= first_profile_reg;
        second_exponent_reg <= first_exponent_reg;
    end

    always_ff @(posedge third_clock) begin
        third_sample_reg <= second_sample_reg;
        third_profile_reg <= second_profile_reg;
        third_exponent_reg <= second_exponent_reg;
    end

    // Update and zero-output flags. A running clear zeroes the output of every sample whose
    // reads it may have stopped, and drops its update.
    logic first_update_reg;
    logic first_zero_reg;
    logic second_update_reg;
    logic second_zero_reg;
    logic third_update_reg;
    logic third_zero_reg;
    logic continued;

    // Samples n + 1 and n + 2 both continuous, seen at the strobe of n + 2
    assign continued = sample_pulse && sample_continuous && previous_continuous_reg;

    // ADAPT taken in cycle 12, the cycle in which the basis generator takes ENABLE, so that
    // a CONTROL write cannot give one sample the new ENABLE and the old ADAPT
    logic adapt_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            adapt_reg <= 1'b0;
        end else begin
            adapt_reg <= cfg_adapt;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_update_reg <= 1'b0;
            first_zero_reg <= 1'b0;
            second_update_reg <= 1'b0;
            second_zero_reg <= 1'b0;
            third_update_reg <= 1'b0;
            third_zero_reg <= 1'b0;
        end else begin
            if (basis_valid) begin
                first_update_reg <= basis_enable && adapt_reg && basis_txon && !clear_busy_reg;
                first_zero_reg <= !basis_enable || clear_busy_reg;
            end else begin
                if (stage_reg[14]) begin
                    first_update_reg <= first_update_reg && warm_reg && (power != '0) && !clear_busy_reg;
                end else if (stage_reg[17]) begin
                    first_update_reg <= first_update_reg && continued && !clear_busy_reg;
                end else begin
                    first_update_reg <= first_update_reg && !clear_busy_reg;
                end
                first_zero_reg <= first_zero_reg || clear_busy_reg;
            end

            if (stage_reg[20]) begin
                second_update_reg <= first_update_reg && !clear_busy_reg;
                second_zero_reg <= first_zero_reg || clear_busy_reg;
            end else begin
                second_update_reg <= second_update_reg && !clear_busy_reg;
                second_zero_reg <= second_zero_reg || clear_busy_reg;
            end

            if (stage_reg[28]) begin
                third_update_reg <= second_update_reg && !clear_busy_reg;
                third_zero_reg <= second_zero_reg || clear_busy_reg;
            end else if (stage_reg[29]) begin
                third_update_reg <= third_update_reg && (basis_profile == third_profile_reg) && !clear_busy_reg;
            end else begin
                third_update_reg <= third_update_reg && !clear_busy_reg;
            end
        end
    end

    // Updates in flight: the newest sample with ENABLE and ADAPT writes its last coefficient in
    // cycle 44
    logic [5:0] drain_count_reg;
    logic       drained_reg;
    logic [5:0] drain_count_next;

    always_comb begin
        if (basis_valid && basis_enable && adapt_reg) begin
            drain_count_next = 6'd32;
        end else if (drain_count_reg != '0) begin
            drain_count_next = drain_count_reg - 6'd1;
        end else begin
            drain_count_next = '0;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drain_count_reg <= '0;
            drained_reg <= 1'b1;
        end else begin
            drain_count_reg <= drain_count_next;
            drained_reg <= (drain_count_next == '0);
        end
    end

    assign drained = drained_reg;

    // Lane sums at the error unit (cycle 28), rshift(y, 17) in cycle 29
    logic signed [35:0] lane_sum_i_reg [LANES];
    logic signed [35:0] lane_sum_q_reg [LANES];
    logic signed [37:0] lane_total_i;
    logic signed [37:0] lane_total_q;
    logic signed [20:0] filter_i_reg;
    logic signed [20:0] filter_q_reg;

    always_ff @(posedge loop_clock) begin
        for (int l = 0; l < LANES; l++) begin
            lane_sum_i_reg[l] <= lane_sum_i[l];
            lane_sum_q_reg[l] <= lane_sum_q[l];
        end
    end

    always_comb begin
        lane_total_i = '0;
        lane_total_q = '0;
        for (int l = 0; l < LANES; l++) begin
            lane_total_i = lane_total_i + 38'(lane_sum_i_reg[l]);
            lane_total_q = lane_total_q + 38'(lane_sum_q_reg[l]);
        end
    end

    always_ff @(posedge loop_clock) begin
        filter_i_reg <= 21'(((third_zero_reg ? 38'sd0 : lane_total_i) + 38'sd65536) >>> 17);
        filter_q_reg <= 21'(((third_zero_reg ? 38'sd0 : lane_total_q) + 38'sd65536) >>> 17);
    end

    // e(n) = sat(4d - rshift(y, 17), 12) in cycle 30
    logic signed [11:0] scaled_d_i;
    logic signed [11:0] scaled_d_q;
    logic signed [21:0] error_full_i;
    logic signed [21:0] error_full_q;
    logic signed [11:0] error_i_reg;
    logic signed [11:0] error_q_reg;
    logic               error_saturated_reg;
    logic               saturated_i;
    logic               saturated_q;

    assign scaled_d_i = {third_sample_reg[9:0], 2'd0};
    assign scaled_d_q = {third_sample_reg[19:10], 2'd0};
    assign error_full_i = 22'(scaled_d_i) - 22'(filter_i_reg);
    assign error_full_q = 22'(scaled_d_q) - 22'(filter_q_reg);
    assign saturated_i = (error_full_i > 22'sd2047) || (error_full_i < -22'sd2048);
    assign saturated_q = (error_full_q > 22'sd2047) || (error_full_q < -22'sd2048);

    always_ff @(posedge loop_clock) begin
        if (error_full_i > 22'sd2047) begin
            error_i_reg <= 12'sd2047;
        end else if (error_full_i < -22'sd2048) begin
            error_i_reg <= -12'sd2048;
        end else begin
            error_i_reg <= error_full_i[11:0];
        end
        if (error_full_q > 22'sd2047) begin
            error_q_reg <= 12'sd2047;
        end else if (error_full_q < -22'sd2048) begin
            error_q_reg <= -12'sd2048;
        end else begin
            error_q_reg <= error_full_q[11:0];
        end
        error_saturated_reg <= saturated_i || saturated_q;
    end

    // Cleaned sample, cycle 32 at the port
    logic clean_valid_reg;
    logic output_sat_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clean_valid_reg <= 1'b0;
            output_sat_reg <= 1'b0;
        end else begin
            clean_valid_reg <= stage_reg[31];
            output_sat_reg <= stage_reg[31] && error_saturated_reg;
        end
    end

    always_ff @(posedge output_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clean_i <= '0;
            clean_q <= '0;
        end else begin
            clean_i <= error_i_reg;
            clean_q <= error_q_reg;
        end
    end

    assign clean_valid = clean_valid_reg;
    assign output_sat_pulse = output_sat_reg;

    // se(n) = rshift(e x step, 13) in cycles 31 and 32. The product is below 2^27 in magnitude,
    // so se(n) always fits 16 bits and needs no saturation.
    logic signed [9:0]  step_low;
    logic signed [8:0]  step_high;
    logic signed [21:0] se_low_i_reg;
    logic signed [21:0] se_low_q_reg;
    logic signed [20:0] se_high_i_reg;
    logic signed [20:0] se_high_q_reg;
    logic [15:0]        se_i_reg;
    logic [15:0]        se_q_reg;
    logic [4:0]         se_exponent_reg;
    logic               se_update_reg;

    assign step_low = {1'b0, step_reg[8:0]};
    assign step_high = {1'b0, step_reg[16:9]};

    always_ff @(posedge loop_clock) begin
        se_low_i_reg <= error_i_reg * step_low;
        se_low_q_reg <= error_q_reg * step_low;
        se_high_i_reg <= error_i_reg * step_high;
        se_high_q_reg <= error_q_reg * step_high;
    end

    always_ff @(posedge step_error_clock) begin
        se_i_reg <= 16'(((30'(se_high_i_reg) <<< 9) + 30'(se_low_i_reg) + 30'sd4096) >>> 13);
        se_q_reg <= 16'(((30'(se_high_q_reg) <<< 9) + 30'(se_low_q_reg) + 30'sd4096) >>> 13);
        se_exponent_reg <= third_exponent_reg;
    end

    always_ff @(posedge step_error_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            se_update_reg <= 1'b0;
        end else begin
            se_update_reg <= third_update_reg && !clear_busy_reg;
        end
    end

    assign step_error_i = se_i_reg;
    assign step_error_q = se_q_reg;
    assign step_exponent = se_exponent_reg;
    assign step_update = se_update_reg;

    // Firmware access results and coefficient saturation, gathered from the lanes
    logic        coef_ack_reg;
    logic [31:0] coef_rdata_reg;
    logic        coef_sat_reg;
    logic [31:0] lane_access_value;

    always_comb begin
        lane_access_value = '0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_access_ack[l]) begin
                lane_access_value = lane_access_value | lane_access_data[l];
            end
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            coef_ack_reg <= 1'b0;
            coef_sat_reg <= 1'b0;
        end else begin
            coef_ack_reg <= (lane_access_ack != '0);
            coef_sat_reg <= (lane_coef_saturated != '0);
        end
    end

    always_ff @(posedge clk) begin
        if (lane_access_ack != '0) begin
            coef_rdata_reg <= lane_access_value;
        end
    end

    assign coef_ack = coef_ack_reg;
    assign coef_rdata = coef_rdata_reg;
    assign coef_sat_pulse = coef_sat_reg;

    // The basis arrives in cycle 13 of the sample that started this schedule
    basis_timing: assert property (@(posedge clk) disable iff (!core_rst_n) basis_valid == stage_reg[13]);

endmodule
