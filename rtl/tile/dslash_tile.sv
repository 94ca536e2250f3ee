// Compute tile

module dslash_tile (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        elem_step,
    input  logic [31:0] elem_data,

    input  logic        cmd_valid,
    input  logic        cmd_odd,
    input  logic        cmd_even,
    input  logic [7:0]  cmd_sign1,
    input  logic [7:0]  cmd_sign4,
    input  logic [2:0]  cmd_scale,

    input  logic        spw_valid,
    input  logic [63:0] spw_data,
    input  logic        bkw_valid,
    input  logic [63:0] bkw_data,

    output logic        out_valid,
    output logic        out_odd,
    output logic [63:0] out_data,

    // Scan chains are stitched in layout, so scan_en and scan_in have no load in RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        test_mode,
    output logic [3:0]  scan_out
);

    // Register the reset and the step at the boundary
    logic reset;
    logic step;

    always_ff @(posedge clk) begin
        reset <= ~rst_n;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            step <= 1'b0;
        end else begin
            step <= elem_step;
        end
    end

    // Sample the other inputs on the port step
    logic        input_clk;
    logic        input_enable;
    logic [31:0] element_q;
    logic        cmd_valid_q;
    logic        cmd_odd_q;
    logic        cmd_even_q;
    logic [7:0]  cmd_sign1_q;
    logic [7:0]  cmd_sign4_q;
    logic [2:0]  cmd_scale_q;
    logic        spw_valid_q;
    logic [63:0] spw_data_q;
    logic        bkw_valid_q;
    logic [63:0] bkw_data_q;

    assign input_enable = elem_step | reset;

    dslash_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (input_enable),
        .test_enable (test_mode),
        .gclk        (input_clk)
    );

    always_ff @(posedge input_clk) begin
        if (reset) begin
            cmd_valid_q <= 1'b0;
            spw_valid_q <= 1'b0;
            bkw_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= cmd_valid;
            spw_valid_q <= spw_valid;
            bkw_valid_q <= bkw_valid;
        end
    end

    always_ff @(posedge input_clk) begin
        element_q <= elem_data;
        cmd_odd_q <= cmd_odd;
        cmd_even_q <= cmd_even;
        cmd_sign1_q <= cmd_sign1;
        cmd_sign4_q <= cmd_sign4;
        cmd_scale_q <= cmd_scale;
        spw_data_q <= spw_data;
        bkw_data_q <= bkw_data;
    end

    // Sequence the round
    logic [31:0]      lane_element;
    logic             lane_element_high_part;
    logic             lane_element_real_only;
    logic [1:0]       lane_conjugate;
    logic [1:0][14:0] lane_operand_select;
    logic             lane_set;
    logic             lane_upper_write;
    logic [1:0][2:0]  lane_upper_index;
    logic             lane_upper_invert;
    logic             lane_lower_write;
    logic [1:0][2:0]  lane_lower_index;
    logic             lane_lower_swap;
    logic [1:0]       lane_lower_invert_re;
    logic [1:0]       lane_lower_invert_im;
    logic [3:0]       projector_from_bank;
    logic             spinor_take;
    logic [2:0]       spinor_direction;
    logic             spinor_read_slot;
    logic             bank_take;
    logic [2:0]       bank_direction;
    logic             bank_transfer;
    logic             bank_read_slot;
    logic             drain_valid;
    logic             drain_set;
    logic [2:0]       drain_word;
    logic [2:0]       drain_shift;
    logic             drain_emit;
    logic             drain_odd;
    logic             drain_vector;

    dslash_tile_sequencer u_sequencer (
        .clk                    (clk),
        .reset                  (reset),
        .step                   (step),
        .test_mode              (test_mode),
        .cmd_valid              (cmd_valid_q),
        .cmd_odd                (cmd_odd_q),
        .cmd_even               (cmd_even_q),
        .cmd_sign1              (cmd_sign1_q),
        .cmd_sign4              (cmd_sign4_q),
        .cmd_scale              (cmd_scale_q),
        .element                (element_q),
        .lane_element           (lane_element),
        .lane_element_high_part (lane_element_high_part),
        .lane_element_real_only (lane_element_real_only),
        .lane_conjugate         (lane_conjugate),
        .lane_operand_select    (lane_operand_select),
        .lane_set               (lane_set),
        .lane_upper_write       (lane_upper_write),
        .lane_upper_index       (lane_upper_index),
        .lane_upper_invert      (lane_upper_invert),
        .lane_lower_write       (lane_lower_write),
        .lane_lower_index       (lane_lower_index),
        .lane_lower_swap        (lane_lower_swap),
        .lane_lower_invert_re   (lane_lower_invert_re),
        .lane_lower_invert_im   (lane_lower_invert_im),
        .projector_from_bank    (projector_from_bank),
        .spinor_take            (spinor_take),
        .spinor_direction       (spinor_direction),
        .spinor_read_slot       (spinor_read_slot),
        .bank_take              (bank_take),
        .bank_direction         (bank_direction),
        .bank_transfer          (bank_transfer),
        .bank_read_slot         (bank_read_slot),
        .drain_valid            (drain_valid),
        .drain_set              (drain_set),
        .drain_word             (drain_word),
        .drain_shift            (drain_shift),
        .drain_emit             (drain_emit),
        .drain_odd              (drain_odd),
        .drain_vector           (drain_vector)
    );

    // Buffer spinor-stream and bank vectors
    logic         vector_write;
    logic [2:0]   vector_word;
    logic [63:0]  vector_data;
    logic [383:0] spinor_vector;
    logic [383:0] bank_vector;

    dslash_vector_buffer u_spinor_buffer (
        .clk          (clk),
        .reset        (reset),
        .step         (step),
        .test_mode    (test_mode),
        .stream_valid (spw_valid_q),
        .stream_data  (spw_data_q),
        .local_valid  (vector_write),
        .local_slot   (~spinor_read_slot),
        .local_word   (vector_word),
        .local_data   (vector_data),
        .read_slot    (spinor_read_slot),
        .read_vector  (spinor_vector)
    );

    dslash_vector_buffer u_bank_buffer (
        .clk          (clk),
        .reset        (reset),
        .step         (step),
        .test_mode    (test_mode),
        .stream_valid (bkw_valid_q),
        .stream_data  (bkw_data_q),
        .local_valid  (1'b0),
        .local_slot   (1'b0),
        .local_word   (3'd0),
        .local_data   (64'd0),
        .read_slot    (bank_read_slot),
        .read_vector  (bank_vector)
    );

    // Project the neighbor spinors
    logic [203:0] half_spinor;

    dslash_projector u_projector (
        .clk              (clk),
        .reset            (reset),
        .step             (step),
        .test_mode        (test_mode),
        .from_bank        (projector_from_bank),
        .spinor_vector    (spinor_vector),
        .spinor_take      (spinor_take),
        .spinor_direction (spinor_direction),
        .bank_vector      (bank_vector),
        .bank_take        (bank_take),
        .bank_direction   (bank_direction),
        .bank_transfer    (bank_transfer),
        .half_spinor      (half_spinor)
    );

    // Multiply in two lanes, each with an upper and a lower accumulator port
    logic [3:0][33:0]      port_re;
    logic [3:0][33:0]      port_im;
    logic [3:0]            port_carry_re;
    logic [3:0]            port_carry_im;
    logic [3:0][1:0][11:0] port_read;
    logic [3:0][11:0]      port_write;

    for (genvar s = 0; s < 2; s++) begin : g_lane
        logic upper_carry;

        dslash_lane u_lane (
            .clk                (clk),
            .reset              (reset),
            .step               (step),
            .test_mode          (test_mode),
            .element            (lane_element),
            .element_high_part  ((s == 1) & lane_element_high_part),
            .element_real_only  (lane_element_real_only),
            .conjugate          (lane_conjugate[s]),
            .operand_select     (lane_operand_select[s]),
            .half_spinor        (half_spinor[102*s +: 102]),
            .clover_vector      (spinor_vector),
            .set                (lane_set),
            .upper_write        (lane_upper_write),
            .upper_index        (lane_upper_index[s]),
            .upper_invert       (lane_upper_invert),
            .lower_write        (lane_lower_write),
            .lower_index        (lane_lower_index[s]),
            .lower_swap         (lane_lower_swap),
            .lower_invert_re    (lane_lower_invert_re[s]),
            .lower_invert_im    (lane_lower_invert_im[s]),
            .upper_re           (port_re[s]),
            .upper_im           (port_im[s]),
            .upper_carry        (upper_carry),
            .upper_read_select  (port_read[s]),
            .upper_write_select (port_write[s]),
            .lower_re           (port_re[2+s]),
            .lower_im           (port_im[2+s]),
            .lower_carry_re     (port_carry_re[2+s]),
            .lower_carry_im     (port_carry_im[2+s]),
            .lower_read_select  (port_read[2+s]),
            .lower_write_select (port_write[2+s])
        );

        assign port_carry_re[s] = upper_carry;
        assign port_carry_im[s] = upper_carry;
    end

    // Accumulate
    logic [1:0][11:0][79:0] entries;

    dslash_accumulator u_accumulator (
        .clk           (clk),
        .reset         (reset),
        .step          (step),
        .test_mode     (test_mode),
        .port_re       (port_re),
        .port_im       (port_im),
        .port_carry_re (port_carry_re),
        .port_carry_im (port_carry_im),
        .port_read     (port_read),
        .port_write    (port_write),
        .clear_valid   (drain_valid),
        .clear_set     (drain_set),
        .clear_word    (drain_word),
        .entries       (entries)
    );

    // Drain to the vector buffer and the result port
    dslash_output_stage u_output_stage (
        .clk          (clk),
        .reset        (reset),
        .step         (step),
        .test_mode    (test_mode),
        .entries      (entries),
        .drain_valid  (drain_valid),
        .drain_set    (drain_set),
        .drain_word   (drain_word),
        .drain_shift  (drain_shift),
        .drain_emit   (drain_emit),
        .drain_odd    (drain_odd),
        .drain_vector (drain_vector),
        .vector_write (vector_write),
        .vector_word  (vector_word),
        .vector_data  (vector_data),
        .out_valid    (out_valid),
        .out_odd      (out_odd),
        .out_data     (out_data)
    );

    assign scan_out = 4'd0;

endmodule
