// Input registers, strobe acceptance and the reference word count.
//
// A GNSS strobe is accepted when at least 8 cycles have passed since the last accepted one; its sample is held
// until the next accepted strobe, and the slot timing of the whole block starts from it. Every reference strobe
// loads the pending word, which history_ring writes in the first cycle that it does not need port 0 for a read.
// We keep the sample count of the newest word and the number of entries written since reset, saturating at 2048.

module reference_capture (
    input  logic        clk,
    input  logic        core_rst_n,

    input  logic        gnss_valid,
    input  logic [9:0]  gnss_i,
    input  logic [9:0]  gnss_q,
    input  logic        ref_valid,
    input  logic [11:0] ref_i,
    input  logic [11:0] ref_q,
    input  logic        ref_txon,
    input  logic [4:0]  ref_channel,

    output logic        sample_pulse,
    output logic [9:0]  sample_i,
    output logic [9:0]  sample_q,
    output logic        sample_continuous,
    output logic        slip_pulse,

    input  logic        read_slot,
    output logic        write_enable,
    output logic        write_held,
    output logic [29:0] write_word,
    output logic [10:0] ring_count,
    output logic        count_advance,
    output logic [11:0] entries_written
);

    // Strobes are taken from the second cycle after the core reset is released, so that none is accepted in
    // the first three cycles after the reset pin rises.
    logic released;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    // Cycles since the last accepted strobe, 9 meaning 9 or more
    logic [3:0] gap;
    logic       started;
    logic       accept;
    logic       on_time;
    logic       late;

    assign accept = released && gnss_valid && gap[3];
    assign on_time = started && (gap == 4'd8);
    assign late = started && (gap == 4'd9);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gap <= 4'd9;
            started <= 1'b0;
        end else if (accept) begin
            gap <= 4'd1;
            started <= 1'b1;
        end else if (gap != 4'd9) begin
            gap <= gap + 4'd1;
        end
    end

    // Strobe outputs
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_pulse <= 1'b0;
            sample_continuous <= 1'b0;
            slip_pulse <= 1'b0;
        end else begin
            sample_pulse <= accept;
            if (accept) begin
                sample_continuous <= on_time;
            end
            slip_pulse <= released && gnss_valid && (!gap[3] || late);
        end
    end

    // GNSS sample
    always_ff @(posedge clk) begin
        if (accept) begin
            sample_i <= gnss_i;
            sample_q <= gnss_q;
        end
    end

    // Pending reference word: I in bits 11:0, Q in 23:12, transmit-on in 24, channel in 29:25
    always_ff @(posedge clk) begin
        if (ref_valid) begin
            write_word <= {ref_channel, ref_txon, ref_q, ref_i};
        end
    end

    // A strobe in the cycle after another replaces that word and takes no new count.
    logic word_new;
    logic word_follows;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            word_new <= 1'b0;
            word_follows <= 1'b0;
        end else begin
            word_new <= released && ref_valid;
            word_follows <= word_new;
        end
    end

    assign count_advance = word_new && !word_follows;

    // Sample count of the newest word
    logic [10:0] count;
    logic [10:0] next_count;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= 11'h7FF;
            next_count <= 11'h000;
        end else if (count_advance) begin
            count <= next_count;
            next_count <= next_count + 11'd1;
        end
    end

    assign ring_count = count_advance ? next_count : count;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            entries_written <= '0;
        end else if (count_advance && !entries_written[11]) begin
            entries_written <= entries_written + 12'd1;
        end
    end

    // Write scheduling around the basis and search read slots
    logic write_request;

    assign write_request = word_new || write_held;
    assign write_enable = write_request && !read_slot;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_held <= 1'b0;
        end else begin
            write_held <= write_request && read_slot;
        end
    end

endmodule
