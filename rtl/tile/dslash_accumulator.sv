// Accumulator sets A and B

module dslash_accumulator (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   step,
    input  logic                   test_mode,

    input  logic [3:0][33:0]       port_re,
    input  logic [3:0][33:0]       port_im,
    input  logic [3:0]             port_carry_re,
    input  logic [3:0]             port_carry_im,
    input  logic [3:0][1:0][11:0]  port_read,
    input  logic [3:0][11:0]       port_write,

    input  logic                   clear_valid,
    input  logic                   clear_set,
    input  logic [2:0]             clear_word,

    output logic [1:0][11:0][79:0] entries
);

    // Arm the checks once reset has held for eight edges. A run may start
    // from any state, and the registered reset is unknown on its first edges.
    logic checks_armed;

    int reset_edges;

    initial reset_edges = 0;

    always @(posedge clk) begin
        if (reset_edges < 8) begin
            reset_edges <= (reset === 1'b1) ? reset_edges + 1 : 0;
        end
    end

    assign checks_armed = reset_edges >= 8;

    // Ports 0 and 1 reach entries 0 to 5 of each set, ports 2 and 3 entries 6 to 11
    logic [3:0][39:0] read_re;
    logic [3:0][39:0] read_im;
    logic [3:0][39:0] sum_re;
    logic [3:0][39:0] sum_im;

    for (genvar p = 0; p < 4; p++) begin : g_port
        localparam int BASE = 6 * (p / 2);

        // Read the selected entry, each part with its own select copy
        always_comb begin
            read_re[p] = '0;
            read_im[p] = '0;
            for (int k = 0; k < 12; k++) begin
                read_re[p] = read_re[p] | ({40{port_read[p][0][k]}} & entries[k/6][BASE + k%6][39:0]);
                read_im[p] = read_im[p] | ({40{port_read[p][1][k]}} & entries[k/6][BASE + k%6][79:40]);
            end
        end

        dslash_prefix_adder #(.WIDTH(40)) u_add_re (
            .a        (read_re[p]),
            .b        ({{6{port_re[p][33]}}, port_re[p]}),
            .carry_in (port_carry_re[p]),
            .sum      (sum_re[p])
        );

        dslash_prefix_adder #(.WIDTH(40)) u_add_im (
            .a        (read_im[p]),
            .b        ({{6{port_im[p][33]}}, port_im[p]}),
            .carry_in (port_carry_im[p]),
            .sum      (sum_im[p])
        );
    end

    // Write back, or clear an entry as the output stage drains it
    for (genvar s = 0; s < 2; s++) begin : g_set
        for (genvar e = 0; e < 12; e++) begin : g_entry
            localparam int FIRST_PORT = 2 * (e / 6);
            localparam int SLOT = 6 * s + e % 6;

            logic write_first;
            logic write_second;
            logic clear;
            logic entry_enable;
            logic entry_clk;

            assign write_first = port_write[FIRST_PORT][SLOT] & ~reset;
            assign write_second = port_write[FIRST_PORT+1][SLOT] & ~reset;
            assign clear = clear_valid & (clear_set == 1'(s)) & (clear_word == 3'(e / 2));
            assign entry_enable = (step & (write_first | write_second | clear)) | reset;

            dslash_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_enable),
                .test_enable (test_mode),
                .gclk        (entry_clk)
            );

            logic [79:0] entry;

            always_ff @(posedge entry_clk) begin
                entry <= ({80{write_first}} & {sum_im[FIRST_PORT], sum_re[FIRST_PORT]})
                       | ({80{write_second}} & {sum_im[FIRST_PORT+1], sum_re[FIRST_PORT+1]});
            end

            assign entries[s][e] = entry;

            // Check that an entry takes one write a step, and never while it drains
            assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) step |-> !(write_first && write_second));
            assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) step |-> !(clear && (write_first || write_second)));
        end
    end

endmodule
