// One 512 x 32 bank of the reference history on port 0, with the two spare bits written as zero

module history_ram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        chip_select,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [29:0] write_data,
    output logic [29:0] read_data
);

    logic [31:0] port0_read_data;
    logic [31:0] port1_read_data;

    // The memory is deselected in test mode, so scan shift never reads or writes it.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0(clk),
        .csb0(!chip_select || test_mode),
        .web0(!write_enable),
        .wmask0(4'hF),
        .addr0(address),
        .din0({2'b00, write_data}),
        .dout0(port0_read_data),
        .clk1(1'b0),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(port1_read_data)
    );

    assign read_data = port0_read_data[29:0];

endmodule
