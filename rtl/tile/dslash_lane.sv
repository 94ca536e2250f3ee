// Complex multiply lane

module dslash_lane (
    input  logic              clk,
    input  logic              reset,
    input  logic              step,
    input  logic              test_mode,

    input  logic [31:0]       element,
    input  logic              element_high_part,
    input  logic              element_real_only,
    input  logic              conjugate,
    input  logic [14:0]       operand_select,
    input  logic [101:0]      half_spinor,
    input  logic [383:0]      clover_vector,

    input  logic              set,
    input  logic              upper_write,
    input  logic [2:0]        upper_index,
    input  logic              upper_invert,
    input  logic              lower_write,
    input  logic [2:0]        lower_index,
    input  logic              lower_swap,
    input  logic              lower_invert_re,
    input  logic              lower_invert_im,

    output logic [33:0]       upper_re,
    output logic [33:0]       upper_im,
    output logic              upper_carry,
    output logic [1:0][11:0]  upper_read_select,
    output logic [11:0]       upper_write_select,
    output logic [33:0]       lower_re,
    output logic [33:0]       lower_im,
    output logic              lower_carry_re,
    output logic              lower_carry_im,
    output logic [1:0][11:0]  lower_read_select,
    output logic [11:0]       lower_write_select
);

    localparam int CONTROL_BITS = 14;

    logic stage_clk_operand;
    logic stage_clk_tree;
    logic stage_clk_product;
    logic stage_clk_port;
    logic stage_enable;

    assign stage_enable = step | reset;

    // Gate every stage on the step
    dslash_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_operand)
    );

    dslash_clock_gate u_gate_tree (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_tree)
    );

    dslash_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_product)
    );

    dslash_clock_gate u_gate_port (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_mode),
        .gclk        (stage_clk_port)
    );

    // Pick the element parts, a diagonal pair feeds one real value a lane
    logic [15:0] element_re;
    logic [15:0] element_im;

    assign element_re = element_high_part ? element[31:16] : element[15:0];
    assign element_im = element_real_only ? 16'd0 : element[31:16];

    // Pick the multiplicand, a half-spinor color or a clover vector component
    logic [16:0] operand_re;
    logic [16:0] operand_im;

    always_comb begin
        operand_re = '0;
        operand_im = '0;
        for (int c = 0; c < 3; c++) begin
            operand_re = operand_re | ({17{operand_select[c]}} & half_spinor[34*c +: 17]);
            operand_im = operand_im | ({17{operand_select[c]}} & half_spinor[34*c+17 +: 17]);
        end
        for (int k = 0; k < 12; k++) begin
            operand_re = operand_re | ({17{operand_select[3+k]}} & {clover_vector[32*k+15], clover_vector[32*k +: 16]});
            operand_im = operand_im | ({17{operand_select[3+k]}} & {clover_vector[32*k+31], clover_vector[32*k+16 +: 16]});
        end
    end

    // Recode the element parts
    logic [7:0] digit_negative_re;
    logic [7:0] digit_single_re;
    logic [7:0] digit_double_re;
    logic [7:0] digit_negative_im;
    logic [7:0] digit_single_im;
    logic [7:0] digit_double_im;

    dslash_booth_encoder u_encode_re (
        .value    (element_re),
        .negative (digit_negative_re),
        .single   (digit_single_re),
        .double   (digit_double_re)
    );

    dslash_booth_encoder u_encode_im (
        .value    (element_im),
        .negative (digit_negative_im),
        .single   (digit_single_im),
        .double   (digit_double_im)
    );

    // Register the recoded digits and the multiplicand
    logic [CONTROL_BITS-1:0] control_in;
    logic [CONTROL_BITS-1:0] control_operand;
    logic [7:0]  negative_re;
    logic [7:0]  single_re;
    logic [7:0]  double_re;
    logic [7:0]  negative_im;
    logic [7:0]  single_im;
    logic [7:0]  double_im;
    logic [16:0] multiplicand_re;
    logic [16:0] multiplicand_im;

    assign control_in = {lower_invert_im, lower_invert_re, lower_swap, lower_index, lower_write,
                         upper_invert, upper_index, upper_write, set, conjugate};

    always_ff @(posedge stage_clk_operand) begin
        if (reset) begin
            control_operand <= '0;
        end else begin
            control_operand <= control_in;
        end
    end

    always_ff @(posedge stage_clk_operand) begin
        negative_re <= digit_negative_re;
        single_re <= digit_single_re;
        double_re <= digit_double_re;
        negative_im <= digit_negative_im;
        single_im <= digit_single_im;
        double_im <= digit_double_im;
        multiplicand_re <= operand_re;
        multiplicand_im <= operand_im;
    end

    // Multiply the four real pairs into carry-save form
    logic [32:0] tree_sum [4];

    // The tree never sets carry bits 0, 1, 3 and 5, so only the others are registered
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] tree_carry [4];
    /* verilator lint_on UNUSEDSIGNAL */

    dslash_booth_multiplier u_multiply_re_re (
        .negative     (negative_re),
        .single       (single_re),
        .double       (double_re),
        .multiplicand (multiplicand_re),
        .sum_row      (tree_sum[0]),
        .carry_row    (tree_carry[0])
    );

    dslash_booth_multiplier u_multiply_im_im (
        .negative     (negative_im),
        .single       (single_im),
        .double       (double_im),
        .multiplicand (multiplicand_im),
        .sum_row      (tree_sum[1]),
        .carry_row    (tree_carry[1])
    );

    dslash_booth_multiplier u_multiply_re_im (
        .negative     (negative_re),
        .single       (single_re),
        .double       (double_re),
        .multiplicand (multiplicand_im),
        .sum_row      (tree_sum[2]),
        .carry_row    (tree_carry[2])
    );

    dslash_booth_multiplier u_multiply_im_re (
        .negative     (negative_im),
        .single       (single_im),
        .double       (double_im),
        .multiplicand (multiplicand_re),
        .sum_row      (tree_sum[3]),
        .carry_row    (tree_carry[3])
    );

    logic [CONTROL_BITS-1:0] control_tree;

    always_ff @(posedge stage_clk_tree) begin
        if (reset) begin
            control_tree <= '0;
        end else begin
            control_tree <= control_operand;
        end
    end

    logic [CONTROL_BITS-1:0] control_product;

    always_ff @(posedge stage_clk_product) begin
        if (reset) begin
            control_product <= '0;
        end else begin
            control_product <= control_tree;
        end
    end

    // Register, resolve and register each product. The registers are plain
    // vectors, because the RTL reader of the sign-off and synthesis name the
    // bits of a register array differently and then cannot pair them.
    logic [32:0] products [4];

    for (genvar m = 0; m < 4; m++) begin : g_product
        logic [32:0] tree_sum_q;
        logic [32:6] tree_carry_high_q;
        logic [1:0]  tree_carry_low_q;
        logic [32:0] product;
        logic [32:0] product_q;

        always_ff @(posedge stage_clk_tree) begin
            tree_sum_q <= tree_sum[m];
            tree_carry_high_q <= tree_carry[m][32:6];
            tree_carry_low_q <= {tree_carry[m][4], tree_carry[m][2]};
        end

        dslash_prefix_adder #(.WIDTH(33)) u_adder (
            .a        (tree_sum_q),
            .b        ({tree_carry_high_q, 1'b0, tree_carry_low_q[1], 1'b0, tree_carry_low_q[0], 2'b00}),
            .carry_in (1'b0),
            .sum      (product)
        );

        always_ff @(posedge stage_clk_product) begin
            product_q <= product;
        end

        assign products[m] = product_q;
    end

    // Combine into the complex product, the conjugate flips the signs of the imaginary-part products
    logic conjugate_product;
    logic [33:0] combine_re_b;
    logic [33:0] combine_im_b;
    logic [33:0] complex_re;
    logic [33:0] complex_im;

    assign conjugate_product = control_product[0];
    assign combine_re_b = {products[1][32], products[1]} ^ {34{~conjugate_product}};
    assign combine_im_b = {products[3][32], products[3]} ^ {34{conjugate_product}};

    dslash_prefix_adder #(.WIDTH(34)) u_combine_re (
        .a        ({products[0][32], products[0]}),
        .b        (combine_re_b),
        .carry_in (~conjugate_product),
        .sum      (complex_re)
    );

    dslash_prefix_adder #(.WIDTH(34)) u_combine_im (
        .a        ({products[2][32], products[2]}),
        .b        (combine_im_b),
        .carry_in (conjugate_product),
        .sum      (complex_im)
    );

    // Apply the port factors, a factor of -1 becomes an inversion and a carry-in at the accumulator
    logic        port_set;
    logic        port_upper_write;
    logic [2:0]  port_upper_index;
    logic        port_upper_invert;
    logic        port_lower_write;
    logic [2:0]  port_lower_index;
    logic        port_lower_swap;
    logic        port_lower_invert_re;
    logic        port_lower_invert_im;
    logic [33:0] swapped_re;
    logic [33:0] swapped_im;
    logic [11:0] upper_onehot;
    logic [11:0] lower_onehot;

    assign port_set = control_product[1];
    assign port_upper_write = control_product[2];
    assign port_upper_index = control_product[5:3];
    assign port_upper_invert = control_product[6];
    assign port_lower_write = control_product[7];
    assign port_lower_index = control_product[10:8];
    assign port_lower_swap = control_product[11];
    assign port_lower_invert_re = control_product[12];
    assign port_lower_invert_im = control_product[13];

    assign swapped_re = port_lower_swap ? complex_im : complex_re;
    assign swapped_im = port_lower_swap ? complex_re : complex_im;

    // Decode entry selects, set B follows the six entries of set A
    logic [3:0] upper_entry;
    logic [3:0] lower_entry;

    assign upper_entry = {1'b0, port_upper_index} + (port_set ? 4'd6 : 4'd0);
    assign lower_entry = {1'b0, port_lower_index} + (port_set ? 4'd6 : 4'd0);

    for (genvar k = 0; k < 12; k++) begin : g_select
        assign upper_onehot[k] = port_upper_write & (upper_entry == 4'(k));
        assign lower_onehot[k] = port_lower_write & (lower_entry == 4'(k));
    end

    // Keep a read select copy for each part and one for the write, to hold the load on each low
    always_ff @(posedge stage_clk_port) begin
        if (reset) begin
            upper_read_select <= '0;
            upper_write_select <= '0;
            lower_read_select <= '0;
            lower_write_select <= '0;
        end else begin
            upper_read_select <= {2{upper_onehot}};
            upper_write_select <= upper_onehot;
            lower_read_select <= {2{lower_onehot}};
            lower_write_select <= lower_onehot;
        end
    end

    always_ff @(posedge stage_clk_port) begin
        upper_re <= complex_re ^ {34{port_upper_invert}};
        upper_im <= complex_im ^ {34{port_upper_invert}};
        upper_carry <= port_upper_invert;
        lower_re <= swapped_re ^ {34{port_lower_invert_re}};
        lower_im <= swapped_im ^ {34{port_lower_invert_im}};
        lower_carry_re <= port_lower_invert_re;
        lower_carry_im <= port_lower_invert_im;
    end

endmodule
