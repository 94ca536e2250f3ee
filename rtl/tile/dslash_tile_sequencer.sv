// Tile round sequencer

module dslash_tile_sequencer (
    input  logic             clk,
    input  logic             reset,
    input  logic             step,
    input  logic             test_mode,

    input  logic             cmd_valid,
    input  logic             cmd_odd,
    input  logic             cmd_even,
    input  logic [7:0]       cmd_sign1,
    input  logic [7:0]       cmd_sign4,
    input  logic [2:0]       cmd_scale,
    input  logic [31:0]      element,

    output logic [31:0]      lane_element,
    output logic             lane_element_high_part,
    output logic             lane_element_real_only,
    output logic [1:0]       lane_conjugate,
    output logic [1:0][14:0] lane_operand_select,
    output logic             lane_set,
    output logic             lane_upper_write,
    output logic [1:0][2:0]  lane_upper_index,
    output logic             lane_upper_invert,
    output logic             lane_lower_write,
    output logic [1:0][2:0]  lane_lower_index,
    output logic             lane_lower_swap,
    output logic [1:0]       lane_lower_invert_re,
    output logic [1:0]       lane_lower_invert_im,

    output logic [3:0]       projector_from_bank,
    output logic             spinor_take,
    output logic [2:0]       spinor_direction,
    output logic             spinor_read_slot,
    output logic             bank_take,
    output logic [2:0]       bank_direction,
    output logic             bank_transfer,
    output logic             bank_read_slot,

    output logic             drain_valid,
    output logic             drain_set,
    output logic [2:0]       drain_word,
    output logic [2:0]       drain_shift,
    output logic             drain_emit,
    output logic             drain_odd,
    output logic             drain_vector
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

    localparam logic [1:0] PART_HOP_ODD = 2'd0;
    localparam logic [1:0] PART_CLOVER_EVEN = 2'd1;
    localparam logic [1:0] PART_CLOVER_ODD = 2'd2;
    localparam logic [1:0] PART_HOP_EVEN = 2'd3;

    logic control_clk;
    logic control_enable;

    assign control_enable = step | reset;

    dslash_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (test_mode),
        .gclk        (control_clk)
    );

    // Hold the round command, the command step reads it from the port register
    logic       round_odd;
    logic       round_even;
    logic [7:0] round_sign1;
    logic [7:0] round_sign4;
    logic [2:0] round_scale;
    logic       current_odd;
    logic       current_even;
    logic [7:0] current_sign1;
    logic [7:0] current_sign4;
    logic [2:0] current_scale;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            round_odd <= 1'b0;
            round_even <= 1'b0;
            round_sign1 <= '0;
            round_sign4 <= '0;
            round_scale <= '0;
        end else if (cmd_valid) begin
            round_odd <= cmd_odd;
            round_even <= cmd_even;
            round_sign1 <= cmd_sign1;
            round_sign4 <= cmd_sign4;
            round_scale <= cmd_scale;
        end
    end

    assign current_odd = cmd_valid ? cmd_odd : round_odd;
    assign current_even = cmd_valid ? cmd_even : round_even;
    assign current_sign1 = cmd_valid ? cmd_sign1 : round_sign1;
    assign current_sign4 = cmd_valid ? cmd_sign4 : round_sign4;
    assign current_scale = cmd_valid ? cmd_scale : round_scale;

    // Element position counters, which wrap to zero at the end of every round
    logic       active;
    logic [1:0] part;
    logic [1:0] column;
    logic [1:0] row;
    logic [2:0] direction;
    logic [4:0] position;
    logic       block;
    logic       current_active;

    assign current_active = cmd_valid | active;

    logic hop;
    logic hop_end;
    logic clover_end;
    logic part_end;

    assign hop = (part == PART_HOP_ODD) | (part == PART_HOP_EVEN);
    assign hop_end = (column == 2'd2) & (row == 2'd2) & (direction == 3'd7);
    assign clover_end = block & (position == 5'd17);
    assign part_end = hop ? hop_end : clover_end;

    logic round_end;

    assign round_end = current_active & (part == PART_HOP_EVEN) & hop_end;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            active <= 1'b0;
            part <= PART_HOP_ODD;
            column <= 2'd0;
            row <= 2'd0;
            direction <= 3'd0;
            position <= 5'd0;
            block <= 1'b0;
        end else if (current_active) begin
            active <= ~round_end;
            if (part_end) begin
                part <= part + 2'd1;
            end
            if (hop) begin
                column <= (column == 2'd2) ? 2'd0 : column + 2'd1;
                if (column == 2'd2) begin
                    row <= (row == 2'd2) ? 2'd0 : row + 2'd1;
                end
                if (column == 2'd2 && row == 2'd2) begin
                    direction <= direction + 3'd1;
                end
            end else begin
                position <= (position == 5'd17) ? 5'd0 : position + 5'd1;
                if (position == 5'd17) begin
                    block <= ~block;
                end
            end
        end
    end

    // Decode the hop routing of the direction
    logic       phase_write;
    logic       backward;
    logic       hop_sign;
    logic [1:0] lower_spin_high;
    logic       factor_swap;
    logic [1:0] factor_invert_re;
    logic [1:0] factor_invert_im;

    always_comb begin
        case (part)
            PART_HOP_ODD: phase_write = current_odd;
            PART_CLOVER_EVEN: phase_write = current_even;
            PART_CLOVER_ODD: phase_write = current_odd;
            default: phase_write = current_even;
        endcase
    end

    assign backward = (direction == 3'd1) | (direction == 3'd3)
                    | (direction == 3'd5) | (direction == 3'd6);

    // Phase two subtracts its hop, so its products enter set B inverted
    assign hop_sign = (part == PART_HOP_ODD) ? current_sign1[direction] : ~current_sign4[direction];

    assign lower_spin_high = (direction < 3'd4) ? 2'b01 : 2'b10;

    // Give each lane the swap and the inversions of its factor for the lower spin

    always_comb begin
        case (direction)
            3'd0: begin
                factor_swap = 1'b1;
                factor_invert_re = 2'b11;
                factor_invert_im = 2'b00;
            end
            3'd1: begin
                factor_swap = 1'b1;
                factor_invert_re = 2'b00;
                factor_invert_im = 2'b11;
            end
            3'd2: begin
                factor_swap = 1'b0;
                factor_invert_re = 2'b10;
                factor_invert_im = 2'b10;
            end
            3'd3: begin
                factor_swap = 1'b0;
                factor_invert_re = 2'b01;
                factor_invert_im = 2'b01;
            end
            3'd4: begin
                factor_swap = 1'b1;
                factor_invert_re = 2'b01;
                factor_invert_im = 2'b10;
            end
            3'd5: begin
                factor_swap = 1'b1;
                factor_invert_re = 2'b10;
                factor_invert_im = 2'b01;
            end
            3'd6: begin
                factor_swap = 1'b0;
                factor_invert_re = 2'b00;
                factor_invert_im = 2'b00;
            end
            default: begin
                factor_swap = 1'b0;
                factor_invert_re = 2'b11;
                factor_invert_im = 2'b11;
            end
        endcase
    end

    // Decode the clover position into its entry pair
    logic       diagonal;
    logic [2:0] clover_row;
    logic [2:0] clover_column;
    logic [1:0][2:0] clover_target;
    logic [1:0][2:0] clover_operand;

    assign diagonal = (position < 5'd3);

    always_comb begin
        case (position)
            5'd0: {clover_row, clover_column} = {3'd0, 3'd1};
            5'd1: {clover_row, clover_column} = {3'd2, 3'd3};
            5'd2: {clover_row, clover_column} = {3'd4, 3'd5};
            5'd3: {clover_row, clover_column} = {3'd0, 3'd1};
            5'd4: {clover_row, clover_column} = {3'd0, 3'd2};
            5'd5: {clover_row, clover_column} = {3'd0, 3'd3};
            5'd6: {clover_row, clover_column} = {3'd0, 3'd4};
            5'd7: {clover_row, clover_column} = {3'd0, 3'd5};
            5'd8: {clover_row, clover_column} = {3'd1, 3'd2};
            5'd9: {clover_row, clover_column} = {3'd1, 3'd3};
            5'd10: {clover_row, clover_column} = {3'd1, 3'd4};
            5'd11: {clover_row, clover_column} = {3'd1, 3'd5};
            5'd12: {clover_row, clover_column} = {3'd2, 3'd3};
            5'd13: {clover_row, clover_column} = {3'd2, 3'd4};
            5'd14: {clover_row, clover_column} = {3'd2, 3'd5};
            5'd15: {clover_row, clover_column} = {3'd3, 3'd4};
            5'd16: {clover_row, clover_column} = {3'd3, 3'd5};
            default: {clover_row, clover_column} = {3'd4, 3'd5};
        endcase
    end

    // Lane 0 adds A[i][j] v[j] into y[i], lane 1 the conjugate times v[i] into y[j]
    assign clover_target[0] = clover_row;
    assign clover_target[1] = clover_column;
    assign clover_operand[0] = diagonal ? clover_row : clover_column;
    assign clover_operand[1] = diagonal ? clover_column : clover_row;

    // Register the element routing
    logic [1:0]       next_conjugate;
    logic [1:0][14:0] next_operand_select;
    logic [1:0][2:0]  next_upper_index;
    logic [1:0][2:0]  next_lower_index;
    logic [1:0]       next_lower_invert_re;
    logic [1:0]       next_lower_invert_im;

    for (genvar s = 0; s < 2; s++) begin : g_lane
        assign next_conjugate[s] = hop ? backward : ((s == 1) & ~diagonal);

        logic [3:0] component;

        assign component = (block ? 4'd6 : 4'd0) + {1'b0, clover_operand[s]};

        for (genvar k = 0; k < 15; k++) begin : g_operand
            if (k < 3) begin : g_color
                assign next_operand_select[s][k] = hop & (column == 2'(k));
            end else begin : g_component
                assign next_operand_select[s][k] = ~hop & (component == 4'(k - 3));
            end
        end

        assign next_upper_index[s] = hop ? 3'(3 * s) + {1'b0, row} : clover_target[s];
        assign next_lower_index[s] = hop ? (lower_spin_high[s] ? 3'd3 : 3'd0) + {1'b0, row} : clover_target[s];
        assign next_lower_invert_re[s] = hop & (factor_invert_re[s] ^ hop_sign);
        assign next_lower_invert_im[s] = hop & (factor_invert_im[s] ^ hop_sign);
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            lane_upper_write <= '0;
            lane_lower_write <= '0;
        end else begin
            lane_upper_write <= current_active & phase_write & (hop | ~block);
            lane_lower_write <= current_active & phase_write & (hop | block);
        end
    end

    always_ff @(posedge control_clk) begin
        lane_element <= element;
        lane_element_high_part <= ~hop & diagonal;
        lane_element_real_only <= ~hop & diagonal;
        lane_conjugate <= next_conjugate;
        lane_operand_select <= next_operand_select;
        lane_set <= part[0];
        lane_upper_index <= next_upper_index;
        lane_upper_invert <= hop & hop_sign;
        lane_lower_index <= next_lower_index;
        lane_lower_swap <= hop & factor_swap;
        lane_lower_invert_re <= next_lower_invert_re;
        lane_lower_invert_im <= next_lower_invert_im;
    end

    // Take spinor vectors at the first element of each phase-one direction
    assign spinor_take = current_active & (part == PART_HOP_ODD) & (row == 2'd0) & (column == 2'd0);
    assign spinor_direction = direction;

    // Take bank vectors three steps ahead of each phase-two direction
    assign bank_take = current_active & current_even
                     & (((part == PART_CLOVER_ODD) & block & (position == 5'd15))
                      | ((part == PART_HOP_EVEN) & (row == 2'd2) & (column == 2'd0) & (direction != 3'd7)));
    assign bank_transfer = current_active & current_even & (part == PART_HOP_EVEN)
                         & (row == 2'd0) & (column == 2'd0);

    // Move the spinor read slot past each taken vector, and past the own spinor after its clover
    logic spinor_release;

    assign spinor_release = current_active & (part == PART_CLOVER_ODD) & ~block & (position == 5'd0);

    // Switch the projector to bank vectors from step 108 to the end of the round, in four copies to spread the load
    always_ff @(posedge control_clk) begin
        if (reset) begin
            projector_from_bank <= '0;
        end else if (spinor_release) begin
            projector_from_bank <= '1;
        end else if (round_end) begin
            projector_from_bank <= '0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            spinor_read_slot <= 1'b0;
            bank_read_slot <= 1'b0;
            bank_direction <= 3'd0;
        end else begin
            if (spinor_take | spinor_release) begin
                spinor_read_slot <= ~spinor_read_slot;
            end
            if (bank_take) begin
                bank_read_slot <= ~bank_read_slot;
                bank_direction <= bank_direction + 3'd1;
            end
        end
    end

    // Follow the round past its last element until set B drains
    logic [2:0] tail_count;
    logic       tail_even;
    logic [2:0] tail_scale;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            tail_count <= 3'd0;
            tail_even <= 1'b0;
            tail_scale <= 3'd0;
        end else if (round_end) begin
            tail_count <= 3'd1;
            tail_even <= current_even;
            tail_scale <= current_scale;
        end else if (tail_count != 3'd0) begin
            tail_count <= (tail_count == 3'd5) ? 3'd0 : tail_count + 3'd1;
        end
    end

    // Launch the drains, two entries a step for six steps
    logic launch_vector;
    logic launch_odd;
    logic launch_even;

    assign launch_vector = current_active & (part == PART_CLOVER_EVEN) & ~block & (position == 5'd4);
    assign launch_odd = current_active & (part == PART_HOP_EVEN) & (direction == 3'd0)
                      & (row == 2'd1) & (column == 2'd1);
    assign launch_even = (tail_count == 3'd5);

    // Check that a command starts a round only after the last one has ended, and a drain never overlaps another
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) step && cmd_valid |-> !active);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) step && (launch_vector || launch_odd || launch_even) |-> !drain_valid);

    always_ff @(posedge control_clk) begin
        if (reset) begin
            drain_valid <= 1'b0;
            drain_word <= 3'd0;
            drain_set <= 1'b0;
            drain_shift <= 3'd0;
            drain_emit <= 1'b0;
            drain_odd <= 1'b0;
            drain_vector <= 1'b0;
        end else if (launch_vector | launch_odd | launch_even) begin
            drain_valid <= 1'b1;
            drain_word <= 3'd0;
            drain_set <= launch_even;
            drain_shift <= launch_even ? tail_scale : 3'd0;
            drain_emit <= (launch_odd & current_odd) | (launch_even & tail_even);
            drain_odd <= launch_odd;
            drain_vector <= launch_vector;
        end else if (drain_valid) begin
            drain_valid <= (drain_word != 3'd5);
            drain_word <= drain_word + 3'd1;
        end
    end

endmodule
