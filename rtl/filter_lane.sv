// Filter and update lane: holds coefficients j = 8 x LANE_INDEX + k (k = 0 to 7) of all 32
// profiles in its own macro and its slice of the tap window. Each sample reads coefficient k on
// port 1 in cycle 16 + k; the read feeds the complex MAC of that sample and, two samples later,
// the normalized-LMS update of the sample whose step-error has arrived, which is written back on
// port 0 five cycles after the read. Port 0 also serves the coefficient clear and firmware access.

module filter_lane #(
    parameter int LANES = 3,
    parameter int LANE_INDEX = 0
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        cfg_enable,
    input  logic [4:0]  cfg_sh1,
    input  logic [4:0]  cfg_sh3,
    input  logic [4:0]  cfg_sh5,
    input  logic        lane_pulse,
    input  logic        lane_enable,
    input  logic [4:0]  lane_profile,
    input  logic [23:0] basis_linear,
    input  logic [31:0] basis_third,
    input  logic [31:0] basis_fifth,
    input  logic [23:0] linear_chain_in,
    input  logic [31:0] third_chain_in,
    input  logic [31:0] fifth_chain_in,
    output logic [23:0] linear_chain_out,
    output logic [31:0] third_chain_out,
    output logic [31:0] fifth_chain_out,
    input  logic [15:0] step_error_i,
    input  logic [15:0] step_error_q,
    input  logic [4:0]  step_exponent,
    input  logic        step_update,
    input  logic        clear_start_pulse,
    input  logic        coef_req,
    input  logic        coef_write,
    input  logic [1:0]  coef_lane,
    input  logic [7:0]  coef_word,
    input  logic [31:0] coef_wdata,
    output logic        access_ack,
    output logic [31:0] access_data,
    output logic [35:0] lane_sum_i,
    output logic [35:0] lane_sum_q,
    output logic        coef_saturated
);

    // Order (0 linear, 1 third, 2 fifth) and tap of coefficient k of this lane
    function automatic int order_of(input int k);
        int j;
        int order;
        j = 8 * LANE_INDEX + k;
        if (j < 4 * LANES) begin
            order = 0;
        end else if (j < 6 * LANES) begin
            order = 1;
        end else begin
            order = 2;
        end
        return order;
    endfunction

    function automatic int tap_of(input int k);
        int j;
        int tap;
        j = 8 * LANE_INDEX + k;
        if (j < 4 * LANES) begin
            tap = j;
        end else if (j < 6 * LANES) begin
            tap = j - 4 * LANES;
        end else begin
            tap = j - 6 * LANES;
        end
        return tap;
    endfunction

    function automatic int first_of(input int order);
        int first;
        first = 8;
        for (int k = 7; k >= 0; k--) begin
            if (order_of(k) == order) begin
                first = k;
            end
        end
        return first;
    endfunction

    function automatic int last_of(input int order);
        int last;
        last = -1;
        for (int k = 0; k < 8; k++) begin
            if (order_of(k) == order) begin
                last = k;
            end
        end
        return last;
    endfunction

    function automatic logic [15:0] order_table();
        logic [15:0] table_bits;
        for (int k = 0; k < 8; k++) begin
            table_bits[2 * k +: 2] = 2'(order_of(k));
        end
        return table_bits;
    endfunction

    localparam logic [15:0] ORDER_TABLE = order_table();

    // Sample schedule: the window moves in cycle 15, reads run in cycles 16 to 23
    logic window_shift_reg;
    logic window_moved_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            window_shift_reg <= 1'b0;
            window_moved_reg <= 1'b0;
        end else begin
            window_shift_reg <= lane_pulse;
            window_moved_reg <= window_shift_reg;
        end
    end

    // Clock gates
    logic [5:0] enable_hold_reg;
    logic       datapath_enable_reg;
    logic       window_clock;
    logic       datapath_clock;

    // The datapath clock runs on for 63 cycles after ENABLE falls, so a sample that started
    // with ENABLE set finishes its MAC and update.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_hold_reg <= '0;
            datapath_enable_reg <= 1'b0;
        end else begin
            if (cfg_enable) begin
                enable_hold_reg <= 6'd63;
            end else if (enable_hold_reg != '0) begin
                enable_hold_reg <= enable_hold_reg - 6'd1;
            end
            datapath_enable_reg <= cfg_enable || (enable_hold_reg != '0);
        end
    end

    clock_gate u_window_gate (
        .clk(clk),
        .enable(window_shift_reg),
        .test_enable(scan_en),
        .gated_clk(window_clock)
    );

    clock_gate u_datapath_gate (
        .clk(clk),
        .enable(datapath_enable_reg),
        .test_enable(scan_en),
        .gated_clk(datapath_clock)
    );

    // Tap window slice. Each order's line holds this lane's taps and the older entries that the
    // update needs: it reads two entries further on, and coefficient 7 may read one more when the
    // next sample's window move comes between its read and its operand.
    logic [31:0] mac_candidate [8];
    logic [31:0] update_candidate [8];
    logic [31:0] mac_late_candidate;
    logic [31:0] update_late_candidate;

    for (genvar order = 0; order < 3; order++) begin : gen_line
        localparam int FIRST_K = first_of(order);
        localparam int LAST_K = last_of(order);

        if (LAST_K >= 0) begin : gen_present
            localparam int FIRST_TAP = tap_of(FIRST_K);
            localparam int LAST_TAP = tap_of(LAST_K);
            localparam int DEPTH = LAST_TAP - FIRST_TAP + ((LAST_K == 7) ? 4 : 3);
            localparam int WIDTH = (order == 0) ? 24 : 32;

            logic [WIDTH-1:0] entry [DEPTH];
            logic [WIDTH-1:0] line_input;
            logic [31:0]      widened [DEPTH];

            if (order == 0) begin : gen_linear
                assign line_input = (FIRST_TAP == 0) ? basis_linear : linear_chain_in;
                assign linear_chain_out = entry[LAST_TAP - FIRST_TAP];
                // b1 = 16x
                for (genvar e = 0; e < DEPTH; e++) begin : gen_widen
                    assign widened[e] = {entry[e][23:12], 4'd0, entry[e][11:0], 4'd0};
                end
            end else begin : gen_scaled
                if (order == 1) begin : gen_third
                    assign line_input = (FIRST_TAP == 0) ? basis_third : third_chain_in;
                    assign third_chain_out = entry[LAST_TAP - FIRST_TAP];
                end else begin : gen_fifth
                    assign line_input = (FIRST_TAP == 0) ? basis_fifth : fifth_chain_in;
                    assign fifth_chain_out = entry[LAST_TAP - FIRST_TAP];
                end
                for (genvar e = 0; e < DEPTH; e++) begin : gen_widen
                    assign widened[e] = entry[e];
                end
            end

            always_ff @(posedge window_clock or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    for (int e = 0; e < DEPTH; e++) begin
                        entry[e] <= '0;
                    end
                end else begin
                    entry[0] <= line_input;
                    for (int e = 1; e < DEPTH; e++) begin
                        entry[e] <= entry[e - 1];
                    end
                end
            end

            for (genvar k = FIRST_K; k <= LAST_K; k++) begin : gen_tap
                assign mac_candidate[k] = widened[tap_of(k) - FIRST_TAP];
                assign update_candidate[k] = widened[tap_of(k) - FIRST_TAP + 2];
            end

            if (LAST_K == 7) begin : gen_late
                assign mac_late_candidate = widened[LAST_TAP - FIRST_TAP + 1];
                assign update_late_candidate = widened[LAST_TAP - FIRST_TAP + 3];
            end
        end else begin : gen_absent
            if (order == 0) begin : gen_linear
                assign linear_chain_out = '0;
            end else if (order == 1) begin : gen_third
                assign third_chain_out = '0;
            end else begin : gen_fifth
                assign fifth_chain_out = '0;
            end
        end
    end

    // Port 1 read schedule: coefficient k at the macro in cycle 16 + k
    logic       clear_busy_reg;
    logic       read_active_reg;
    logic [7:0] read_address_reg;
    logic       read_select_n_reg;
    logic       read_next_active;
    logic [7:0] read_next_address;
    logic       read_next_select;

    always_comb begin
        if (window_shift_reg) begin
            read_next_active = lane_enable;
            read_next_address = {lane_profile, 3'd0};
        end else if (read_active_reg) begin
            read_next_active = (read_address_reg[2:0] != 3'd7);
            read_next_address = {read_address_reg[7:3], read_address_reg[2:0] + 3'd1};
        end else begin
            read_next_active = 1'b0;
            read_next_address = read_address_reg;
        end
    end

    // Reads stop while the clear writes, so the two ports never meet on one word
    assign read_next_select = read_next_active && !clear_busy_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_active_reg <= 1'b0;
            read_address_reg <= '0;
            read_select_n_reg <= 1'b1;
        end else begin
            read_active_reg <= read_next_active;
            read_address_reg <= read_next_address;
            read_select_n_reg <= !read_next_select;
        end
    end

    // Control pipeline behind the read: capture, operand, partial product, product
    logic       capture_valid_reg;
    logic [7:0] capture_address_reg;
    logic       operand_valid_reg;
    logic [7:0] operand_address_reg;
    logic       partial_update_reg;
    logic [7:0] partial_address_reg;
    logic       product_update_reg;
    logic [7:0] product_address_reg;
    logic       step_update_reg;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_valid_reg <= 1'b0;
            operand_valid_reg <= 1'b0;
            partial_update_reg <= 1'b0;
            product_update_reg <= 1'b0;
        end else begin
            capture_valid_reg <= !read_select_n_reg;
            operand_valid_reg <= capture_valid_reg;
            partial_update_reg <= operand_valid_reg && step_update_reg;
            product_update_reg <= partial_update_reg;
        end
    end

    always_ff @(posedge clk) begin
        capture_address_reg <= read_address_reg;
        operand_address_reg <= capture_address_reg;
        partial_address_reg <= operand_address_reg;
        product_address_reg <= partial_address_reg;
    end

    // Step-error of the sample two slots back, one register set per lane
    logic signed [15:0] step_error_i_reg;
    logic signed [15:0] step_error_q_reg;
    logic [4:0]         step_exponent_reg;

    always_ff @(posedge datapath_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step_update_reg <= 1'b0;
        end else begin
            step_update_reg <= step_update;
        end
    end

    always_ff @(posedge datapath_clock) begin
        step_error_i_reg <= step_error_i;
        step_error_q_reg <= step_error_q;
        step_exponent_reg <= step_exponent;
    end

    // Basis operands, taken from the window in the capture cycle
    logic [2:0]  capture_k;
    logic        capture_late;
    logic [31:0] mac_operand_reg;
    logic [31:0] update_operand_reg;

    assign capture_k = capture_address_reg[2:0];
    assign capture_late = window_moved_reg && (capture_k == 3'd7);

    always_ff @(posedge datapath_clock) begin
        mac_operand_reg <= capture_late ? mac_late_candidate : mac_candidate[capture_k];
        update_operand_reg <= capture_late ? update_late_candidate : update_candidate[capture_k];
    end

    // Coefficient memory
    logic        access_select_n_reg;
    logic        access_write_n_reg;
    logic [7:0]  access_address_reg;
    logic [31:0] access_write_data_reg;
    logic [31:0] read_data;

    coefficient_ram u_ram (
        .clk(clk),
        .test_mode(test_mode),
        .access_select_n(access_select_n_reg),
        .access_write_n(access_write_n_reg),
        .access_address(access_address_reg),
        .access_write_data(access_write_data_reg),
        .access_read_data(access_data),
        .read_select_n(read_select_n_reg),
        .read_address(read_address_reg),
        .read_data(read_data)
    );

    // MAC stage 1: c x b on the low and high bytes of b
    logic signed [15:0] coefficient_i;
    logic signed [15:0] coefficient_q;
    logic signed [8:0]  mac_low_b_i;
    logic signed [8:0]  mac_low_b_q;
    logic signed [7:0]  mac_high_b_i;
    logic signed [7:0]  mac_high_b_q;
    logic signed [25:0] mac_low_i_reg;
    logic signed [25:0] mac_low_q_reg;
    logic signed [24:0] mac_high_i_reg;
    logic signed [24:0] mac_high_q_reg;

    assign coefficient_i = read_data[15:0];
    assign coefficient_q = read_data[31:16];
    assign mac_low_b_i = {1'b0, mac_operand_reg[7:0]};
    assign mac_low_b_q = {1'b0, mac_operand_reg[23:16]};
    assign mac_high_b_i = mac_operand_reg[15:8];
    assign mac_high_b_q = mac_operand_reg[31:24];

    always_ff @(posedge datapath_clock) begin
        mac_low_i_reg <= coefficient_i * mac_low_b_i - coefficient_q * mac_low_b_q;
        mac_low_q_reg <= coefficient_i * mac_low_b_q + coefficient_q * mac_low_b_i;
        mac_high_i_reg <= coefficient_i * mac_high_b_i - coefficient_q * mac_high_b_q;
        mac_high_q_reg <= coefficient_i * mac_high_b_q + coefficient_q * mac_high_b_i;
    end

    // MAC stage 2 and lane sum
    logic signed [32:0] mac_product_i_reg;
    logic signed [32:0] mac_product_q_reg;
    logic signed [35:0] accumulator_i_reg;
    logic signed [35:0] accumulator_q_reg;
    logic               product_first;

    assign product_first = (product_address_reg[2:0] == 3'd0);

    always_ff @(posedge datapath_clock) begin
        mac_product_i_reg <= (33'(mac_high_i_reg) <<< 8) + 33'(mac_low_i_reg);
        mac_product_q_reg <= (33'(mac_high_q_reg) <<< 8) + 33'(mac_low_q_reg);
        accumulator_i_reg <= (product_first ? 36'sd0 : accumulator_i_reg) + 36'(mac_product_i_reg);
        accumulator_q_reg <= (product_first ? 36'sd0 : accumulator_q_reg) + 36'(mac_product_q_reg);
    end

    assign lane_sum_i = accumulator_i_reg;
    assign lane_sum_q = accumulator_q_reg;

    // Update stage 1: se x conj(b) on the low and high bytes of b, and the shift E + SH
    logic signed [8:0]  update_low_b_i;
    logic signed [8:0]  update_low_b_q;
    logic signed [7:0]  update_high_b_i;
    logic signed [7:0]  update_high_b_q;
    logic signed [25:0] update_low_i_reg;
    logic signed [25:0] update_low_q_reg;
    logic signed [24:0] update_high_i_reg;
    logic signed [24:0] update_high_q_reg;
    logic [1:0]         operand_order;
    logic [4:0]         order_shift;
    logic [5:0]         update_shift_reg;

    assign update_low_b_i = {1'b0, update_operand_reg[7:0]};
    assign update_low_b_q = {1'b0, update_operand_reg[23:16]};
    assign update_high_b_i = update_operand_reg[15:8];
    assign update_high_b_q = update_operand_reg[31:24];
    assign operand_order = ORDER_TABLE[2 * operand_address_reg[2:0] +: 2];

    always_comb begin
        case (operand_order)
            2'd0: order_shift = cfg_sh1;
            2'd1: order_shift = cfg_sh3;
            default: order_shift = cfg_sh5;
        endcase
    end

    always_ff @(posedge datapath_clock) begin
        update_low_i_reg <= step_error_i_reg * update_low_b_i + step_error_q_reg * update_low_b_q;
        update_low_q_reg <= step_error_q_reg * update_low_b_i - step_error_i_reg * update_low_b_q;
        update_high_i_reg <= step_error_i_reg * update_high_b_i + step_error_q_reg * update_high_b_q;
        update_high_q_reg <= step_error_q_reg * update_high_b_i - step_error_i_reg * update_high_b_q;
        update_shift_reg <= step_exponent_reg + order_shift;
    end

    // Update stage 2: g rounded and shifted by E + SH. Any shift above 33 gives zero, as the
    // product is at most 2^31 in magnitude.
    logic signed [33:0] update_round;
    logic signed [33:0] update_sum_i;
    logic signed [33:0] update_sum_q;
    logic signed [33:0] update_scaled_i;
    logic signed [33:0] update_scaled_q;
    logic               update_zero;
    logic signed [15:0] update_delta_i_reg;
    logic signed [15:0] update_delta_q_reg;

    assign update_zero = (update_shift_reg > 6'd33);
    assign update_round = (update_shift_reg == 6'd0 || update_zero) ? 34'sd0 : (34'sd1 <<< (update_shift_reg - 6'd1));
    assign update_sum_i = (34'(update_high_i_reg) <<< 8) + 34'(update_low_i_reg) + update_round;
    assign update_sum_q = (34'(update_high_q_reg) <<< 8) + 34'(update_low_q_reg) + update_round;
    assign update_scaled_i = update_zero ? 34'sd0 : (update_sum_i >>> update_shift_reg);
    assign update_scaled_q = update_zero ? 34'sd0 : (update_sum_q >>> update_shift_reg);

    always_ff @(posedge datapath_clock) begin
        if (update_scaled_i > 34'sd32767) begin
            update_delta_i_reg <= 16'sh7FFF;
        end else if (update_scaled_i < -34'sd32768) begin
            update_delta_i_reg <= 16'sh8000;
        end else begin
            update_delta_i_reg <= update_scaled_i[15:0];
        end
        if (update_scaled_q > 34'sd32767) begin
            update_delta_q_reg <= 16'sh7FFF;
        end else if (update_scaled_q < -34'sd32768) begin
            update_delta_q_reg <= 16'sh8000;
        end else begin
            update_delta_q_reg <= update_scaled_q[15:0];
        end
    end

    // Coefficient as read for the sample two slots on, delayed to the update
    logic [31:0] coefficient_delay_reg;
    logic [31:0] coefficient_old_reg;

    always_ff @(posedge datapath_clock) begin
        coefficient_delay_reg <= read_data;
        coefficient_old_reg <= coefficient_delay_reg;
    end

    // Saturating add
    logic signed [15:0] old_i;
    logic signed [15:0] old_q;
    logic signed [16:0] new_sum_i;
    logic signed [16:0] new_sum_q;
    logic               new_saturated_i;
    logic               new_saturated_q;
    logic [15:0]        new_i;
    logic [15:0]        new_q;

    assign old_i = coefficient_old_reg[15:0];
    assign old_q = coefficient_old_reg[31:16];
    assign new_sum_i = old_i + update_delta_i_reg;
    assign new_sum_q = old_q + update_delta_q_reg;
    assign new_saturated_i = (new_sum_i[16] != new_sum_i[15]);
    assign new_saturated_q = (new_sum_q[16] != new_sum_q[15]);
    assign new_i = new_saturated_i ? (new_sum_i[16] ? 16'h8000 : 16'h7FFF) : new_sum_i[15:0];
    assign new_q = new_saturated_q ? (new_sum_q[16] ? 16'h8000 : 16'h7FFF) : new_sum_q[15:0];

    // Port 0: clear engine, update write and firmware access
    logic [7:0] clear_address_reg;
    logic       access_pending_reg;
    logic       access_issue_reg;
    logic       access_return_reg;
    logic       access_ack_reg;
    logic       coef_saturated_reg;
    logic       firmware_request;
    logic       firmware_conflict;
    logic       firmware_go;

    assign firmware_request = coef_req && (coef_lane == 2'(LANE_INDEX));
    // A firmware write waits while port 1 reads its word in the same cycle
    assign firmware_conflict = !access_write_n_reg && read_next_select && (read_next_address == access_address_reg);
    assign firmware_go = access_pending_reg && !firmware_conflict;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_busy_reg <= 1'b1;
            clear_address_reg <= '0;
        end else if (clear_start_pulse) begin
            clear_busy_reg <= 1'b1;
            clear_address_reg <= '0;
        end else if (clear_busy_reg) begin
            clear_address_reg <= clear_address_reg + 8'd1;
            if (clear_address_reg == 8'd255) begin
                clear_busy_reg <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_select_n_reg <= 1'b1;
            access_write_n_reg <= 1'b1;
            access_address_reg <= '0;
            access_write_data_reg <= '0;
        end else if (clear_busy_reg) begin
            access_select_n_reg <= 1'b0;
            access_write_n_reg <= 1'b0;
            access_address_reg <= clear_address_reg;
            access_write_data_reg <= '0;
        end else if (product_update_reg) begin
            access_select_n_reg <= 1'b0;
            access_write_n_reg <= 1'b0;
            access_address_reg <= product_address_reg;
            access_write_data_reg <= {new_q, new_i};
        end else if (firmware_request) begin
            access_select_n_reg <= 1'b1;
            access_write_n_reg <= !coef_write;
            access_address_reg <= coef_word;
            access_write_data_reg <= coef_wdata;
        end else begin
            access_select_n_reg <= !firmware_go;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_pending_reg <= 1'b0;
            access_issue_reg <= 1'b0;
            access_return_reg <= 1'b0;
            access_ack_reg <= 1'b0;
            coef_saturated_reg <= 1'b0;
        end else begin
            access_pending_reg <= firmware_request || (access_pending_reg && !firmware_go);
            access_issue_reg <= firmware_go;
            access_return_reg <= access_issue_reg;
            access_ack_reg <= access_return_reg;
            coef_saturated_reg <= product_update_reg && (new_saturated_i || new_saturated_q);
        end
    end

    assign access_ack = access_ack_reg;
    assign coef_saturated = coef_saturated_reg;

    // Port 0 and port 1 never meet on one word
    port_collision: assert property (@(posedge clk) disable iff (!core_rst_n)
        !(!access_select_n_reg && !access_write_n_reg && !read_select_n_reg && (access_address_reg == read_address_reg)));

    // Clear, update and firmware never share port 0: firmware access comes only with the clear
    // finished and no update in flight, one request at a time
    port_owner: assert property (@(posedge clk) disable iff (!core_rst_n)
        !(clear_busy_reg && product_update_reg)
        && !((firmware_request || access_pending_reg) && (clear_busy_reg || product_update_reg))
        && !(firmware_request && access_pending_reg));

    // Read schedule: coefficient k of the sample whose window moved in cycle 15 is read in cycle 16 + k
    for (genvar k = 0; k < 8; k++) begin : gen_schedule_check
        read_schedule: assert property (@(posedge clk) disable iff (!core_rst_n)
            read_select_n_reg || (read_address_reg[2:0] != 3'(k))
            || ($past(window_shift_reg, k + 1) && (read_address_reg[7:3] == $past(lane_profile, k + 1))));
    end

    read_start: assert property (@(posedge clk) disable iff (!core_rst_n)
        !$past(window_shift_reg && lane_enable && !clear_busy_reg) || !read_select_n_reg);

    // Loop order: an update writes the word read four cycles before, and no read of that word
    // comes between that read and the write, so the next read returns the new value
    loop_order: assert property (@(posedge clk) disable iff (!core_rst_n)
        !product_update_reg
        || (!$past(read_select_n_reg, 4) && ($past(read_address_reg, 4) == product_address_reg)
            && ($past(read_select_n_reg, 3) || ($past(read_address_reg, 3) != product_address_reg))
            && ($past(read_select_n_reg, 2) || ($past(read_address_reg, 2) != product_address_reg))
            && ($past(read_select_n_reg, 1) || ($past(read_address_reg, 1) != product_address_reg))
            && (read_select_n_reg || (read_address_reg != product_address_reg))));

endmodule
