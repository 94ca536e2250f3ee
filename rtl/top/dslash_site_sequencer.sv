// Site sequencer

module dslash_site_sequencer #(
    parameter int NUM_TILES    = 16,
    parameter int RESULT_WORDS = 10
) (
    input  logic                 clk,
    input  logic                 reset,

    input  logic                 run_start,
    input  logic [14:0]          run_steps,
    input  logic [10:0]          half_volume,
    input  logic [7:0]           lag,
    input  logic [10:0]          rounds,
    input  logic [3:0]           x_half_last,
    input  logic [3:0]           y_last,
    input  logic [3:0]           z_last,
    input  logic [3:0]           t_last,
    input  logic [3:0]           phase,
    input  logic [2:0]           scale,
    output logic                 run_done,

    input  logic                 operand_valid,
    input  logic                 operand_user,
    input  logic                 operand_last,
    input  logic                 spinor_valid,
    input  logic                 spinor_last,
    output logic                 beat_pop,
    input  logic                 result_credit,
    output logic                 stream_error,

    output logic                 step,
    output logic                 flush,
    output logic [NUM_TILES-1:0] cmd_valid,
    output logic                 cmd_odd,
    output logic                 cmd_even,
    output logic [7:0]           cmd_sign1,
    output logic [7:0]           cmd_sign4,
    output logic [2:0]           cmd_scale,
    output logic [NUM_TILES-1:0] spinor_word,
    output logic [NUM_TILES-1:0] spinor_high_lane,
    output logic [NUM_TILES-1:0] bank_deadline,
    output logic [NUM_TILES-1:0] bank_take,
    output logic                 write_next
);

    localparam int FLUSH_STEPS = 24;

    // Steps from the start of a round to the start of the next one
    function automatic logic [4:0] start_gap(input logic [3:0] tile);
        start_gap = 5'd0;
        for (int k = 0; k < NUM_TILES; k++) begin
            if (tile == 4'(k)) begin
                start_gap = 5'((216 * (k + 1)) / NUM_TILES - (216 * k) / NUM_TILES);
            end
        end
    endfunction

    // Count the beats and the flush steps of the run
    logic        running;
    logic [14:0] beats_left;
    logic [4:0]  flush_left;
    logic        last_step;

    assign flush = (beats_left == 15'd0);
    assign last_step = flush & (flush_left == 5'd1);
    assign run_done = step & last_step;

    always_ff @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
        end else if (run_start) begin
            running <= 1'b1;
        end else if (run_done) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            beats_left <= run_steps;
            flush_left <= 5'(FLUSH_STEPS);
        end else if (step) begin
            if (flush) begin
                flush_left <= flush_left - 5'd1;
            end else begin
                beats_left <= beats_left - 15'd1;
            end
        end
    end

    // Schedule round starts, with rounds past the last one kept for the even drain
    logic [4:0]  until_start;
    logic [10:0] round;
    logic [3:0]  round_tile;
    logic        round_fire;
    logic        round_real;
    logic        window_fire;
    logic        round_odd;
    logic        round_even;
    logic [10:0] drain_first;
    logic [10:0] drain_end;

    assign round_odd = (round < half_volume);
    assign round_even = (round >= 11'(lag));
    assign round_real = (round < rounds);
    assign drain_first = 11'(lag) + 11'(NUM_TILES);
    assign drain_end = rounds + 11'(NUM_TILES);
    assign round_fire = (until_start == 5'd0) & (round < drain_end);
    assign window_fire = (until_start == 5'd12) & round_real;

    always_ff @(posedge clk) begin
        if (run_start) begin
            until_start <= 5'd12;
            round <= 11'd0;
            round_tile <= 4'd0;
        end else if (step && round_fire) begin
            until_start <= start_gap(round_tile) - 5'd1;
            round <= round + 11'd1;
            round_tile <= (round_tile == 4'(NUM_TILES - 1)) ? 4'd0 : round_tile + 4'd1;
        end else if (step && until_start != 5'd0) begin
            until_start <= until_start - 5'd1;
        end
    end

    // Walk the odd sites in phase-one order, slice nt-1 first
    logic [3:0] odd_x;
    logic [3:0] odd_y;
    logic [3:0] odd_z;
    logic [3:0] odd_t;
    logic       odd_x_wrap;
    logic       odd_y_wrap;
    logic       odd_z_wrap;
    logic       odd_parity;
    logic       odd_advance;

    assign odd_x_wrap = (odd_x == x_half_last);
    assign odd_y_wrap = (odd_y == y_last);
    assign odd_z_wrap = (odd_z == z_last);
    assign odd_parity = ~(odd_y[0] ^ odd_z[0] ^ odd_t[0]);
    assign odd_advance = step & round_fire & round_real & round_odd;

    always_ff @(posedge clk) begin
        if (run_start) begin
            odd_x <= 4'd0;
            odd_y <= 4'd0;
            odd_z <= 4'd0;
            odd_t <= t_last;
        end else if (odd_advance) begin
            odd_x <= odd_x_wrap ? 4'd0 : odd_x + 4'd1;
            if (odd_x_wrap) begin
                odd_y <= odd_y_wrap ? 4'd0 : odd_y + 4'd1;
                if (odd_y_wrap) begin
                    odd_z <= odd_z_wrap ? 4'd0 : odd_z + 4'd1;
                    if (odd_z_wrap) begin
                        odd_t <= (odd_t == t_last) ? 4'd0 : odd_t + 4'd1;
                    end
                end
            end
        end
    end

    // Walk the even sites in phase-two order
    logic [3:0] even_x;
    logic [3:0] even_y;
    logic [3:0] even_z;
    logic [3:0] even_t;
    logic       even_x_wrap;
    logic       even_y_wrap;
    logic       even_z_wrap;
    logic       even_parity;
    logic       even_advance;

    assign even_x_wrap = (even_x == x_half_last);
    assign even_y_wrap = (even_y == y_last);
    assign even_z_wrap = (even_z == z_last);
    assign even_parity = even_y[0] ^ even_z[0] ^ even_t[0];
    assign even_advance = step & round_fire & round_real & round_even;

    always_ff @(posedge clk) begin
        if (run_start) begin
            even_x <= 4'd0;
            even_y <= 4'd0;
            even_z <= 4'd0;
            even_t <= 4'd0;
        end else if (even_advance) begin
            even_x <= even_x_wrap ? 4'd0 : even_x + 4'd1;
            if (even_x_wrap) begin
                even_y <= even_y_wrap ? 4'd0 : even_y + 4'd1;
                if (even_y_wrap) begin
                    even_z <= even_z_wrap ? 4'd0 : even_z + 4'd1;
                    if (even_z_wrap) begin
                        even_t <= even_t + 4'd1;
                    end
                end
            end
        end
    end

    // Negate the hops that cross an antiperiodic boundary, in direction order
    // +x, -x, +y, -y, +z, -z, -t, +t
    assign cmd_sign1 = {
        phase[3] & (odd_t == t_last),
        phase[3] & (odd_t == 4'd0),
        phase[2] & (odd_z == 4'd0),
        phase[2] & odd_z_wrap,
        phase[1] & (odd_y == 4'd0),
        phase[1] & odd_y_wrap,
        phase[0] & (odd_x == 4'd0) & ~odd_parity,
        phase[0] & odd_x_wrap & odd_parity
    };

    assign cmd_sign4 = {
        phase[3] & (even_t == t_last),
        phase[3] & (even_t == 4'd0),
        phase[2] & (even_z == 4'd0),
        phase[2] & even_z_wrap,
        phase[1] & (even_y == 4'd0),
        phase[1] & even_y_wrap,
        phase[0] & (even_x == 4'd0) & ~even_parity,
        phase[0] & even_x_wrap & even_parity
    };

    assign cmd_odd = round_odd;
    assign cmd_even = round_even;
    assign cmd_scale = scale;

    logic [NUM_TILES-1:0] tile_write_next;

    for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
        assign cmd_valid[k] = round_fire & round_real & (round_tile == 4'(k));

        dslash_round_timer u_timer (
            .clk              (clk),
            .reset            (reset),
            .clear            (run_start),
            .step             (step),
            .window_start     (window_fire & (round_tile == 4'(k))),
            .round_odd        (round_odd),
            .round_even       (round_even),
            .spinor_word      (spinor_word[k]),
            .spinor_high_lane (spinor_high_lane[k]),
            .bank_deadline    (bank_deadline[k]),
            .bank_take        (bank_take[k]),
            .write_next       (tile_write_next[k])
        );
    end

    assign write_next = |tile_write_next;

    // Track the even result words, which leave a tile 8 to 13 steps after the
    // start of its round NUM_TILES later
    logic [3:0] since_start;
    logic       result_armed;
    logic       result_step;

    assign result_step = result_armed & (since_start >= 4'd8) & (since_start <= 4'd13);

    always_ff @(posedge clk) begin
        if (run_start) begin
            since_start <= 4'd15;
            result_armed <= 1'b0;
        end else if (step) begin
            if (round_fire) begin
                since_start <= 4'd1;
                result_armed <= (round >= drain_first);
            end else if (since_start != 4'd15) begin
                since_start <= since_start + 4'd1;
            end
        end
    end

    // Hold a credit for every result word the collector can still take
    logic [4:0] credits;
    logic       credit_take;

    assign credit_take = step & result_step;

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= 5'(RESULT_WORDS);
        end else begin
            credits <= credits - 5'(credit_take) + (result_credit ? 5'd2 : 5'd0);
        end
    end

    // Step when both beats are there and the result words have room
    logic beats_ready;
    logic room_ready;

    assign beats_ready = flush | (operand_valid & spinor_valid);
    assign room_ready = ~result_step | (credits != 5'd0);
    assign step = running & beats_ready & room_ready;
    assign beat_pop = step & ~flush;

    // Flag a packet or a misplaced last flag among the run's beats
    logic last_beat;

    assign last_beat = (beats_left == 15'd1);

    always_ff @(posedge clk) begin
        if (reset || run_start) begin
            stream_error <= 1'b0;
        end else if (beat_pop && (operand_user || ((operand_last || spinor_last) && !last_beat))) begin
            stream_error <= 1'b1;
        end
    end

endmodule
