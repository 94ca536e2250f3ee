// Bank read requests of one tile

module dslash_read_engine (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        clear,
    input  logic        step,

    input  logic        load_valid,
    input  logic [2:0]  load_entry,
    input  logic [9:0]  load_address,
    input  logic        load_written,
    output logic        load_accept,

    input  logic        written_valid,
    input  logic [9:0]  written_address,

    input  logic        take,
    input  logic        deadline,

    output logic        request,
    output logic [2:0]  request_bank,
    output logic [7:0]  request_row,
    output logic        request_last_word,
    output logic        request_last_neighbor,
    input  logic        grant,
    output logic        late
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

    // Hold the neighbor list as a ring of eight entries, one per direction
    // An entry holds 3s, half the first word address of its slot s.
    logic [7:0]       entry_valid;
    logic [7:0][9:0]  entry_address;
    logic [1:0]       entry_written;
    logic [2:0]       pointer;
    logic [2:0]       word;

    assign load_accept = load_valid & ~entry_valid[load_entry];

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [9:0]  address_q;

        assign entry_load = load_accept & (load_entry == 3'(e));

        dslash_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (test_mode),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            address_q <= load_address;
        end

        assign entry_address[e] = address_q;
    end

    // Mark the entries of directions 0 and 1 written when their slot is
    // Later directions have room only at round step 142 and beyond, after
    // every site that they read was written, so they need no flag.
    for (genvar e = 0; e < 2; e++) begin : g_written
        always_ff @(posedge clk) begin
            if (load_accept && load_entry == 3'(e)) begin
                entry_written[e] <= load_written;
            end else if (step && written_valid && entry_address[e] == written_address) begin
                entry_written[e] <= 1'b1;
            end
        end
    end

    // Count the vectors requested ahead of the vectors taken
    // Neighbor n has room once neighbor n-2 was taken, that is while at most
    // one requested vector waits.
    logic signed [2:0] ahead;
    logic              step_grant;
    logic              complete;
    logic              step_take;

    assign step_grant = step & grant;
    assign complete = step_grant & (word == 3'd5);
    assign step_take = step & take;

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            ahead <= 3'sd0;
        end else if (complete && !step_take) begin
            ahead <= ahead + 3'sd1;
        end else if (step_take && !complete && ahead != -3'sd4) begin
            ahead <= ahead - 3'sd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            pointer <= 3'd0;
            word <= 3'd0;
        end else if (step_grant) begin
            if (word == 3'd5) begin
                pointer <= pointer + 3'd1;
                word <= 3'd0;
            end else begin
                word <= word + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            entry_valid <= 8'd0;
        end else begin
            for (int e = 0; e < 8; e++) begin
                if (load_accept && load_entry == 3'(e)) begin
                    entry_valid[e] <= 1'b1;
                end else if (complete && pointer == 3'(e)) begin
                    entry_valid[e] <= 1'b0;
                end
            end
        end
    end

    // Find the next cycle's request ahead, for both outcomes of this step's
    // grant, so that the arbiters start from registers
    logic [7:0]       valid_next;
    logic [7:0][1:0]  low_next;
    logic [1:0]       written_next;
    logic [2:0]       pointer_on;
    logic             room_on;
    logic             room_held;
    logic             request_on;
    logic             request_held;
    logic [2:0]       bank_on;
    logic [2:0]       bank_held;
    logic [7:0][9:0]  address_next;
    logic [10:0]      address_current;
    logic [10:0]      address_loaded;
    logic [10:0]      address_held;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            valid_next[e] = entry_valid[e] | (load_accept & (load_entry == 3'(e)));
            address_next[e] = (load_accept && load_entry == 3'(e)) ? load_address : entry_address[e];
            low_next[e] = address_next[e][1:0];
        end
        for (int e = 0; e < 2; e++) begin
            written_next[e] = (load_accept && load_entry == 3'(e)) ? load_written :
                              entry_written[e] | (step & written_valid & (entry_address[e] == written_address));
        end
    end

    assign pointer_on = pointer + 3'd1;
    assign room_on = (ahead + 3'sd1 - 3'(signed'({1'b0, step_take}))) <= 3'sd1;
    assign room_held = (ahead - 3'(signed'({1'b0, step_take}))) <= 3'sd1;
    assign request_on = valid_next[pointer_on] & room_on & ((pointer_on >= 3'd2) | written_next[pointer_on[0]]);
    assign request_held = valid_next[pointer] & room_held & ((pointer >= 3'd2) | written_next[pointer[0]]);
    assign bank_on = {low_next[pointer_on], 1'b0};
    assign address_current = {request_row, request_bank};
    assign address_loaded = (load_accept && load_entry == pointer) ? {load_address, 1'b0} + 11'(word) : address_current;
    assign address_held = step_grant ? address_current + 11'd1 : address_loaded;
    assign bank_held = address_held[2:0];

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            request <= 1'b0;
        end else begin
            request <= complete ? request_on : request_held;
        end
    end

    always_ff @(posedge clk) begin
        request_bank <= complete ? bank_on : bank_held;
        request_row <= complete ? 8'(address_next[pointer_on] >> 2) : address_held[10:3];
    end

    // Ask for the next word
    logic [10:0] address;

    assign address = {entry_address[pointer], 1'b0} + 11'(word);
    assign request_last_word = (word == 3'd5);
    assign request_last_neighbor = (pointer == 3'd7);

    request_matches: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !request || {request_row, request_bank} == address);

    // Flag a vector that is not complete four steps before its take
    assign late = step & deadline & (ahead <= 3'sd0);

endmodule
