// Operand distributor

module dslash_operand_distributor #(
    parameter int NUM_TILES = 16
) (
    input  logic                       clk,
    input  logic [32*NUM_TILES-1:0]    beat,
    input  logic                       flush,
    output logic [NUM_TILES-1:0][31:0] element
);

    // Every other stage holds the inverted word, because the kit's flops
    // have an inverted output only and a plain copy would need an inverter

    // Zero the element of a flush step
    logic [32*NUM_TILES-1:0] beat_1_n;

    always_ff @(posedge clk) begin
        beat_1_n <= ~beat | {32*NUM_TILES{flush}};
    end

    // Carry slice k to tile k, one stage on each half of the spine and one
    // at the column
    for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
        logic [31:0] slice_2;
        logic [31:0] element_3_n;

        always_ff @(posedge clk) begin
            slice_2 <= ~beat_1_n[32*k +: 32];
            element_3_n <= ~slice_2;
        end

        assign element[k] = ~element_3_n;
    end

endmodule
