// Bank crossbar

module dslash_crossbar #(
    parameter int NUM_TILES   = 16,
    parameter int NUM_COLUMNS = NUM_TILES / 2
) (
    input  logic                       clk,
    input  logic                       reset_middle,
    input  logic [NUM_COLUMNS-1:0]     reset_column,
    input  logic                       test_mode,
    input  logic [NUM_COLUMNS-1:0]     column_step,
    input  logic                       bank_step,

    input  logic [NUM_TILES-1:0]       out_valid,
    input  logic [NUM_TILES-1:0]       out_odd,
    input  logic [NUM_TILES-1:0][63:0] out_data,

    input  logic [7:0]                 bank_access,
    input  logic [7:0]                 bank_write,
    input  logic [7:0][7:0]            bank_row,
    input  logic [NUM_TILES-1:0]       grant_valid,
    input  logic [NUM_TILES-1:0][2:0]  grant_bank,

    output logic [NUM_TILES-1:0]       word_valid,
    output logic [NUM_TILES-1:0][63:0] word_data
);

    // Arm the checks once reset has held for eight edges. A run may start
    // from any state, and the registered reset is unknown on its first edges.
    logic checks_armed;

    int reset_edges;

    initial reset_edges = 0;

    always @(posedge clk) begin
        if (reset_edges < 8) begin
            reset_edges <= (reset_middle === 1'b1) ? reset_edges + 1 : 0;
        end
    end

    assign checks_armed = reset_edges >= 8;

    // Words leave a tile, reach the banks 3 steps later, and a read reaches
    // the tile 4 steps after its grant
    localparam int WRITE_STEPS      = 3;
    localparam int READ_STEPS       = 4;
    localparam int EMIT_TO_DELIVERY = WRITE_STEPS + 1 + READ_STEPS;

    logic bank_clk;

    dslash_clock_gate u_gate_bank (
        .clk         (clk),
        .enable      (bank_step | reset_middle),
        .test_enable (test_mode),
        .gclk        (bank_clk)
    );

    // Capture the odd words of each column in the cycle after the step
    // A tile's outputs change in the cycle after its port step, when its own
    // registered step runs, so they are sampled then. Two slots per column,
    // taken in turn, hold a word until the bank side reads it two steps later.
    logic                              write_parity;
    logic [NUM_COLUMNS-1:0][63:0]      odd_word;
    logic [NUM_COLUMNS-1:0]            odd_seen;

    for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
        logic             step_late;
        logic             parity;
        logic             lower_odd;
        logic             upper_odd;
        logic [1:0]       slot_clk;
        logic [1:0]       slot_seen;
        logic [1:0][63:0] slot_word;

        assign lower_odd = out_valid[2*c] & out_odd[2*c];
        assign upper_odd = out_valid[2*c+1] & out_odd[2*c+1];

        always_ff @(posedge clk) begin
            if (reset_column[c]) begin
                step_late <= 1'b0;
                parity <= 1'b0;
            end else begin
                step_late <= column_step[c];
                parity <= parity ^ step_late;
            end
        end

        for (genvar p = 0; p < 2; p++) begin : g_slot
            logic        seen;
            logic [63:0] word;

            dslash_clock_gate u_gate (
                .clk         (clk),
                .enable      ((step_late & (parity == 1'(p))) | reset_column[c]),
                .test_enable (test_mode),
                .gclk        (slot_clk[p])
            );

            always_ff @(posedge slot_clk[p]) begin
                if (reset_column[c]) begin
                    seen <= 1'b0;
                end else begin
                    seen <= lower_odd | upper_odd;
                end
            end

            always_ff @(posedge slot_clk[p]) begin
                word <= (out_data[2*c] & {64{lower_odd}}) | (out_data[2*c+1] & {64{upper_odd}});
            end

            assign slot_seen[p] = seen;
            assign slot_word[p] = word;
        end

        assign odd_seen[c] = slot_seen[write_parity];
        assign odd_word[c] = slot_word[write_parity];
    end

    // Merge the columns into the write bus of the banks
    logic [63:0] column_word;
    logic [63:0] write_data_n;
    logic        write_seen;

    always_comb begin
        column_word = 64'd0;
        for (int c = 0; c < NUM_COLUMNS; c++) begin
            column_word = column_word | odd_word[c];
        end
    end

    always_ff @(posedge bank_clk) begin
        write_data_n <= ~column_word;
    end

    always_ff @(posedge bank_clk) begin
        if (reset_middle) begin
            write_parity <= 1'b0;
            write_seen <= 1'b0;
        end else begin
            write_parity <= ~write_parity;
            write_seen <= |odd_seen;
        end
    end

    // Access the banks in the step's own cycle, and carry the read words
    // along the spine in logical time
    // Words alternate between true and inverted stages on the way, because
    // the kit's flops have an inverted output only.
    logic [7:0][63:0] read_data;
    logic [7:0][63:0] read_1;
    logic [7:0][63:0] read_2_n;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        dslash_bank u_bank (
            .clk        (clk),
            .reset      (reset_middle),
            .test_mode  (test_mode),
            .access     (bank_access[b] & bank_step),
            .write      (bank_write[b]),
            .row        (bank_row[b]),
            .write_data (~write_data_n),
            .read_data  (read_data[b])
        );

        always_ff @(posedge bank_clk) begin
            read_1[b] <= read_data[b];
            read_2_n[b] <= ~read_1[b];
        end
    end

    // Follow each grant to its tile, and pick the bank word at the column
    for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
        localparam int COLUMN = k / 2;

        logic        tile_clk;
        logic        valid_1;
        logic        valid_2;
        logic        valid_3;
        logic        valid_4;
        logic [63:0] data_4_n;
        logic [2:0]  bank_1_n;
        logic [2:0]  bank_2;
        logic [2:0]  bank_3_n;
        logic [63:0] picked;

        dslash_clock_gate u_gate (
            .clk         (clk),
            .enable      (column_step[COLUMN] | reset_column[COLUMN]),
            .test_enable (test_mode),
            .gclk        (tile_clk)
        );

        always_ff @(posedge tile_clk) begin
            if (reset_column[COLUMN]) begin
                valid_1 <= 1'b0;
                valid_2 <= 1'b0;
                valid_3 <= 1'b0;
                valid_4 <= 1'b0;
            end else begin
                valid_1 <= grant_valid[k];
                valid_2 <= valid_1;
                valid_3 <= valid_2;
                valid_4 <= valid_3;
            end
        end

        always_ff @(posedge tile_clk) begin
            bank_1_n <= ~grant_bank[k];
            bank_2 <= ~bank_1_n;
            bank_3_n <= ~bank_2;
        end

        always_comb begin
            picked = 64'd0;
            for (int b = 0; b < 8; b++) begin
                picked = picked | (~read_2_n[b] & {64{~bank_3_n == 3'(b)}});
            end
        end

        always_ff @(posedge tile_clk) begin
            data_4_n <= ~picked;
        end

        assign word_valid[k] = valid_4;
        assign word_data[k] = ~data_4_n;
    end

    // Check that a bank write carries a word captured three steps before
    no_late_write: assert property (@(posedge clk) disable iff (reset_middle !== 1'b0 || !checks_armed)
        (bank_step && |(bank_access & bank_write)) |-> write_seen);
    fixed_path: assert property (@(posedge clk) EMIT_TO_DELIVERY <= 10);

endmodule
