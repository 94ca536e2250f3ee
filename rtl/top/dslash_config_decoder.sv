// Configuration decoder

module dslash_config_decoder #(
    parameter int NUM_TILES = 16
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        packet_valid,
    input  logic        packet_user,
    input  logic [31:0] packet_extents,
    input  logic [3:0]  packet_phase,
    input  logic [2:0]  packet_scale,
    output logic        packet_pop,
    input  logic        operand_handshake,
    input  logic        operand_port_user,
    output logic        operand_permit,
    input  logic        spinor_handshake,
    output logic        spinor_permit,

    input  logic        run_done,
    input  logic        drained,
    output logic        run_start,
    output logic        refuse,

    output logic [14:0] run_steps,
    output logic [10:0] half_volume,
    output logic [7:0]  lag,
    output logic [10:0] rounds,
    output logic [3:0]  lag_tile,
    output logic [2:0]  slice_shift,
    output logic [1:0]  x_shift,
    output logic [2:0]  xy_shift,
    output logic [3:0]  x_half_last,
    output logic [3:0]  y_last,
    output logic [3:0]  z_last,
    output logic [3:0]  t_last,
    output logic [3:0]  phase,
    output logic [2:0]  scale
);

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        RUN,
        DRAIN
    } state_t;

    state_t state;

    // Log2 of an extent in x, y or z, with 0 for an illegal value
    function automatic logic [2:0] extent_log(input logic [7:0] extent);
        case (extent)
            8'd2:    extent_log = 3'd1;
            8'd4:    extent_log = 3'd2;
            8'd8:    extent_log = 3'd3;
            8'd16:   extent_log = 3'd4;
            default: extent_log = 3'd0;
        endcase
    endfunction

    // First step of each tile within a block of 216 steps
    function automatic logic [7:0] tile_offset(input logic [4:0] tile);
        tile_offset = 8'd0;
        for (int k = 0; k < NUM_TILES; k++) begin
            if (tile == 5'(k)) begin
                tile_offset = 8'((216 * k) / NUM_TILES);
            end
        end
    endfunction

    // Check the packet
    logic [2:0] x_log;
    logic [2:0] y_log;
    logic [2:0] z_log;
    logic [7:0] t_extent;
    logic [4:0] slice_log;
    logic       legal;

    assign x_log = extent_log(packet_extents[7:0]);
    assign y_log = extent_log(packet_extents[15:8]);
    assign z_log = extent_log(packet_extents[23:16]);
    assign t_extent = packet_extents[31:24];
    assign slice_log = 5'(x_log) + 5'(y_log) + 5'(z_log);
    assign legal = (x_log != 3'd0) && (y_log != 3'd0) && (z_log != 3'd0) &&
                   !t_extent[0] && (t_extent != 8'd0) && (t_extent <= 8'd16) &&
                   (slice_log <= 5'd7);

    // Accept a packet while idle
    logic packet_taken;

    assign packet_pop = (state == IDLE) & packet_valid;
    assign packet_taken = packet_pop & packet_user;

    always_ff @(posedge clk) begin
        if (packet_taken) begin
            slice_shift <= 3'(slice_log - 5'd1);
            x_shift <= 2'(x_log - 3'd1);
            xy_shift <= 3'(x_log - 3'd1) + y_log;
            x_half_last <= 4'((8'd1 << x_log) / 8'd2 - 8'd1);
            y_last <= 4'(packet_extents[15:8] - 8'd1);
            z_last <= 4'(packet_extents[23:16] - 8'd1);
            t_last <= 4'(t_extent - 8'd1);
            phase <= packet_phase;
            scale <= packet_scale;
        end
    end

    // Derive the run sizes, dividing rounds - 1 and the lag by NUM_TILES
    logic [3:0]  decode_count;
    logic [10:0] divide_rounds;
    logic [10:0] divide_lag;
    logic [4:0]  remainder_rounds;
    logic [4:0]  remainder_lag;
    logic [10:0] quotient_rounds;
    logic [5:0]  shift_rounds;
    logic [5:0]  shift_lag;
    logic        decode_done;

    assign shift_rounds = {remainder_rounds, divide_rounds[10]};
    assign shift_lag = {remainder_lag, divide_lag[10]};
    assign decode_done = (state == DECODE) && (decode_count == 4'd15);

    always_ff @(posedge clk) begin
        if (state != DECODE) begin
            decode_count <= 4'd0;
        end else begin
            decode_count <= decode_count + 4'd1;
        end
    end

    // Take the sizes in the first two cycles, divide in the next eleven, one
    // quotient bit a cycle, and add up the steps of the run after that
    always_ff @(posedge clk) begin
        if (state == DECODE && decode_count == 4'd0) begin
            half_volume <= (11'(t_last) + 11'd1) << slice_shift;
            lag <= 8'((9'd2 << slice_shift) + 9'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && decode_count == 4'd1) begin
            rounds <= half_volume + 11'(lag);
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && decode_count == 4'd2) begin
            divide_rounds <= rounds - 11'd1;
            divide_lag <= 11'(lag);
            remainder_rounds <= 5'd0;
            remainder_lag <= 5'd0;
        end else if (state == DECODE && decode_count >= 4'd3 && decode_count <= 4'd13) begin
            divide_rounds <= divide_rounds << 1;
            divide_lag <= divide_lag << 1;
            remainder_rounds <= (shift_rounds >= 6'(NUM_TILES)) ? 5'(shift_rounds - 6'(NUM_TILES)) : shift_rounds[4:0];
            remainder_lag <= (shift_lag >= 6'(NUM_TILES)) ? 5'(shift_lag - 6'(NUM_TILES)) : shift_lag[4:0];
            quotient_rounds <= {quotient_rounds[9:0], shift_rounds >= 6'(NUM_TILES)};
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && decode_count == 4'd14) begin
            run_steps <= 15'd228 + 15'(quotient_rounds) * 15'd216 + 15'(tile_offset(remainder_rounds));
            lag_tile <= 4'(remainder_lag);
        end
    end

    // Step through idle, decode, run and drain
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (packet_taken) begin
                        state <= legal ? DECODE : DRAIN;
                    end
                end
                DECODE: begin
                    if (decode_done) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (run_done) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drained) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign run_start = decode_done;
    assign refuse = packet_taken & ~legal;

    // Count the beats that each stream may still deliver in the run
    // A handshake is counted a cycle late, so that the late valid input
    // meets only the two flags below and no carry chain.
    logic [14:0] operand_left;
    logic [14:0] spinor_left;
    logic        operand_taken;
    logic        spinor_taken;
    logic [14:0] operand_now;
    logic [14:0] spinor_now;

    always_ff @(posedge clk) begin
        if (reset || decode_done) begin
            operand_taken <= 1'b0;
            spinor_taken <= 1'b0;
        end else begin
            operand_taken <= operand_handshake;
            spinor_taken <= spinor_handshake;
        end
    end

    assign operand_now = operand_left - 15'(operand_taken);
    assign spinor_now = spinor_left - 15'(spinor_taken);

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_left <= 15'd0;
            spinor_left <= 15'd0;
        end else if (decode_done) begin
            operand_left <= run_steps;
            spinor_left <= run_steps;
        end else begin
            operand_left <= operand_now;
            spinor_left <= spinor_now;
        end
    end

    // Open the ports for the next cycle
    logic idle_next;
    logic operand_more;
    logic spinor_more;

    assign idle_next = ((state == IDLE) & ~packet_taken) | ((state == DRAIN) & drained);
    assign operand_more = (operand_now != 15'd0) & ~((operand_now == 15'd1) & operand_handshake);
    assign spinor_more = (spinor_now != 15'd0) & ~((spinor_now == 15'd1) & spinor_handshake);
    assign operand_permit = (idle_next & ~(operand_handshake & operand_port_user)) |
                            decode_done |
                            ((state == RUN) & operand_more);
    assign spinor_permit = decode_done | ((state == RUN) & spinor_more);

endmodule
