// Drain, round and saturate

module dslash_output_stage (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   step,
    input  logic                   test_mode,

    input  logic [1:0][11:0][79:0] entries,
    input  logic                   drain_valid,
    input  logic                   drain_set,
    input  logic [2:0]             drain_word,
    input  logic [2:0]             drain_shift,
    input  logic                   drain_emit,
    input  logic                   drain_odd,
    input  logic                   drain_vector,

    output logic                   vector_write,
    output logic [2:0]             vector_word,
    output logic [63:0]            vector_data,

    output logic                   out_valid,
    output logic                   out_odd,
    output logic [63:0]            out_data
);

    logic stage_clk_read;
    logic stage_clk_round;
    logic stage_clk_out;
    logic stage_enable;

    assign stage_enable = step | reset;

    dslash_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_read)
    );

    dslash_clock_gate u_gate_round (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_round)
    );

    dslash_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_out)
    );

    // Read the entry pair of the drained word
    logic [11:0] read_select;
    logic [3:0][39:0] read_value;

    for (genvar k = 0; k < 12; k++) begin : g_read_select
        assign read_select[k] = drain_valid & (drain_set == 1'(k / 6)) & (drain_word == 3'(k % 6));
    end

    always_comb begin
        read_value = '0;
        for (int k = 0; k < 12; k++) begin
            read_value[0] = read_value[0] | ({40{read_select[k]}} & entries[k/6][2*(k%6)][39:0]);
            read_value[1] = read_value[1] | ({40{read_select[k]}} & entries[k/6][2*(k%6)][79:40]);
            read_value[2] = read_value[2] | ({40{read_select[k]}} & entries[k/6][2*(k%6)+1][39:0]);
            read_value[3] = read_value[3] | ({40{read_select[k]}} & entries[k/6][2*(k%6)+1][79:40]);
        end
    end

    logic             read_valid;
    logic [2:0]       read_word;
    logic [2:0]       read_shift;
    logic             read_emit;
    logic             read_odd;
    logic             read_vector;
    logic [3:0][39:0] read_value_q;

    always_ff @(posedge stage_clk_read) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= drain_valid;
        end
    end

    always_ff @(posedge stage_clk_read) begin
        read_word <= drain_word;
        read_shift <= drain_shift;
        read_emit <= drain_emit;
        read_odd <= drain_odd;
        read_vector <= drain_vector;
        read_value_q <= read_value;
    end

    // Shift by 14 plus the scale, keeping a round bit and a sticky bit
    logic [3:0][25:0] quotient;
    logic [3:0]       increment;

    for (genvar v = 0; v < 4; v++) begin : g_round
        logic [26:0] aligned;
        logic [26:0] shifted_one;
        logic [26:0] shifted_two;
        logic [26:0] shifted;
        logic [6:0]  lost_mask;
        logic        sticky;

        assign aligned = read_value_q[v][39:13];
        assign shifted_one = read_shift[0] ? {aligned[26], aligned[26:1]} : aligned;
        assign shifted_two = read_shift[1] ? {{2{shifted_one[26]}}, shifted_one[26:2]} : shifted_one;
        assign shifted = read_shift[2] ? {{4{shifted_two[26]}}, shifted_two[26:4]} : shifted_two;

        for (genvar k = 0; k < 7; k++) begin : g_mask
            assign lost_mask[k] = (read_shift > 3'(k));
        end

        assign sticky = (|read_value_q[v][12:0]) | (|(aligned[6:0] & lost_mask));
        assign quotient[v] = shifted[26:1];
        assign increment[v] = shifted[0] & (sticky | shifted[1]);
    end

    logic             round_valid;
    logic [2:0]       round_word;
    logic             round_emit;
    logic             round_odd;
    logic             round_vector;
    logic [3:0][25:0] quotient_q;
    logic [3:0]       increment_q;

    always_ff @(posedge stage_clk_round) begin
        if (reset) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= read_valid;
        end
    end

    always_ff @(posedge stage_clk_round) begin
        round_word <= read_word;
        round_emit <= read_emit;
        round_odd <= read_odd;
        round_vector <= read_vector;
        quotient_q <= quotient;
        increment_q <= increment;
    end

    // Round to nearest even and saturate to 16 bits
    logic [63:0] result;

    for (genvar v = 0; v < 4; v++) begin : g_saturate
        logic [26:0] rounded;
        logic        above;
        logic        below;

        dslash_prefix_adder #(.WIDTH(27)) u_increment (
            .a        ({quotient_q[v][25], quotient_q[v]}),
            .b        (27'd0),
            .carry_in (increment_q[v]),
            .sum      (rounded)
        );

        assign above = ~rounded[26] & (|rounded[25:15]);
        assign below = rounded[26] & ~(&rounded[25:15]);
        assign result[16*v +: 16] = above ? 16'h7fff : (below ? 16'h8000 : rounded[15:0]);
    end

    // Hold every rounded word in the output register, a hop result goes on to the vector buffer from there
    logic       hold_vector;
    logic [2:0] hold_word;

    always_ff @(posedge stage_clk_out) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_odd <= 1'b0;
            out_data <= '0;
            hold_vector <= 1'b0;
            hold_word <= 3'd0;
        end else begin
            out_valid <= round_valid & round_emit;
            out_odd <= round_odd;
            hold_vector <= round_valid & round_vector;
            hold_word <= round_word;
            if (round_valid) begin
                out_data <= result;
            end
        end
    end

    assign vector_write = hold_vector;
    assign vector_word = hold_word;
    assign vector_data = out_data;

endmodule
