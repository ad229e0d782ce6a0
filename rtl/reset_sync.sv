// Reset synchronizer: asserts at once, releases on the second clock edge

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic [1:0] stage_reg;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_reg <= '0;
        end else begin
            stage_reg <= {stage_reg[0], 1'b1};
        end
    end

    // Scan shift and capture drive the reset from the pin
    assign rst_n_out = test_mode ? rst_n_in : stage_reg[1];

endmodule
