// AHB-Lite slave of the canceller on hclk.
// We check size, alignment and the address map in the address phase and answer a bad transfer with ERROR at once.
// A good transfer is handed to the register bridge in its first data-phase cycle, together with the write data,
// and waits until the core's response comes back. While the core is in reset every transfer ends with ERROR.

module ahb_slave #(
    parameter int LANES = 3
) (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    output logic        bus_capture,
    output logic        bus_send,
    input  logic        bus_done,
    input  logic        bus_error,
    input  logic [31:0] bus_rdata,
    input  logic        core_in_reset,

    input  logic        irq_level
);

    typedef enum logic [2:0] {
        IDLE,
        SEND,
        WAIT,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    state_t state;

    logic accept;
    logic register_offset;
    logic coefficient_offset;
    logic local_error;
    logic response_taken;

    // Address phase
    assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];

    // Address map: registers 0x000 to 0x038, one window of 256 words per lane from 0x1000
    assign register_offset = (ahb_haddr[12:6] == 7'd0) && (ahb_haddr[5:2] != 4'hF);
    assign coefficient_offset = ahb_haddr[12] && (int'(ahb_haddr[11:10]) < LANES);

    assign local_error = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || !(register_offset || coefficient_offset);

    assign response_taken = (state == WAIT) && bus_done;

    // Transfer state
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE, ERROR_LAST: begin
                    if (accept && local_error) begin
                        state <= ERROR_FIRST;
                    end else if (accept) begin
                        state <= SEND;
                    end else begin
                        state <= IDLE;
                    end
                end
                SEND: begin
                    if (core_in_reset) begin
                        state <= ERROR_FIRST;
                    end else begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_in_reset || (bus_done && bus_error)) begin
                        state <= ERROR_FIRST;
                    end else if (bus_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= ERROR_LAST;
                end
            endcase
        end
    end

    // Read data
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hrdata <= '0;
        end else if (response_taken) begin
            ahb_hrdata <= bus_rdata;
        end
    end

    assign ahb_hreadyout = (state == IDLE) || (state == ERROR_LAST);
    assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

    // Bridge hand-off
    assign bus_capture = accept;
    assign bus_send = (state == SEND);

    // Interrupt level from the core
    sync_bit #(
        .STAGES(2)
    ) u_sync_irq (
        .clk(hclk),
        .rst_n(hresetn),
        .clear(1'b0),
        .d(irq_level),
        .q(ahb_irq)
    );

endmodule
