// Round timer of one tile

module dslash_round_timer (
    input  logic clk,
    input  logic reset,
    input  logic clear,
    input  logic step,
    input  logic window_start,
    input  logic round_odd,
    input  logic round_even,
    output logic spinor_word,
    output logic spinor_high_lane,
    output logic bank_deadline,
    output logic bank_take,
    output logic write_next
);

    // Count steps from the first spinor word of the round as 9 * window + count
    // The registers hold the count of the current step, so the step that
    // starts the window is decoded from window_start itself.
    logic       active;
    logic       odd;
    logic       even;
    logic [4:0] window;
    logic [3:0] count;
    logic       count_last;
    logic       window_last;
    logic       bank_window;

    assign count_last = (count == 4'd8);
    assign window_last = (window == 5'd23);
    assign bank_window = active & even & (window >= 5'd16);

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            active <= 1'b0;
        end else if (step) begin
            if (window_start) begin
                active <= 1'b1;
            end else if (count_last && window_last) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            if (window_start) begin
                odd <= round_odd;
                even <= round_even;
                window <= 5'd0;
                count <= 4'd1;
            end else if (count_last) begin
                window <= window + 5'd1;
                count <= 4'd0;
            end else begin
                count <= count + 4'd1;
            end
        end
    end

    // Place the spinor words by the role of the vector
    // The role is d / 3. Tiles of one lane pair start exactly three windows
    // apart at 16 tiles, so vectors d, d+3 and d+6 share a window and d mod 3
    // would put two of them on one lane.
    logic [1:0] role;
    logic       low_word;
    logic       high_word;

    always_comb begin
        case (window)
            5'd0, 5'd1, 5'd2: role = 2'd0;
            5'd3, 5'd4, 5'd5: role = 2'd1;
            default:          role = 2'd2;
        endcase
    end

    always_comb begin
        low_word = 1'b0;
        high_word = 1'b0;
        case (role)
            2'd0: begin
                low_word = (count <= 4'd5);
            end
            2'd1: begin
                high_word = (count <= 4'd2);
                low_word = (count >= 4'd6);
            end
            default: begin
                high_word = (count >= 4'd3);
            end
        endcase
    end

    assign spinor_word = window_start | (active & (window <= 5'd8) & (low_word | high_word));
    assign spinor_high_lane = ~window_start & high_word;

    // Mark the bank vector deadlines and takes of a phase-two round
    // A take lands on the next round's first window step, so it is found one
    // step early and delayed here.
    logic take_next;

    assign bank_deadline = bank_window & (count == 4'd5);

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            take_next <= 1'b0;
        end else if (step) begin
            take_next <= bank_window & count_last;
        end
    end

    assign bank_take = take_next;

    // Mark the step before the first bank write of a phase-one round
    assign write_next = active & odd & (window == 5'd18) & (count == 4'd4);

endmodule
