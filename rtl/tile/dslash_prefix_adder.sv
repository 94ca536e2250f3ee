// Sklansky prefix adder

module dslash_prefix_adder #(
    parameter int WIDTH = 40
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    // Position 0 holds the carry-in and position i the operand bit i-1, so group i is the carry into bit i
    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] half_sum;

    assign half_sum = a ^ b;

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [WIDTH-1:0] group_generate;

        // Propagate terms, not needed after the last level
        if (level < LEVELS) begin : g_span
            // Groups that already reach position 0 never use their propagate again, synthesis drops those bits
            /* verilator lint_off UNUSEDSIGNAL */
            logic [WIDTH-1:0] group_propagate;
            /* verilator lint_on UNUSEDSIGNAL */

            if (level == 0) begin : g_bits
                assign group_propagate = {half_sum[WIDTH-2:0], 1'b0};
            end else begin : g_tree
                for (genvar i = 0; i < WIDTH; i++) begin : g_position
                    if (((i >> (level - 1)) % 2) == 1) begin : g_combine
                        localparam int LOWER = ((i >> (level - 1)) << (level - 1)) - 1;
                        assign group_propagate[i] = g_level[level-1].g_span.group_propagate[i]
                                                  & g_level[level-1].g_span.group_propagate[LOWER];
                    end else begin : g_pass
                        assign group_propagate[i] = g_level[level-1].g_span.group_propagate[i];
                    end
                end
            end
        end

        // Generate terms
        if (level == 0) begin : g_bits
            assign group_generate = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
        end else begin : g_tree
            for (genvar i = 0; i < WIDTH; i++) begin : g_position
                if (((i >> (level - 1)) % 2) == 1) begin : g_combine
                    localparam int LOWER = ((i >> (level - 1)) << (level - 1)) - 1;
                    assign group_generate[i] = g_level[level-1].group_generate[i]
                                             | (g_level[level-1].g_span.group_propagate[i] & g_level[level-1].group_generate[LOWER]);
                end else begin : g_pass
                    assign group_generate[i] = g_level[level-1].group_generate[i];
                end
            end
        end
    end

    assign sum = half_sum ^ g_level[LEVELS].group_generate;

endmodule
