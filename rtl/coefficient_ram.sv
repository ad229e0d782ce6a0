// Coefficient memory of one lane: the 256 x 32 macro and its read capture registers

module coefficient_ram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        access_select_n,
    input  logic        access_write_n,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic [31:0] access_read_data,
    input  logic        read_select_n,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] access_dout;
    logic [31:0] read_dout;

    // Memories are deselected in scan shift
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0(clk),
        .csb0(access_select_n | test_mode),
        .web0(access_write_n),
        .wmask0(4'b1111),
        .addr0(access_address),
        .din0(access_write_data),
        .dout0(access_dout),
        .clk1(clk),
        .csb1(read_select_n | test_mode),
        .addr1(read_address),
        .dout1(read_dout)
    );

    // Read data leaves after the falling edge and may drive a single register load, so both
    // ports are captured here, next to the pins, in the cycle after the access.
    always_ff @(posedge clk) begin
        access_read_data <= access_dout;
        read_data <= read_dout;
    end

endmodule
