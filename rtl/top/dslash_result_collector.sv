// Result collector

module dslash_result_collector #(
    parameter int NUM_TILES   = 16,
    parameter int NUM_COLUMNS = NUM_TILES / 2,
    parameter int FIFO_DEPTH  = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       reset,
    input  logic [NUM_COLUMNS-1:0]     reset_column,
    input  logic                       test_mode,
    input  logic                       ports_open,
    input  logic [NUM_COLUMNS-1:0]     column_step,
    input  logic                       step,

    input  logic [NUM_TILES-1:0]       out_valid,
    input  logic [NUM_TILES-1:0]       out_odd,
    input  logic [NUM_TILES-1:0][63:0] out_data,

    input  logic                       run_start,
    input  logic [10:0]                half_volume,
    input  logic                       error,
    input  logic                       refuse,

    output logic [127:0]               res_tdata,
    output logic                       res_tuser,
    output logic                       res_tlast,
    output logic                       res_tvalid,
    input  logic                       res_tready,

    output logic                       credit,
    output logic                       drained
);

    // Capture the even words of each column in the cycle after the step,
    // when the tile's outputs change, and keep the whole gather in that frame
    logic [NUM_COLUMNS-1:0][63:0] even_word;
    logic [NUM_COLUMNS-1:0]       even_seen;

    for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
        logic        step_late;
        logic        column_clk;
        logic        lower_even;
        logic        upper_even;
        logic        seen;
        logic [63:0] word;

        assign lower_even = out_valid[2*c] & ~out_odd[2*c];
        assign upper_even = out_valid[2*c+1] & ~out_odd[2*c+1];

        always_ff @(posedge clk) begin
            if (reset_column[c]) begin
                step_late <= 1'b0;
            end else begin
                step_late <= column_step[c];
            end
        end

        dslash_clock_gate u_gate (
            .clk         (clk),
            .enable      (step_late | reset_column[c]),
            .test_enable (test_mode),
            .gclk        (column_clk)
        );

        always_ff @(posedge column_clk) begin
            if (reset_column[c]) begin
                seen <= 1'b0;
            end else begin
                seen <= lower_even | upper_even;
            end
        end

        always_ff @(posedge column_clk) begin
            word <= (out_data[2*c] & {64{lower_even}}) | (out_data[2*c+1] & {64{upper_even}});
        end

        assign even_seen[c] = seen;
        assign even_word[c] = word;
    end

    // Gather the columns eastward in three segments, one stage each
    // Words of different tiles are at least eight steps apart, so the
    // segments never mix two words in one stage.
    logic [2:0][63:0] segment_word;
    logic [2:0]       segment_seen;

    always_comb begin
        segment_word = '0;
        segment_seen = 3'd0;
        for (int c = 0; c < NUM_COLUMNS; c++) begin
            segment_word[(3 * c) / NUM_COLUMNS] = segment_word[(3 * c) / NUM_COLUMNS] | even_word[c];
            segment_seen[(3 * c) / NUM_COLUMNS] = segment_seen[(3 * c) / NUM_COLUMNS] | even_seen[c];
        end
    end

    logic        step_late;
    logic        chain_clk;
    logic [63:0] chain_word_1;
    logic [63:0] chain_word_2;
    logic        chain_seen_1;
    logic        chain_seen_2;
    logic [63:0] arrive_word;
    logic        arrive;

    always_ff @(posedge clk) begin
        if (reset) begin
            step_late <= 1'b0;
        end else begin
            step_late <= step;
        end
    end

    dslash_clock_gate u_gate_chain (
        .clk         (clk),
        .enable      (step_late | reset),
        .test_enable (test_mode),
        .gclk        (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
        if (reset) begin
            chain_seen_1 <= 1'b0;
            chain_seen_2 <= 1'b0;
        end else begin
            chain_seen_1 <= segment_seen[0];
            chain_seen_2 <= chain_seen_1 | segment_seen[1];
        end
    end

    always_ff @(posedge chain_clk) begin
        chain_word_1 <= segment_word[0];
        chain_word_2 <= chain_word_1 | segment_word[1];
    end

    assign arrive_word = chain_word_2 | segment_word[2];
    assign arrive = step_late & (chain_seen_2 | segment_seen[2]);

    // Pair the words into beats and mark the last beat of the run
    logic        half_held;
    logic [63:0] half_word;
    logic [11:0] beats_left;
    logic        push;
    logic [129:0] push_beat;
    logic        push_status;

    assign push = (arrive & half_held) | refuse;
    assign push_status = refuse;
    assign push_beat = refuse ? {2'b11, 128'd0} :
                       {(beats_left == 12'd1) & error, beats_left == 12'd1, arrive_word, half_word};

    always_ff @(posedge clk) begin
        if (reset || run_start) begin
            half_held <= 1'b0;
        end else if (arrive) begin
            half_held <= ~half_held;
        end
    end

    always_ff @(posedge clk) begin
        if (arrive && !half_held) begin
            half_word <= arrive_word;
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            beats_left <= 12'(half_volume) + 12'({half_volume, 1'b0});
        end else if (arrive && half_held) begin
            beats_left <= beats_left - 12'd1;
        end
    end

    // Queue the beats behind the output register
    // The ready input only enables the output register, so that its late
    // arrival meets no wide select.
    localparam int POINTER_WIDTH = (FIFO_DEPTH > 4) ? 3 : 2;

    logic [FIFO_DEPTH-1:0][129:0] entry_beat;
    logic [FIFO_DEPTH-1:0]        entry_status;
    logic [POINTER_WIDTH:0]       count;
    logic [POINTER_WIDTH-1:0]     write_pointer;
    logic [POINTER_WIDTH-1:0]     read_pointer;
    logic                         queued;
    logic                         out_valid_q;
    logic                         out_status;
    logic                         pop;
    logic                         out_load;

    assign queued = (count != '0);
    assign pop = res_tvalid & res_tready;
    assign out_load = queued & (~out_valid_q | pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            count <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            out_valid_q <= 1'b0;
        end else begin
            count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(out_load);
            if (push) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (out_load) begin
                read_pointer <= (read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            out_valid_q <= out_load | (out_valid_q & ~pop);
        end
    end

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
        logic         entry_clk;
        logic [129:0] beat;
        logic         status;

        dslash_clock_gate u_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == POINTER_WIDTH'(e))),
            .test_enable (test_mode),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            beat <= push_beat;
            status <= push_status;
        end

        assign entry_beat[e] = beat;
        assign entry_status[e] = status;
    end

    // Hold the output beat inverted, so that the ports are driven straight
    // from the inverted outputs of the kit's flops. The register loads on a
    // plain enable, because a clock gate would need res_tready well ahead of
    // its early clock. Reset clears the last and error flags, so that no
    // sideband output is unknown while the port idles.
    logic [129:0] out_beat_n;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_beat_n[129:128] <= 2'b11;
        end else if (out_load) begin
            out_beat_n[129:128] <= ~entry_beat[read_pointer][129:128];
        end
        if (out_load) begin
            out_beat_n[127:0] <= ~entry_beat[read_pointer][127:0];
            out_status <= entry_status[read_pointer];
        end
    end

    assign {res_tuser, res_tlast, res_tdata} = ~out_beat_n;

    // Hold the port from rst_n until the whole design has left reset
    logic port_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_held <= 1'b1;
        end else begin
            port_held <= ~ports_open;
        end
    end

    assign res_tvalid = out_valid_q & ~port_held;

    // Return two words of room for every data beat sent, and mark the end of the run
    always_ff @(posedge clk) begin
        if (reset) begin
            credit <= 1'b0;
            drained <= 1'b0;
        end else begin
            credit <= pop & ~out_status;
            drained <= pop & res_tlast;
        end
    end

endmodule
