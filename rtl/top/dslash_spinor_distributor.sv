// Spinor distributor

module dslash_spinor_distributor #(
    parameter int NUM_TILES   = 16,
    parameter int NUM_COLUMNS = NUM_TILES / 2
) (
    input  logic                      clk,
    input  logic                      reset_west,
    input  logic                      reset_middle,
    input  logic [NUM_COLUMNS-1:0]    reset_column,
    input  logic [255:0]              beat,
    input  logic [NUM_TILES-1:0]      word,
    input  logic [NUM_TILES-1:0]      high_lane,
    output logic [NUM_TILES-1:0]      tile_valid,
    output logic [NUM_TILES-1:0][63:0] tile_data
);

    // Every other stage holds the inverted word, because the kit's flops
    // have an inverted output only

    // Register the whole beat and the routing of each tile
    logic [255:0]         beat_1_n;
    logic [NUM_TILES-1:0] word_1;
    logic [NUM_TILES-1:0] high_lane_1;

    always_ff @(posedge clk) begin
        if (reset_west) begin
            word_1 <= '0;
        end else begin
            word_1 <= word;
        end
    end

    always_ff @(posedge clk) begin
        beat_1_n <= ~beat;
        high_lane_1 <= high_lane;
    end

    // Copy the beat for each half of the spine
    logic [255:0]         beat_west;
    logic [255:0]         beat_east;
    logic [NUM_TILES-1:0] word_2;
    logic [NUM_TILES-1:0] high_lane_2;

    always_ff @(posedge clk) begin
        if (reset_middle) begin
            word_2 <= '0;
        end else begin
            word_2 <= word_1;
        end
    end

    always_ff @(posedge clk) begin
        beat_west <= ~beat_1_n;
        beat_east <= ~beat_1_n;
        high_lane_2 <= high_lane_1;
    end

    // Pick the lane of each tile at its column
    // Tiles of the lower row (even k) take lanes 0 and 1, the upper row lanes 2 and 3.
    for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
        localparam int  COLUMN = k / 2;
        localparam int  LANE   = 2 * (k % 2);
        localparam bit  WEST   = (COLUMN < NUM_COLUMNS / 2);

        logic [127:0] lanes;
        logic [63:0]  data_3_n;

        assign lanes = WEST ? beat_west[64*LANE +: 128] : beat_east[64*LANE +: 128];

        always_ff @(posedge clk) begin
            if (reset_column[COLUMN]) begin
                tile_valid[k] <= 1'b0;
            end else begin
                tile_valid[k] <= word_2[k];
            end
        end

        always_ff @(posedge clk) begin
            data_3_n <= ~(high_lane_2[k] ? lanes[127:64] : lanes[63:0]);
        end

        assign tile_data[k] = ~data_3_n;
    end

endmodule
