// Booth partial products and reduction tree, 16 by 17 bits

module dslash_booth_multiplier (
    input  logic [7:0]  negative,
    input  logic [7:0]  single,
    input  logic [7:0]  double,
    input  logic [16:0] multiplicand,
    output logic [32:0] sum_row,
    output logic [32:0] carry_row
);

    localparam int DIGITS = 8;
    localparam int WIDTH = 33;

    // Minus the sum of 2^(17+2j) over all digits, so each row can drop its sign extension
    localparam logic [WIDTH-1:0] SIGN_OFFSET = 33'h1_5556_0000;

    logic [WIDTH-1:0] negate_row;

    // Form the partial product of each digit
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        logic [17:0] magnitude;
        logic [17:0] partial;
        logic [WIDTH-1:0] row;

        assign magnitude = ({18{single[j]}} & {multiplicand[16], multiplicand})
                         | ({18{double[j]}} & {multiplicand, 1'b0});
        assign partial = magnitude ^ {18{negative[j]}};
        assign row = WIDTH'({~partial[17], partial[16:0]}) << (2 * j);
    end

    // Collect the negation ones beside the offset, their bits do not overlap
    for (genvar k = 0; k < WIDTH; k++) begin : g_negate
        if (k % 2 == 0 && k < 2 * DIGITS) begin : g_digit_bit
            assign negate_row[k] = negative[k/2];
        end else begin : g_offset_bit
            assign negate_row[k] = SIGN_OFFSET[k];
        end
    end

    // Reduce nine rows to two
    logic [WIDTH-1:0] level1_sum [3];
    logic [WIDTH-1:0] level1_carry [3];
    logic [WIDTH-1:0] level2_sum [2];
    logic [WIDTH-1:0] level2_carry [2];
    logic [WIDTH-1:0] level3_sum;
    logic [WIDTH-1:0] level3_carry;

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level1_0 (
        .a     (g_digit[0].row),
        .b     (g_digit[1].row),
        .c     (g_digit[2].row),
        .sum   (level1_sum[0]),
        .carry (level1_carry[0])
    );

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level1_1 (
        .a     (g_digit[3].row),
        .b     (g_digit[4].row),
        .c     (g_digit[5].row),
        .sum   (level1_sum[1]),
        .carry (level1_carry[1])
    );

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level1_2 (
        .a     (g_digit[6].row),
        .b     (g_digit[7].row),
        .c     (negate_row),
        .sum   (level1_sum[2]),
        .carry (level1_carry[2])
    );

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level2_0 (
        .a     (level1_sum[0]),
        .b     (level1_carry[0]),
        .c     (level1_sum[1]),
        .sum   (level2_sum[0]),
        .carry (level2_carry[0])
    );

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level2_1 (
        .a     (level1_carry[1]),
        .b     (level1_sum[2]),
        .c     (level1_carry[2]),
        .sum   (level2_sum[1]),
        .carry (level2_carry[1])
    );

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level3 (
        .a     (level2_sum[0]),
        .b     (level2_carry[0]),
        .c     (level2_sum[1]),
        .sum   (level3_sum),
        .carry (level3_carry)
    );

    dslash_carry_save_adder #(.WIDTH(WIDTH)) u_level4 (
        .a     (level3_sum),
        .b     (level3_carry),
        .c     (level2_carry[1]),
        .sum   (sum_row),
        .carry (carry_row)
    );

endmodule
