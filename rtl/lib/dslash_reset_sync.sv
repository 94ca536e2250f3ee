// Reset synchronizer

module dslash_reset_sync #(
    parameter int STAGES      = 2,
    parameter int HOLD_CYCLES = 16,
    parameter int OPEN_CYCLES = 16
) (
    input  logic clk,
    input  logic rst_n,
    output logic reset_n,
    output logic open
);

    // Count from the first edge after the release, so that the stretch
    // includes the synchronizer stages
    localparam logic [5:0] RELEASE = 6'(HOLD_CYCLES - STAGES);
    localparam logic [5:0] OPEN    = 6'(HOLD_CYCLES + OPEN_CYCLES - STAGES - 1);

    logic [STAGES-1:0] sync;
    logic [5:0]        count;

    // Release through the synchronizer stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync <= '0;
        end else begin
            sync <= {sync[STAGES-2:0], 1'b1};
        end
    end

    // Count the stretch after the release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 6'd0;
        end else if (sync[STAGES-1] && !open) begin
            count <= count + 6'd1;
        end
    end

    // Release the reset, and later the ports, from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_n <= 1'b0;
            open <= 1'b0;
        end else begin
            reset_n <= (count >= RELEASE);
            open <= (count >= OPEN);
        end
    end

endmodule
