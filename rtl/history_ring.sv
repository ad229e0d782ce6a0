// Reference history ring: 2,048 words in four history_ram banks, bank = sample count bits 10:9.
//
// Port 0 makes the basis read at cycle 4 and the search read at cycle 6 of each accepted sample, and the writes
// of reference_capture in the other cycles. The macro registers its inputs on the edge that starts the cycle, so
// an address is on the pins one cycle earlier, and the read data is captured next to each bank on the edge after.
// The bank select and the zero of an unwritten entry act after that register, and the newest word comes from the
// pending word when its write had to wait behind the read.

module history_ring (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        sample_pulse,
    input  logic [10:0] align_d,

    output logic        read_slot,
    input  logic        write_enable,
    input  logic        write_held,
    input  logic [29:0] write_word,
    input  logic [10:0] ring_count,
    input  logic        count_advance,
    input  logic [11:0] entries_written,

    output logic        aligned_pulse,
    output logic [11:0] aligned_i,
    output logic [11:0] aligned_q,
    output logic        aligned_txon,
    output logic [4:0]  aligned_channel,

    input  logic        search_read,
    input  logic [5:0]  search_pass,
    output logic        search_word_pulse,
    output logic        search_sign_i,
    output logic        search_sign_q,
    output logic        search_txon
);

    // Slot phases: phase[k] is high in cycle k of the latest accepted sample
    logic [6:2] phase;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= '0;
        end else begin
            phase <= {phase[5:2], sample_pulse};
        end
    end

    assign read_slot = phase[3] || phase[5];
    assign aligned_pulse = phase[5];

    // Read address, registered in cycles 2 and 4.
    // A word whose strobe came two cycles before the read still counts for it, and its count is known only
    // when the address is on the pins, so we keep the address for both cases and pick one there.
    logic [10:0] offset_next;
    logic [10:0] read_address;
    logic [10:0] read_address_plus;
    logic [10:0] read_offset;
    logic        search_wanted;

    assign offset_next = phase[2] ? align_d : {search_pass, 5'd0};

    always_ff @(posedge clk) begin
        if (phase[2] || phase[4]) begin
            read_address <= ring_count - offset_next;
            read_address_plus <= ring_count - offset_next + 11'd1;
            read_offset <= offset_next;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            search_wanted <= 1'b0;
        end else if (phase[4]) begin
            search_wanted <= search_read;
        end
    end

    // Port 0
    logic        port_read;
    logic [10:0] port_address;
    logic [3:0]  chip_select;

    assign port_read = phase[3] || (phase[5] && search_wanted);
    assign port_address = port_read ? (count_advance ? read_address_plus : read_address) : ring_count;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            chip_select[b] = (port_read || write_enable) && (port_address[10:9] == 2'(b));
        end
    end

    // Banks read in the previous cycle
    logic [3:0] basis_bank;
    logic [3:0] search_bank;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            basis_bank <= '0;
            search_bank <= '0;
        end else begin
            basis_bank <= chip_select & {4{phase[3]}};
            search_bank <= chip_select & {4{phase[5]}};
        end
    end

    // Unwritten entry and bypass, in the cycle the macro reads
    logic entry_written;
    logic bypass;

    assign entry_written = {1'b0, read_offset} < entries_written;
    assign bypass = write_held && (read_offset == 11'd0);

    // Banks and capture registers
    logic [29:0] read_data [4];
    logic [29:0] basis_word [4];
    logic [2:0]  search_bits [4];

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic        capture_clk;
        logic [29:0] captured;

        history_ram u_bank (
            .clk(clk),
            .test_mode(test_mode),
            .chip_select(chip_select[b]),
            .write_enable(write_enable),
            .address(port_address[8:0]),
            .write_data(write_word),
            .read_data(read_data[b])
        );

        clock_gate u_capture_gate (
            .clk(clk),
            .enable(basis_bank[b]),
            .test_enable(scan_en),
            .gated_clk(capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= read_data[b];
        end

        assign basis_word[b] = captured;

        always_ff @(posedge clk) begin
            if (search_bank[b]) begin
                search_bits[b] <= {read_data[b][24], read_data[b][23], read_data[b][11]};
            end
        end
    end

    // Pending word for the bypass
    logic        bypass_clk;
    logic [29:0] bypass_word;
    logic [2:0]  bypass_bits;

    clock_gate u_bypass_gate (
        .clk(clk),
        .enable(phase[4]),
        .test_enable(scan_en),
        .gated_clk(bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
        bypass_word <= write_word;
    end

    always_ff @(posedge clk) begin
        if (phase[6]) begin
            bypass_bits <= {write_word[24], write_word[23], write_word[11]};
        end
    end

    // Source of each read: one bank, the pending word, or none for an unwritten entry
    logic [3:0] aligned_select;
    logic       aligned_bypass;
    logic [3:0] search_select;
    logic       search_bypass;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            aligned_select <= '0;
            aligned_bypass <= 1'b0;
            search_select <= '0;
            search_bypass <= 1'b0;
            search_word_pulse <= 1'b0;
        end else begin
            if (phase[4]) begin
                aligned_select <= basis_bank & {4{entry_written && !bypass}};
                aligned_bypass <= bypass;
            end
            if (phase[6]) begin
                search_select <= search_bank & {4{entry_written && !bypass}};
                search_bypass <= bypass;
            end
            search_word_pulse <= phase[6] && search_wanted;
        end
    end

    // Aligned word
    logic [29:0] aligned_word;

    always_comb begin
        aligned_word = bypass_word & {30{aligned_bypass}};
        for (int b = 0; b < 4; b++) begin
            aligned_word = aligned_word | (basis_word[b] & {30{aligned_select[b]}});
        end
    end

    assign aligned_i = aligned_word[11:0];
    assign aligned_q = aligned_word[23:12];
    assign aligned_txon = aligned_word[24];
    assign aligned_channel = aligned_word[29:25];

    // Search word
    logic [2:0] search_picked;

    always_comb begin
        search_picked = bypass_bits & {3{search_bypass}};
        for (int b = 0; b < 4; b++) begin
            search_picked = search_picked | (search_bits[b] & {3{search_select[b]}});
        end
    end

    assign search_sign_i = search_picked[0];
    assign search_sign_q = search_picked[1];
    assign search_txon = search_picked[2];

    // Port 0 carries a read or a write in one cycle, never both
    assert property (@(posedge clk) disable iff (!core_rst_n) !(write_enable && read_slot));

endmodule
