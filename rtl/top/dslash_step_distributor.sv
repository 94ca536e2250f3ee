// Step distribution

module dslash_step_distributor #(
    parameter int NUM_TILES   = 16,
    parameter int NUM_COLUMNS = NUM_TILES / 2
) (
    input  logic                   clk,
    input  logic                   reset_west,
    input  logic                   reset_middle,
    input  logic [NUM_COLUMNS-1:0] reset_column,

    input  logic                   step,
    input  logic [NUM_TILES-1:0]   cmd_valid,
    input  logic                   cmd_odd,
    input  logic                   cmd_even,
    input  logic [7:0]             cmd_sign1,
    input  logic [7:0]             cmd_sign4,
    input  logic [2:0]             cmd_scale,
    input  logic [NUM_TILES-1:0]   bank_deadline,
    input  logic [NUM_TILES-1:0]   bank_take,
    input  logic                   write_next,

    output logic [NUM_COLUMNS-1:0] column_step,
    output logic [NUM_TILES-1:0]   tile_cmd_valid,
    output logic [NUM_COLUMNS-1:0][20:0] column_cmd,

    output logic                   control_step,
    output logic [NUM_TILES-1:0]   control_deadline,
    output logic [NUM_TILES-1:0]   control_take,
    output logic                   control_write_next,
    output logic                   bank_step,
    output logic                   result_step
);

    // Spread the step over the spine in three stages, so that every column,
    // the banks and the collector see it at the same depth
    // The command fields alternate between true and inverted stages, because
    // the kit's flops have an inverted output only.
    logic                 step_1;
    logic [NUM_TILES-1:0] cmd_valid_1;
    logic [20:0]          cmd_1_n;
    logic [NUM_TILES-1:0] deadline_1;
    logic [NUM_TILES-1:0] take_1;
    logic                 write_next_1;

    always_ff @(posedge clk) begin
        if (reset_west) begin
            step_1 <= 1'b0;
            cmd_valid_1 <= '0;
            deadline_1 <= '0;
            take_1 <= '0;
            write_next_1 <= 1'b0;
        end else begin
            step_1 <= step;
            cmd_valid_1 <= cmd_valid & {NUM_TILES{step}};
            deadline_1 <= bank_deadline & {NUM_TILES{step}};
            take_1 <= bank_take & {NUM_TILES{step}};
            write_next_1 <= write_next & step;
        end
    end

    always_ff @(posedge clk) begin
        cmd_1_n <= ~{cmd_odd, cmd_even, cmd_sign1, cmd_sign4, cmd_scale};
    end

    // Copy the step for each half of the spine and for the bank controller
    logic                 step_west;
    logic                 step_east;
    logic [NUM_TILES-1:0] cmd_valid_2;
    logic [20:0]          cmd_west;
    logic [20:0]          cmd_east;

    always_ff @(posedge clk) begin
        if (reset_middle) begin
            step_west <= 1'b0;
            step_east <= 1'b0;
            cmd_valid_2 <= '0;
            control_step <= 1'b0;
            control_deadline <= '0;
            control_take <= '0;
            control_write_next <= 1'b0;
        end else begin
            step_west <= step_1;
            step_east <= step_1;
            cmd_valid_2 <= cmd_valid_1;
            control_step <= step_1;
            control_deadline <= deadline_1;
            control_take <= take_1;
            control_write_next <= write_next_1;
        end
    end

    always_ff @(posedge clk) begin
        cmd_west <= ~cmd_1_n;
        cmd_east <= ~cmd_1_n;
    end

    // Copy it again at each column, at the banks and at the collector
    always_ff @(posedge clk) begin
        if (reset_middle) begin
            bank_step <= 1'b0;
            result_step <= 1'b0;
        end else begin
            bank_step <= control_step;
            result_step <= step_east;
        end
    end

    for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
        localparam bit WEST = (c < NUM_COLUMNS / 2);

        logic        step_3;
        logic [1:0]  cmd_valid_3;
        logic [20:0] cmd_3_n;

        always_ff @(posedge clk) begin
            if (reset_column[c]) begin
                step_3 <= 1'b0;
                cmd_valid_3 <= 2'b00;
            end else begin
                step_3 <= WEST ? step_west : step_east;
                cmd_valid_3 <= cmd_valid_2[2*c+1 -: 2];
            end
        end

        always_ff @(posedge clk) begin
            cmd_3_n <= ~(WEST ? cmd_west : cmd_east);
        end

        assign column_step[c] = step_3;
        assign tile_cmd_valid[2*c+1 -: 2] = cmd_valid_3;
        assign column_cmd[c] = ~cmd_3_n;
    end

endmodule
