// Spin projector

module dslash_projector (
    input  logic         clk,
    input  logic         reset,
    input  logic         step,
    input  logic         test_mode,

    input  logic [3:0]   from_bank,
    input  logic [383:0] spinor_vector,
    input  logic         spinor_take,
    input  logic [2:0]   spinor_direction,
    input  logic [383:0] bank_vector,
    input  logic         bank_take,
    input  logic [2:0]   bank_direction,
    input  logic         bank_transfer,

    output logic [203:0] half_spinor
);

    logic [383:0] source;
    logic [2:0]   direction;

    // Select the source in four groups, each on its own copy of the select
    for (genvar g = 0; g < 4; g++) begin : g_source
        assign source[96*g +: 96] = from_bank[g] ? bank_vector[96*g +: 96] : spinor_vector[96*g +: 96];
    end

    assign direction = from_bank[0] ? bank_direction : spinor_direction;

    // Decode the partner spin and the factor of each half, as swap and subtract flags
    logic       partner_high;
    logic [1:0] factor_swap;
    logic [1:0] factor_sub_re;
    logic [1:0] factor_sub_im;

    assign partner_high = (direction < 3'd4);

    always_comb begin
        case (direction)
            3'd0: begin
                factor_swap = 2'b11;
                factor_sub_re = 2'b00;
                factor_sub_im = 2'b11;
            end
            3'd1: begin
                factor_swap = 2'b11;
                factor_sub_re = 2'b11;
                factor_sub_im = 2'b00;
            end
            3'd2: begin
                factor_swap = 2'b00;
                factor_sub_re = 2'b10;
                factor_sub_im = 2'b10;
            end
            3'd3: begin
                factor_swap = 2'b00;
                factor_sub_re = 2'b01;
                factor_sub_im = 2'b01;
            end
            3'd4: begin
                factor_swap = 2'b11;
                factor_sub_re = 2'b10;
                factor_sub_im = 2'b01;
            end
            3'd5: begin
                factor_swap = 2'b11;
                factor_sub_re = 2'b01;
                factor_sub_im = 2'b10;
            end
            3'd6: begin
                factor_swap = 2'b00;
                factor_sub_re = 2'b00;
                factor_sub_im = 2'b00;
            end
            default: begin
                factor_swap = 2'b00;
                factor_sub_re = 2'b11;
                factor_sub_im = 2'b11;
            end
        endcase
    end

    // Add each upper spin and its factored partner exactly at 17 bits
    logic [203:0] projection;

    for (genvar s = 0; s < 2; s++) begin : g_spin
        for (genvar c = 0; c < 3; c++) begin : g_color
            localparam int OWN = 32 * (3 * s + c);
            localparam int PARTNER_LOW = 32 * (3 * (2 + s) + c);
            localparam int PARTNER_HIGH = 32 * (3 * (3 - s) + c);

            logic [31:0] partner;
            logic [15:0] partner_re;
            logic [15:0] partner_im;
            logic [16:0] addend_re;
            logic [16:0] addend_im;
            logic [16:0] sum_re;
            logic [16:0] sum_im;

            assign partner = partner_high ? source[PARTNER_HIGH +: 32] : source[PARTNER_LOW +: 32];
            assign partner_re = factor_swap[s] ? partner[31:16] : partner[15:0];
            assign partner_im = factor_swap[s] ? partner[15:0] : partner[31:16];
            assign addend_re = {partner_re[15], partner_re} ^ {17{factor_sub_re[s]}};
            assign addend_im = {partner_im[15], partner_im} ^ {17{factor_sub_im[s]}};

            dslash_prefix_adder #(.WIDTH(17)) u_add_re (
                .a        ({source[OWN+15], source[OWN +: 16]}),
                .b        (addend_re),
                .carry_in (factor_sub_re[s]),
                .sum      (sum_re)
            );

            dslash_prefix_adder #(.WIDTH(17)) u_add_im (
                .a        ({source[OWN+31], source[OWN+16 +: 16]}),
                .b        (addend_im),
                .carry_in (factor_sub_im[s]),
                .sum      (sum_im)
            );

            assign projection[102*s + 34*c +: 34] = {sum_im, sum_re};
        end
    end

    // Stage a bank projection until its direction starts
    logic [203:0] staged;
    logic         staged_clk;
    logic         staged_enable;

    assign staged_enable = (step & bank_take) | reset;

    dslash_clock_gate u_gate_staged (
        .clk         (clk),
        .enable      (staged_enable),
        .test_enable (test_mode),
        .gclk        (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
        staged <= projection;
    end

    logic half_clk;
    logic half_enable;

    assign half_enable = (step & (spinor_take | bank_transfer)) | reset;

    dslash_clock_gate u_gate_half (
        .clk         (clk),
        .enable      (half_enable),
        .test_enable (test_mode),
        .gclk        (half_clk)
    );

    always_ff @(posedge half_clk) begin
        for (int g = 0; g < 4; g++) begin
            half_spinor[51*g +: 51] <= from_bank[g] ? staged[51*g +: 51] : projection[51*g +: 51];
        end
    end

endmodule
