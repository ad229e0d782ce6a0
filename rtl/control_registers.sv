// Register map of the canceller on clk.
// Each request from the register bridge is a read or write of one word. Register accesses answer in the same cycle,
// coefficient accesses are passed to the lanes and answer when the lane acknowledges. Until the coefficient clear
// that follows a core reset has finished, every request is answered with an error.

module control_registers #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request_valid,
    input  logic        request_write,
    input  logic [12:2] request_address,
    input  logic [31:0] request_wdata,
    output logic        response_valid,
    output logic        response_error,
    output logic [31:0] response_rdata,

    output logic        cfg_enable,
    output logic        cfg_adapt,
    output logic [4:0]  cfg_s3,
    output logic [4:0]  cfg_s5,
    output logic [7:0]  cfg_mu,
    output logic [4:0]  cfg_sh1,
    output logic [4:0]  cfg_sh3,
    output logic [4:0]  cfg_sh5,
    output logic [10:0] align_d,
    output logic [15:0] search_length,
    output logic        search_start_pulse,
    output logic        search_abort_pulse,
    output logic        clear_start_pulse,

    output logic        coef_req,
    output logic        coef_write,
    output logic [1:0]  coef_lane,
    output logic [7:0]  coef_word,
    output logic [31:0] coef_wdata,
    input  logic        coef_ack,
    input  logic [31:0] coef_rdata,

    input  logic        clear_busy,
    input  logic        clear_done_pulse,
    input  logic        drained,
    input  logic        warm,
    input  logic [23:0] power,
    input  logic        output_sat_pulse,
    input  logic        coef_sat_pulse,
    input  logic        slip_pulse,
    input  logic        search_busy,
    input  logic        search_done_pulse,
    input  logic        search_valid,
    input  logic [10:0] search_lag,
    input  logic [18:0] search_peak,

    output logic        irq_level
);

    localparam logic [3:0] ID = 4'h0;
    localparam logic [3:0] CONTROL = 4'h1;
    localparam logic [3:0] COMMAND = 4'h2;
    localparam logic [3:0] STATUS = 4'h3;
    localparam logic [3:0] ALIGN = 4'h4;
    localparam logic [3:0] BASIS_SCALE = 4'h5;
    localparam logic [3:0] STEP = 4'h6;
    localparam logic [3:0] SEARCH_LENGTH = 4'h7;
    localparam logic [3:0] SEARCH_RESULT = 4'h8;
    localparam logic [3:0] SEARCH_PEAK = 4'h9;
    localparam logic [3:0] POWER = 4'hA;
    localparam logic [3:0] IRQ_STATUS = 4'hB;
    localparam logic [3:0] IRQ_ENABLE = 4'hC;
    localparam logic [3:0] SLIP_COUNT = 4'hD;
    localparam logic [3:0] SAT_COUNT = 4'hE;

    localparam logic [31:0] ID_VALUE = 32'h1CA0_0100 + 32'(LANES);

    logic        booting;
    logic        coefficient_access;
    logic        coefficient_locked;
    logic        register_write;
    logic        command_write;
    logic        command_refused;
    logic        request_error;
    logic [3:0]  offset;
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [4:0]  irq_events;
    logic [15:0] slip_count;
    logic [15:0] sat_count;
    logic [31:0] register_rdata;

    // Request decode. Offsets outside the map are answered by the AHB slave and never arrive here.
    assign offset = request_address[5:2];
    assign coefficient_access = request_address[12];
    assign coefficient_locked = cfg_adapt || !drained || clear_busy;
    assign command_refused = request_wdata[2] && coefficient_locked;
    assign request_error = booting || (coefficient_access && coefficient_locked) || (command_write && command_refused);
    assign register_write = request_valid && request_write && !coefficient_access && !booting;
    assign command_write = request_write && !coefficient_access && (offset == COMMAND);

    // Boot clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booting <= 1'b1;
        end else if (clear_done_pulse) begin
            booting <= 1'b0;
        end
    end

    // Configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_adapt <= 1'b0;
            align_d <= '0;
            cfg_s3 <= 5'h13;
            cfg_s5 <= 5'h13;
            cfg_mu <= 8'h20;
            cfg_sh1 <= '0;
            cfg_sh3 <= '0;
            cfg_sh5 <= '0;
            search_length <= 16'd1024;
            irq_enable <= '0;
        end else if (register_write) begin
            case (offset)
                CONTROL: begin
                    cfg_enable <= request_wdata[0];
                    cfg_adapt <= request_wdata[1];
                end
                ALIGN: begin
                    align_d <= request_wdata[10:0];
                end
                BASIS_SCALE: begin
                    cfg_s3 <= request_wdata[4:0];
                    cfg_s5 <= request_wdata[12:8];
                end
                STEP: begin
                    cfg_mu <= request_wdata[7:0];
                    cfg_sh1 <= request_wdata[12:8];
                    cfg_sh3 <= request_wdata[20:16];
                    cfg_sh5 <= request_wdata[28:24];
                end
                SEARCH_LENGTH: begin
                    search_length <= request_wdata[15:0];
                end
                IRQ_ENABLE: begin
                    irq_enable <= request_wdata[4:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Commands. A refused clear leaves the other command bits unused as well.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start_pulse <= 1'b0;
            search_abort_pulse <= 1'b0;
            clear_start_pulse <= 1'b0;
        end else begin
            search_start_pulse <= register_write && command_write && !command_refused && request_wdata[0];
            search_abort_pulse <= register_write && command_write && !command_refused && request_wdata[1];
            clear_start_pulse <= register_write && command_write && !command_refused && request_wdata[2];
        end
    end

    // Interrupts. An event in the cycle of a write-one-to-clear keeps its bit set.
    assign irq_events = {coef_sat_pulse, output_sat_pulse, slip_pulse, clear_done_pulse, search_done_pulse};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
        end else if (register_write && (offset == IRQ_STATUS)) begin
            irq_status <= (irq_status & ~request_wdata[4:0]) | irq_events;
        end else begin
            irq_status <= irq_status | irq_events;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_level <= 1'b0;
        end else begin
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // Saturating event counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_count <= '0;
        end else if (slip_pulse && (slip_count != 16'hFFFF)) begin
            slip_count <= slip_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_count <= '0;
        end else if (output_sat_pulse && (sat_count != 16'hFFFF)) begin
            sat_count <= sat_count + 16'd1;
        end
    end

    // Read data
    always_comb begin
        register_rdata = '0;
        case (offset)
            ID: register_rdata = ID_VALUE;
            CONTROL: register_rdata[1:0] = {cfg_adapt, cfg_enable};
            STATUS: register_rdata[3:0] = {warm, drained, search_busy, clear_busy};
            ALIGN: register_rdata[10:0] = align_d;
            BASIS_SCALE: register_rdata = {19'd0, cfg_s5, 3'd0, cfg_s3};
            STEP: register_rdata = {3'd0, cfg_sh5, 3'd0, cfg_sh3, 3'd0, cfg_sh1, cfg_mu};
            SEARCH_LENGTH: register_rdata[15:0] = search_length;
            SEARCH_RESULT: register_rdata = {search_valid, 20'd0, search_lag};
            SEARCH_PEAK: register_rdata[18:0] = search_peak;
            POWER: register_rdata[23:0] = power;
            IRQ_STATUS: register_rdata[4:0] = irq_status;
            IRQ_ENABLE: register_rdata[4:0] = irq_enable;
            SLIP_COUNT: register_rdata[15:0] = slip_count;
            SAT_COUNT: register_rdata[15:0] = sat_count;
            default: register_rdata = '0;
        endcase
    end

    // Coefficient access
    assign coef_write = request_write;
    assign coef_lane = request_address[11:10];
    assign coef_word = request_address[9:2];
    assign coef_wdata = request_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_req <= 1'b0;
        end else begin
            coef_req <= request_valid && coefficient_access && !request_error;
        end
    end

    // Response, from the register map at once or from the lane on its acknowledge
    assign response_valid = (request_valid && !(coefficient_access && !request_error)) || coef_ack;
    assign response_error = request_valid && request_error;
    assign response_rdata = coef_ack ? coef_rdata : register_rdata;

endmodule
