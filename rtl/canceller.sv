// Co-site interference canceller: reference history, delay search, adaptive filter lanes and AHB registers.
// The core runs on clk. Only the AHB slave and its end of the register bridge run on hclk.

module canceller #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        gnss_valid,
    input  logic [9:0]  gnss_i,
    input  logic [9:0]  gnss_q,
    input  logic        ref_valid,
    input  logic [11:0] ref_i,
    input  logic [11:0] ref_q,
    input  logic        ref_txon,
    input  logic [4:0]  ref_channel,

    output logic        clean_valid,
    output logic [11:0] clean_i,
    output logic [11:0] clean_q,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Core reset
    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // Chains are stitched after placement
    assign scan_out = '0;

    // AHB slave and register bridge
    logic        bus_capture;
    logic        bus_send;
    logic        bus_done;
    logic        bus_error;
    logic [31:0] bus_rdata;
    logic        core_in_reset;
    logic        irq_level;
    logic        request_valid;
    logic        request_write;
    logic [12:2] request_address;
    logic [31:0] request_wdata;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_rdata;

    ahb_slave #(
        .LANES(LANES)
    ) u_ahb_slave (
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hsize(ahb_hsize),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_irq(ahb_irq),
        .bus_capture(bus_capture),
        .bus_send(bus_send),
        .bus_done(bus_done),
        .bus_error(bus_error),
        .bus_rdata(bus_rdata),
        .core_in_reset(core_in_reset),
        .irq_level(irq_level)
    );

    register_bridge u_register_bridge (
        .hclk(hclk),
        .hresetn(hresetn),
        .bus_address(ahb_haddr[12:2]),
        .bus_write(ahb_hwrite),
        .bus_wdata(ahb_hwdata),
        .bus_capture(bus_capture),
        .bus_send(bus_send),
        .bus_done(bus_done),
        .bus_error(bus_error),
        .bus_rdata(bus_rdata),
        .core_in_reset(core_in_reset),
        .clk(clk),
        .rst_n(core_rst_n),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_wdata(request_wdata),
        .response_valid(response_valid),
        .response_error(response_error),
        .response_rdata(response_rdata)
    );

    // Registers
    logic        cfg_enable;
    logic        cfg_adapt;
    logic [4:0]  cfg_s3;
    logic [4:0]  cfg_s5;
    logic [7:0]  cfg_mu;
    logic [4:0]  cfg_sh1;
    logic [4:0]  cfg_sh3;
    logic [4:0]  cfg_sh5;
    logic [10:0] align_d;
    logic [15:0] search_length;
    logic        search_start_pulse;
    logic        search_abort_pulse;
    logic        clear_start_pulse;
    logic        coef_req;
    logic        coef_write;
    logic [1:0]  coef_lane;
    logic [7:0]  coef_word;
    logic [31:0] coef_wdata;
    logic        coef_ack;
    logic [31:0] coef_rdata;
    logic        clear_busy;
    logic        clear_done_pulse;
    logic        drained;
    logic        warm;
    logic [23:0] power;
    logic        output_sat_pulse;
    logic        coef_sat_pulse;
    logic        slip_pulse;
    logic        search_busy;
    logic        search_done_pulse;
    logic        search_valid;
    logic [10:0] search_lag;
    logic [18:0] search_peak;

    control_registers #(
        .LANES(LANES)
    ) u_control_registers (
        .clk(clk),
        .rst_n(core_rst_n),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_wdata(request_wdata),
        .response_valid(response_valid),
        .response_error(response_error),
        .response_rdata(response_rdata),
        .cfg_enable(cfg_enable),
        .cfg_adapt(cfg_adapt),
        .cfg_s3(cfg_s3),
        .cfg_s5(cfg_s5),
        .cfg_mu(cfg_mu),
        .cfg_sh1(cfg_sh1),
        .cfg_sh3(cfg_sh3),
        .cfg_sh5(cfg_sh5),
        .align_d(align_d),
        .search_length(search_length),
        .search_start_pulse(search_start_pulse),
        .search_abort_pulse(search_abort_pulse),
        .clear_start_pulse(clear_start_pulse),
        .coef_req(coef_req),
        .coef_write(coef_write),
        .coef_lane(coef_lane),
        .coef_word(coef_word),
        .coef_wdata(coef_wdata),
        .coef_ack(coef_ack),
        .coef_rdata(coef_rdata),
        .clear_busy(clear_busy),
        .clear_done_pulse(clear_done_pulse),
        .drained(drained),
        .warm(warm),
        .power(power),
        .output_sat_pulse(output_sat_pulse),
        .coef_sat_pulse(coef_sat_pulse),
        .slip_pulse(slip_pulse),
        .search_busy(search_busy),
        .search_done_pulse(search_done_pulse),
        .search_valid(search_valid),
        .search_lag(search_lag),
        .search_peak(search_peak),
        .irq_level(irq_level)
    );

    // Reference capture and history ring
    logic        sample_pulse;
    logic [9:0]  sample_i;
    logic [9:0]  sample_q;
    logic        sample_continuous;
    logic        read_slot;
    logic        write_enable;
    logic        write_held;
    logic [29:0] write_word;
    logic [10:0] ring_count;
    logic        count_advance;
    logic [11:0] entries_written;
    logic        aligned_pulse;
    logic [11:0] aligned_i;
    logic [11:0] aligned_q;
    logic        aligned_txon;
    logic [4:0]  aligned_channel;
    logic        search_read;
    logic [5:0]  search_pass;
    logic        search_word_pulse;
    logic        search_sign_i;
    logic        search_sign_q;
    logic        search_txon;

    reference_capture u_reference_capture (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .gnss_valid(gnss_valid),
        .gnss_i(gnss_i),
        .gnss_q(gnss_q),
        .ref_valid(ref_valid),
        .ref_i(ref_i),
        .ref_q(ref_q),
        .ref_txon(ref_txon),
        .ref_channel(ref_channel),
        .sample_pulse(sample_pulse),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_continuous(sample_continuous),
        .slip_pulse(slip_pulse),
        .read_slot(read_slot),
        .write_enable(write_enable),
        .write_held(write_held),
        .write_word(write_word),
        .ring_count(ring_count),
        .count_advance(count_advance),
        .entries_written(entries_written)
    );

    history_ring u_history_ring (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .sample_pulse(sample_pulse),
        .align_d(align_d),
        .read_slot(read_slot),
        .write_enable(write_enable),
        .write_held(write_held),
        .write_word(write_word),
        .ring_count(ring_count),
        .count_advance(count_advance),
        .entries_written(entries_written),
        .aligned_pulse(aligned_pulse),
        .aligned_i(aligned_i),
        .aligned_q(aligned_q),
        .aligned_txon(aligned_txon),
        .aligned_channel(aligned_channel),
        .search_read(search_read),
        .search_pass(search_pass),
        .search_word_pulse(search_word_pulse),
        .search_sign_i(search_sign_i),
        .search_sign_q(search_sign_q),
        .search_txon(search_txon)
    );

    // Coarse delay search
    delay_search u_delay_search (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .sample_pulse(sample_pulse),
        .gnss_sign_i(sample_i[9]),
        .gnss_sign_q(sample_q[9]),
        .search_read(search_read),
        .search_pass(search_pass),
        .search_word_pulse(search_word_pulse),
        .search_sign_i(search_sign_i),
        .search_sign_q(search_sign_q),
        .search_txon(search_txon),
        .search_start_pulse(search_start_pulse),
        .search_abort_pulse(search_abort_pulse),
        .search_length(search_length),
        .search_busy(search_busy),
        .search_done_pulse(search_done_pulse),
        .search_valid(search_valid),
        .search_lag(search_lag),
        .search_peak(search_peak)
    );

    // Basis generator
    logic [LANES-1:0] lane_pulse;
    logic [LANES-1:0] lane_enable;
    logic [LANES-1:0][4:0] lane_profile;
    logic             basis_valid;
    logic [23:0]      basis_linear;
    logic [31:0]      basis_third;
    logic [31:0]      basis_fifth;
    logic [4:0]       basis_profile;
    logic             basis_txon;
    logic             basis_enable;
    logic [23:0]      power_term;

    basis_generator #(
        .LANES(LANES)
    ) u_basis_generator (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .aligned_pulse(aligned_pulse),
        .aligned_i(aligned_i),
        .aligned_q(aligned_q),
        .aligned_txon(aligned_txon),
        .aligned_channel(aligned_channel),
        .cfg_enable(cfg_enable),
        .cfg_s3(cfg_s3),
        .cfg_s5(cfg_s5),
        .lane_pulse(lane_pulse),
        .lane_enable(lane_enable),
        .lane_profile(lane_profile),
        .basis_valid(basis_valid),
        .basis_linear(basis_linear),
        .basis_third(basis_third),
        .basis_fifth(basis_fifth),
        .basis_profile(basis_profile),
        .basis_txon(basis_txon),
        .basis_enable(basis_enable),
        .power_term(power_term)
    );

    // Filter and update lanes. Each tap-window line continues from the lane before.
    logic [LANES:0][23:0]    linear_chain;
    logic [LANES:0][31:0]    third_chain;
    logic [LANES:0][31:0]    fifth_chain;
    logic [LANES-1:0][35:0]  lane_sum_i;
    logic [LANES-1:0][35:0]  lane_sum_q;
    logic [LANES-1:0]        lane_access_ack;
    logic [LANES-1:0][31:0]  lane_access_data;
    logic [LANES-1:0]        lane_coef_saturated;
    logic [15:0]             step_error_i;
    logic [15:0]             step_error_q;
    logic [4:0]              step_exponent;
    logic                    step_update;

    assign linear_chain[0] = '0;
    assign third_chain[0] = '0;
    assign fifth_chain[0] = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        filter_lane #(
            .LANES(LANES),
            .LANE_INDEX(lane)
        ) u_lane (
            .clk(clk),
            .core_rst_n(core_rst_n),
            .scan_en(scan_en),
            .test_mode(test_mode),
            .cfg_enable(cfg_enable),
            .cfg_sh1(cfg_sh1),
            .cfg_sh3(cfg_sh3),
            .cfg_sh5(cfg_sh5),
            .lane_pulse(lane_pulse[lane]),
            .lane_enable(lane_enable[lane]),
            .lane_profile(lane_profile[lane]),
            .basis_linear(basis_linear),
            .basis_third(basis_third),
            .basis_fifth(basis_fifth),
            .linear_chain_in(linear_chain[lane]),
            .third_chain_in(third_chain[lane]),
            .fifth_chain_in(fifth_chain[lane]),
            .linear_chain_out(linear_chain[lane+1]),
            .third_chain_out(third_chain[lane+1]),
            .fifth_chain_out(fifth_chain[lane+1]),
            .step_error_i(step_error_i),
            .step_error_q(step_error_q),
            .step_exponent(step_exponent),
            .step_update(step_update),
            .clear_start_pulse(clear_start_pulse),
            .coef_req(coef_req),
            .coef_write(coef_write),
            .coef_lane(coef_lane),
            .coef_word(coef_word),
            .coef_wdata(coef_wdata),
            .access_ack(lane_access_ack[lane]),
            .access_data(lane_access_data[lane]),
            .lane_sum_i(lane_sum_i[lane]),
            .lane_sum_q(lane_sum_q[lane]),
            .coef_saturated(lane_coef_saturated[lane])
        );
    end

    // Error and step
    error_step #(
        .LANES(LANES)
    ) u_error_step (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .sample_pulse(sample_pulse),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_continuous(sample_continuous),
        .basis_valid(basis_valid),
        .basis_txon(basis_txon),
        .basis_enable(basis_enable),
        .basis_profile(basis_profile),
        .power_term(power_term),
        .cfg_adapt(cfg_adapt),
        .cfg_mu(cfg_mu),
        .clear_start_pulse(clear_start_pulse),
        .lane_sum_i(lane_sum_i),
        .lane_sum_q(lane_sum_q),
        .lane_access_ack(lane_access_ack),
        .lane_access_data(lane_access_data),
        .lane_coef_saturated(lane_coef_saturated),
        .step_error_i(step_error_i),
        .step_error_q(step_error_q),
        .step_exponent(step_exponent),
        .step_update(step_update),
        .clean_valid(clean_valid),
        .clean_i(clean_i),
        .clean_q(clean_q),
        .output_sat_pulse(output_sat_pulse),
        .coef_sat_pulse(coef_sat_pulse),
        .coef_ack(coef_ack),
        .coef_rdata(coef_rdata),
        .clear_busy(clear_busy),
        .clear_done_pulse(clear_done_pulse),
        .drained(drained),
        .warm(warm),
        .power(power)
    );

endmodule
