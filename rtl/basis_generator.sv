// Basis generator: forms x, x|x|^2 and x|x|^4 of each aligned reference sample.
// Two multipliers (one for I, one for Q) are shared over the slot: the squares for p2,
// then p2 times its own halves for p4, then x times p2 and x times p4. One rounding
// shifter per part scales x|x|^2 by S3 in cycle 12 and x|x|^4 in cycle 14 by the S5 taken with S3.
// The results are held for the lanes' tap windows, which load them in cycle 15.

module basis_generator #(
    parameter int LANES = 3
) (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             scan_en,
    input  logic             aligned_pulse,
    input  logic [11:0]      aligned_i,
    input  logic [11:0]      aligned_q,
    input  logic             aligned_txon,
    input  logic [4:0]       aligned_channel,
    input  logic             cfg_enable,
    input  logic [4:0]       cfg_s3,
    input  logic [4:0]       cfg_s5,
    output logic [LANES-1:0] lane_pulse,
    output logic [LANES-1:0] lane_enable,
    output logic [LANES-1:0][4:0] lane_profile,
    output logic             basis_valid,
    output logic [23:0]      basis_linear,
    output logic [31:0]      basis_third,
    output logic [31:0]      basis_fifth,
    output logic [4:0]       basis_profile,
    output logic             basis_txon,
    output logic             basis_enable,
    output logic [23:0]      power_term
);

    function automatic logic [15:0] round_saturate(input logic signed [37:0] value, input logic [4:0] shift);
        logic signed [38:0] doubled;
        logic signed [38:0] shifted;
        logic signed [38:0] rounded;
        logic [15:0] result;
        doubled = {value, 1'b0};
        shifted = doubled >>> shift;
        rounded = (shifted + 39'sd1) >>> 1;
        if (rounded > 39'sd32767) begin
            result = 16'h7FFF;
        end else if (rounded < -39'sd32768) begin
            result = 16'h8000;
        end else begin
            result = rounded[15:0];
        end
        return result;
    endfunction

    // Cycle of the sample, from the aligned word in cycle 5
    logic [14:6] stage_reg;
    logic        pipeline_enable_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_reg <= '0;
            pipeline_enable_reg <= 1'b0;
            lane_pulse <= '0;
        end else begin
            stage_reg <= {stage_reg[13:6], aligned_pulse};
            pipeline_enable_reg <= aligned_pulse || (stage_reg[13:6] != '0);
            lane_pulse <= {LANES{stage_reg[13]}};
        end
    end

    assign basis_valid = stage_reg[13];

    // Clock gates
    logic pipeline_clock;
    logic power_clock;
    logic output_clock;
    logic fifth_clock;

    clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(pipeline_enable_reg),
        .test_enable(scan_en),
        .gated_clk(pipeline_clock)
    );

    clock_gate u_power_gate (
        .clk(clk),
        .enable(stage_reg[8]),
        .test_enable(scan_en),
        .gated_clk(power_clock)
    );

    clock_gate u_output_gate (
        .clk(clk),
        .enable(stage_reg[12]),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    clock_gate u_fifth_gate (
        .clk(clk),
        .enable(stage_reg[14]),
        .test_enable(scan_en),
        .gated_clk(fifth_clock)
    );

    // Operand selection
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;
    logic [23:0]        power_reg;
    logic [23:0]        fourth_power_reg;
    logic signed [12:0] operand_a_i;
    logic signed [12:0] operand_a_q;
    logic signed [24:0] operand_b_i;
    logic signed [24:0] operand_b_q;

    assign x_i = aligned_i;
    assign x_q = aligned_q;

    always_comb begin
        if (stage_reg[9]) begin
            operand_a_i = {1'b0, power_reg[11:0]};
            operand_a_q = {1'b0, power_reg[23:12]};
        end else begin
            operand_a_i = 13'(x_i);
            operand_a_q = 13'(x_q);
        end
        if (stage_reg[6]) begin
            operand_b_i = 25'(x_i);
            operand_b_q = 25'(x_q);
        end else if (stage_reg[9] || stage_reg[10]) begin
            operand_b_i = {1'b0, power_reg};
            operand_b_q = {1'b0, power_reg};
        end else begin
            operand_b_i = {1'b0, fourth_power_reg};
            operand_b_q = {1'b0, fourth_power_reg};
        end
    end

    // Multipliers, split on the low and high halves of operand b
    logic signed [13:0] low_b_i;
    logic signed [13:0] low_b_q;
    logic signed [11:0] high_b_i;
    logic signed [11:0] high_b_q;
    logic signed [26:0] low_product_i_reg;
    logic signed [26:0] low_product_q_reg;
    logic signed [24:0] high_product_i_reg;
    logic signed [24:0] high_product_q_reg;
    logic signed [37:0] product_i_reg;
    logic signed [37:0] product_q_reg;

    assign low_b_i = {1'b0, operand_b_i[12:0]};
    assign low_b_q = {1'b0, operand_b_q[12:0]};
    assign high_b_i = operand_b_i[24:13];
    assign high_b_q = operand_b_q[24:13];

    always_ff @(posedge pipeline_clock) begin
        low_product_i_reg <= operand_a_i * low_b_i;
        low_product_q_reg <= operand_a_q * low_b_q;
        high_product_i_reg <= operand_a_i * high_b_i;
        high_product_q_reg <= operand_a_q * high_b_q;
        product_i_reg <= (38'(high_product_i_reg) <<< 13) + 38'(low_product_i_reg);
        product_q_reg <= (38'(high_product_q_reg) <<< 13) + 38'(low_product_q_reg);
    end

    // p2 from the squares, p4 from p2 times its halves
    always_ff @(posedge power_clock) begin
        power_reg <= product_i_reg[23:0] + product_q_reg[23:0];
    end

    always_ff @(posedge pipeline_clock) begin
        fourth_power_reg <= 24'(({product_q_reg[35:0], 12'd0} + {12'd0, product_i_reg[35:0]}) >> 23);
    end

    assign power_term = power_reg;

    // Rounding and saturation
    // S5 is taken in cycle 12 with S3, so that a BASIS_SCALE write landing between the two
    // roundings cannot give one sample the old S3 and the new S5.
    logic [4:0]  fifth_scale_reg;
    logic [4:0]  scale_shift;
    logic [15:0] scaled_i;
    logic [15:0] scaled_q;

    assign scale_shift = stage_reg[12] ? cfg_s3 : fifth_scale_reg;
    assign scaled_i = round_saturate(product_i_reg, scale_shift);
    assign scaled_q = round_saturate(product_q_reg, scale_shift);

    // Held basis of the newest sample, with the profile and ENABLE of the sample once for
    // error_step and once for each lane
    always_ff @(posedge output_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            basis_profile <= '0;
            basis_txon <= 1'b0;
            basis_enable <= 1'b0;
            lane_profile <= '0;
            lane_enable <= '0;
        end else begin
            basis_profile <= aligned_channel;
            basis_txon <= aligned_txon;
            basis_enable <= cfg_enable;
            lane_profile <= {LANES{aligned_channel}};
            lane_enable <= {LANES{cfg_enable}};
        end
    end

    always_ff @(posedge output_clock) begin
        fifth_scale_reg <= cfg_s5;
        basis_linear <= {aligned_q, aligned_i};
        basis_third <= {scaled_q, scaled_i};
    end

    always_ff @(posedge fifth_clock) begin
        basis_fifth <= {scaled_q, scaled_i};
    end

endmodule
