// Register bridge between the AHB slave on hclk and the registers on clk.
// One request bundle crosses to the core and one response bundle crosses back, each announced by a toggle that
// passes a three-stage synchronizer while its bundle waits in the sender's registers. Each end also takes the other
// end's reset through a two-stage synchronizer and uses it to clear its toggles, synchronizers and edge detectors,
// so a toggle that drops in a reset is flushed before its third stage can show it as an edge.

module register_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic [12:2] bus_address,
    input  logic        bus_write,
    input  logic [31:0] bus_wdata,
    input  logic        bus_capture,
    input  logic        bus_send,
    output logic        bus_done,
    output logic        bus_error,
    output logic [31:0] bus_rdata,
    output logic        core_in_reset,

    input  logic        clk,
    input  logic        rst_n,
    output logic        request_valid,
    output logic        request_write,
    output logic [12:2] request_address,
    output logic [31:0] request_wdata,
    input  logic        response_valid,
    input  logic        response_error,
    input  logic [31:0] response_rdata
);

    logic        fabric_clear;
    logic        core_running;
    logic        request_toggle;
    logic [12:2] request_address_hold;
    logic        request_write_hold;
    logic [31:0] request_wdata_hold;
    logic        response_toggle_sync;
    logic        response_seen;
    logic        core_clear;
    logic        fabric_running;
    logic        request_toggle_sync;
    logic        request_seen;
    logic        request_event;
    logic        busy;
    logic        discard;
    logic        response_toggle;
    logic        response_error_hold;
    logic [31:0] response_rdata_hold;

    // hclk end

    // The core's reset as seen from hclk. These stages have no reset of their own, so they show the core's true
    // state from the first cycle after hresetn and a transfer there is not refused for a stale view.
    sync_bit #(
        .STAGES(2)
    ) u_sync_core_reset (
        .clk(hclk),
        .rst_n(1'b1),
        .clear(1'b0),
        .d(rst_n),
        .q(core_running)
    );

    assign fabric_clear = !core_running;
    assign core_in_reset = fabric_clear;

    // Request bundle, held until the next transfer
    always_ff @(posedge hclk) begin
        if (bus_capture) begin
            request_address_hold <= bus_address;
            request_write_hold <= bus_write;
        end
    end

    always_ff @(posedge hclk) begin
        if (bus_send) begin
            request_wdata_hold <= bus_wdata;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request_toggle <= 1'b0;
        end else if (fabric_clear) begin
            request_toggle <= 1'b0;
        end else if (bus_send) begin
            request_toggle <= !request_toggle;
        end
    end

    // Response toggle and its edge detector
    sync_bit #(
        .STAGES(3)
    ) u_sync_response_toggle (
        .clk(hclk),
        .rst_n(hresetn),
        .clear(fabric_clear),
        .d(response_toggle),
        .q(response_toggle_sync)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            response_seen <= 1'b0;
        end else if (fabric_clear) begin
            response_seen <= 1'b0;
        end else begin
            response_seen <= response_toggle_sync;
        end
    end

    assign bus_done = response_toggle_sync != response_seen;
    assign bus_error = response_error_hold;
    assign bus_rdata = response_rdata_hold;

    // clk end

    // hresetn as seen from clk, unreset like its counterpart above
    sync_bit #(
        .STAGES(2)
    ) u_sync_fabric_reset (
        .clk(clk),
        .rst_n(1'b1),
        .clear(1'b0),
        .d(hresetn),
        .q(fabric_running)
    );

    assign core_clear = !fabric_running;

    // Request toggle and its edge detector. A new request waits while the registers still work on an older one.
    sync_bit #(
        .STAGES(3)
    ) u_sync_request_toggle (
        .clk(clk),
        .rst_n(rst_n),
        .clear(core_clear),
        .d(request_toggle),
        .q(request_toggle_sync)
    );

    assign request_event = (request_toggle_sync != request_seen) && !busy && !core_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else if (core_clear) begin
            request_seen <= 1'b0;
        end else if (request_event) begin
            request_seen <= request_toggle_sync;
        end
    end

    always_ff @(posedge clk) begin
        if (request_event) begin
            request_address <= request_address_hold;
            request_write <= request_write_hold;
            request_wdata <= request_wdata_hold;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= request_event;
        end
    end

    // A request taken before an AHB reset still runs in the registers. Its response is dropped, and the busy flag
    // stays up until it comes so that the next request cannot meet it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (response_valid) begin
            busy <= 1'b0;
        end else if (request_event) begin
            busy <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 1'b0;
        end else if (core_clear) begin
            discard <= busy && !response_valid;
        end else if (response_valid) begin
            discard <= 1'b0;
        end
    end

    // Response bundle and toggle
    always_ff @(posedge clk) begin
        if (response_valid) begin
            response_error_hold <= response_error;
            response_rdata_hold <= response_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_toggle <= 1'b0;
        end else if (core_clear) begin
            response_toggle <= 1'b0;
        end else if (response_valid && !discard) begin
            response_toggle <= !response_toggle;
        end
    end

endmodule
