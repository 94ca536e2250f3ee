// Reset distribution

module dslash_reset_control #(
    parameter int NUM_COLUMNS = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    output logic                   reset_west,
    output logic                   reset_middle,
    output logic                   reset_east,
    output logic [NUM_COLUMNS-1:0] reset_column,
    output logic [NUM_COLUMNS-1:0] tile_rst_n,
    output logic                   ports_open_west,
    output logic                   ports_open_east,
    output logic                   reset_active
);

    logic sync_n;
    logic open_west;
    logic reset_root;

    dslash_reset_sync #(
        .STAGES      (2),
        .HOLD_CYCLES (16),
        .OPEN_CYCLES (16)
    ) u_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .reset_n (sync_n),
        .open    (open_west)
    );

    // Carry the reset along the spine as a synchronous reset
    always_ff @(posedge clk) begin
        reset_root <= ~sync_n;
        reset_west <= reset_root;
        reset_middle <= reset_root;
        reset_east <= reset_middle;
        reset_column <= {NUM_COLUMNS{reset_middle}};
        tile_rst_n <= ~reset_column;
    end

    // Carry the port opening east on registers that rst_n clears at once,
    // so that a short pulse closes the result port too
    logic open_east_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_east_1 <= 1'b0;
            ports_open_east <= 1'b0;
        end else begin
            open_east_1 <= open_west;
            ports_open_east <= open_east_1;
        end
    end

    assign ports_open_west = open_west;

    assign reset_active = ~rst_n | ~sync_n | reset_root | reset_west | reset_middle | reset_east |
                          (|reset_column) | ~(&tile_rst_n);

endmodule
