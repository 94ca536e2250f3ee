// Dslash engine top

module dslash_top #(
    parameter int NUM_TILES = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // Slots beyond NUM_TILES are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0]             op_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                     op_tuser,
    input  logic                     op_tlast,
    input  logic                     op_tvalid,
    output logic                     op_tready,

    input  logic [255:0]             spin_tdata,
    input  logic                     spin_tlast,
    input  logic                     spin_tvalid,
    output logic                     spin_tready,

    output logic [127:0]             res_tdata,
    output logic                     res_tuser,
    output logic                     res_tlast,
    output logic                     res_tvalid,
    input  logic                     res_tready,

    input  logic                     scan_en,
    input  logic                     test_mode,
    // The top's own chains are stitched in layout, so their inputs have no load in RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4*NUM_TILES+3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [4*NUM_TILES+3:0]   scan_out
);

    localparam int NUM_COLUMNS  = NUM_TILES / 2;
    localparam int FIFO_DEPTH   = 4;
    localparam int RESULT_WORDS = 2 * (FIFO_DEPTH + 1);
    localparam int OPERAND_BITS = 32 * NUM_TILES;

    // Reset
    logic                   reset_west;
    logic                   reset_middle;
    logic                   reset_east;
    logic [NUM_COLUMNS-1:0] reset_column;
    logic [NUM_COLUMNS-1:0] tile_rst_n;
    logic                   ports_open_west;
    logic                   ports_open_east;
    logic                   reset_active;

    dslash_reset_control #(
        .NUM_COLUMNS (NUM_COLUMNS)
    ) u_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .reset_west      (reset_west),
        .reset_middle    (reset_middle),
        .reset_east      (reset_east),
        .reset_column    (reset_column),
        .tile_rst_n      (tile_rst_n),
        .ports_open_west (ports_open_west),
        .ports_open_east (ports_open_east),
        .reset_active    (reset_active)
    );

    // Input stages on the west edge
    logic         operand_handshake;
    logic         operand_permit;
    logic         operand_valid;
    logic [OPERAND_BITS+1:0] operand_beat;
    logic         operand_pop;
    logic         spinor_handshake;
    logic         spinor_permit;
    logic         spinor_valid;
    logic [256:0] spinor_beat;
    logic         spinor_pop;

    dslash_input_stage #(
        .WIDTH (OPERAND_BITS + 2)
    ) u_operand_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .reset          (reset_west),
        .ports_open     (ports_open_west),
        .port_data      ({op_tuser, op_tlast, op_tdata[OPERAND_BITS-1:0]}),
        .port_valid     (op_tvalid),
        .port_ready     (op_tready),
        .port_handshake (operand_handshake),
        .permit         (operand_permit),
        .beat_valid     (operand_valid),
        .beat_data      (operand_beat),
        .beat_pop       (operand_pop)
    );

    dslash_input_stage #(
        .WIDTH (257)
    ) u_spinor_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .reset          (reset_west),
        .ports_open     (ports_open_west),
        .port_data      ({spin_tlast, spin_tdata}),
        .port_valid     (spin_tvalid),
        .port_ready     (spin_tready),
        .port_handshake (spinor_handshake),
        .permit         (spinor_permit),
        .beat_valid     (spinor_valid),
        .beat_data      (spinor_beat),
        .beat_pop       (spinor_pop)
    );

    // Configuration decoder
    logic        packet_pop;
    logic        run_done;
    logic        drained;
    logic        run_start;
    logic        refuse;
    logic [14:0] run_steps;
    logic [10:0] half_volume;
    logic [7:0]  lag;
    logic [10:0] rounds;
    logic [3:0]  lag_tile;
    logic [2:0]  slice_shift;
    logic [1:0]  x_shift;
    logic [2:0]  xy_shift;
    logic [3:0]  x_half_last;
    logic [3:0]  y_last;
    logic [3:0]  z_last;
    logic [3:0]  t_last;
    logic [3:0]  phase;
    logic [2:0]  scale;

    dslash_config_decoder #(
        .NUM_TILES (NUM_TILES)
    ) u_decoder (
        .clk               (clk),
        .reset             (reset_west),
        .packet_valid      (operand_valid),
        .packet_user       (operand_beat[OPERAND_BITS+1]),
        .packet_extents    (operand_beat[31:0]),
        .packet_phase      (operand_beat[35:32]),
        .packet_scale      (operand_beat[42:40]),
        .packet_pop        (packet_pop),
        .operand_handshake (operand_handshake),
        .operand_port_user (op_tuser),
        .operand_permit    (operand_permit),
        .spinor_handshake  (spinor_handshake),
        .spinor_permit     (spinor_permit),
        .run_done          (run_done),
        .drained           (drained),
        .run_start         (run_start),
        .refuse            (refuse),
        .run_steps         (run_steps),
        .half_volume       (half_volume),
        .lag               (lag),
        .rounds            (rounds),
        .lag_tile          (lag_tile),
        .slice_shift       (slice_shift),
        .x_shift           (x_shift),
        .xy_shift          (xy_shift),
        .x_half_last       (x_half_last),
        .y_last            (y_last),
        .z_last            (z_last),
        .t_last            (t_last),
        .phase             (phase),
        .scale             (scale)
    );

    // Site sequencer
    logic                 step;
    logic                 flush;
    logic                 beat_pop;
    logic                 result_credit;
    logic                 stream_error;
    logic [NUM_TILES-1:0] cmd_valid;
    logic                 cmd_odd;
    logic                 cmd_even;
    logic [7:0]           cmd_sign1;
    logic [7:0]           cmd_sign4;
    logic [2:0]           cmd_scale;
    logic [NUM_TILES-1:0] spinor_word;
    logic [NUM_TILES-1:0] spinor_high_lane;
    logic [NUM_TILES-1:0] bank_deadline;
    logic [NUM_TILES-1:0] bank_take;
    logic                 write_next;

    dslash_site_sequencer #(
        .NUM_TILES    (NUM_TILES),
        .RESULT_WORDS (RESULT_WORDS)
    ) u_sequencer (
        .clk              (clk),
        .reset            (reset_west),
        .run_start        (run_start),
        .run_steps        (run_steps),
        .half_volume      (half_volume),
        .lag              (lag),
        .rounds           (rounds),
        .x_half_last      (x_half_last),
        .y_last           (y_last),
        .z_last           (z_last),
        .t_last           (t_last),
        .phase            (phase),
        .scale            (scale),
        .run_done         (run_done),
        .operand_valid    (operand_valid),
        .operand_user     (operand_beat[OPERAND_BITS+1]),
        .operand_last     (operand_beat[OPERAND_BITS]),
        .spinor_valid     (spinor_valid),
        .spinor_last      (spinor_beat[256]),
        .beat_pop         (beat_pop),
        .result_credit    (result_credit),
        .stream_error     (stream_error),
        .step             (step),
        .flush            (flush),
        .cmd_valid        (cmd_valid),
        .cmd_odd          (cmd_odd),
        .cmd_even         (cmd_even),
        .cmd_sign1        (cmd_sign1),
        .cmd_sign4        (cmd_sign4),
        .cmd_scale        (cmd_scale),
        .spinor_word      (spinor_word),
        .spinor_high_lane (spinor_high_lane),
        .bank_deadline    (bank_deadline),
        .bank_take        (bank_take),
        .write_next       (write_next)
    );

    assign operand_pop = packet_pop | beat_pop;
    assign spinor_pop = beat_pop;

    // Distribute the steps, the elements and the spinor words
    logic [NUM_COLUMNS-1:0]        column_step;
    logic [NUM_TILES-1:0]          tile_cmd_valid;
    logic [NUM_COLUMNS-1:0][20:0]  column_cmd;
    logic                          control_step;
    logic [NUM_TILES-1:0]          control_deadline;
    logic [NUM_TILES-1:0]          control_take;
    logic                          control_write_next;
    logic                          bank_step;
    logic                          result_step;
    logic [NUM_TILES-1:0][31:0]    tile_element;
    logic [NUM_TILES-1:0]          tile_spinor_valid;
    logic [NUM_TILES-1:0][63:0]    tile_spinor_data;

    dslash_step_distributor #(
        .NUM_TILES (NUM_TILES)
    ) u_step_distributor (
        .clk                 (clk),
        .reset_west          (reset_west),
        .reset_middle        (reset_middle),
        .reset_column        (reset_column),
        .step                (step),
        .cmd_valid           (cmd_valid),
        .cmd_odd             (cmd_odd),
        .cmd_even            (cmd_even),
        .cmd_sign1           (cmd_sign1),
        .cmd_sign4           (cmd_sign4),
        .cmd_scale           (cmd_scale),
        .bank_deadline       (bank_deadline),
        .bank_take           (bank_take),
        .write_next          (write_next),
        .column_step         (column_step),
        .tile_cmd_valid      (tile_cmd_valid),
        .column_cmd          (column_cmd),
        .control_step        (control_step),
        .control_deadline    (control_deadline),
        .control_take        (control_take),
        .control_write_next  (control_write_next),
        .bank_step           (bank_step),
        .result_step         (result_step)
    );

    dslash_operand_distributor #(
        .NUM_TILES (NUM_TILES)
    ) u_operand_distributor (
        .clk     (clk),
        .beat    (operand_beat[OPERAND_BITS-1:0]),
        .flush   (flush),
        .element (tile_element)
    );

    dslash_spinor_distributor #(
        .NUM_TILES (NUM_TILES)
    ) u_spinor_distributor (
        .clk          (clk),
        .reset_west   (reset_west),
        .reset_middle (reset_middle),
        .reset_column (reset_column),
        .beat         (spinor_beat[255:0]),
        .word         (spinor_word & {NUM_TILES{step}}),
        .high_lane    (spinor_high_lane),
        .tile_valid   (tile_spinor_valid),
        .tile_data    (tile_spinor_data)
    );

    // Carry the run settings to the bank controller and the collector
    logic        start_middle_1;
    logic        start_middle;
    logic        start_east;
    logic [10:0] half_volume_middle;
    logic [10:0] half_volume_east;
    logic [2:0]  slice_shift_middle;
    logic [1:0]  x_shift_middle;
    logic [2:0]  xy_shift_middle;
    logic [3:0]  x_half_last_middle;
    logic [3:0]  y_last_middle;
    logic [3:0]  z_last_middle;
    logic [3:0]  t_last_middle;
    logic [3:0]  lag_tile_middle;

    always_ff @(posedge clk) begin
        if (reset_middle) begin
            start_middle_1 <= 1'b0;
            start_middle <= 1'b0;
            start_east <= 1'b0;
        end else begin
            start_middle_1 <= run_start;
            start_middle <= start_middle_1;
            start_east <= start_middle;
        end
    end

    always_ff @(posedge clk) begin
        half_volume_middle <= half_volume;
        half_volume_east <= half_volume_middle;
        slice_shift_middle <= slice_shift;
        x_shift_middle <= x_shift;
        xy_shift_middle <= xy_shift;
        x_half_last_middle <= x_half_last;
        y_last_middle <= y_last;
        z_last_middle <= z_last;
        t_last_middle <= t_last;
        lag_tile_middle <= lag_tile;
    end

    // Bank controller
    logic [7:0]                bank_access;
    logic [7:0]                bank_write;
    logic [7:0][7:0]           bank_row_n;
    logic [NUM_TILES-1:0]      grant_valid;
    logic [NUM_TILES-1:0][2:0] grant_bank;
    logic                      fault;

    dslash_bank_controller #(
        .NUM_TILES (NUM_TILES)
    ) u_controller (
        .clk          (clk),
        .reset        (reset_middle),
        .test_mode    (test_mode),
        .run_start    (start_middle),
        .half_volume  (half_volume_middle),
        .slice_shift  (slice_shift_middle),
        .x_shift      (x_shift_middle),
        .xy_shift     (xy_shift_middle),
        .x_half_last  (x_half_last_middle),
        .y_last       (y_last_middle),
        .z_last       (z_last_middle),
        .t_last       (t_last_middle),
        .lag_tile     (lag_tile_middle),
        .step         (control_step),
        .deadline     (control_deadline),
        .take         (control_take),
        .write_next   (control_write_next),
        .bank_access  (bank_access),
        .bank_write   (bank_write),
        .bank_row_n   (bank_row_n),
        .grant_valid  (grant_valid),
        .grant_bank   (grant_bank),
        .fault        (fault)
    );

    // Tiles
    logic [NUM_TILES-1:0]       out_valid;
    logic [NUM_TILES-1:0]       out_odd;
    logic [NUM_TILES-1:0][63:0] out_data;
    logic [NUM_TILES-1:0]       bank_word_valid;
    logic [NUM_TILES-1:0][63:0] bank_word_data;

    for (genvar k = 0; k < NUM_TILES; k++) begin : gen_tile
        localparam int COLUMN = k / 2;

        dslash_tile u_tile (
            .clk       (clk),
            .rst_n     (tile_rst_n[COLUMN]),
            .elem_step (column_step[COLUMN]),
            .elem_data (tile_element[k]),
            .cmd_valid (tile_cmd_valid[k]),
            .cmd_odd   (column_cmd[COLUMN][20]),
            .cmd_even  (column_cmd[COLUMN][19]),
            .cmd_sign1 (column_cmd[COLUMN][18:11]),
            .cmd_sign4 (column_cmd[COLUMN][10:3]),
            .cmd_scale (column_cmd[COLUMN][2:0]),
            .spw_valid (tile_spinor_valid[k]),
            .spw_data  (tile_spinor_data[k]),
            .bkw_valid (bank_word_valid[k]),
            .bkw_data  (bank_word_data[k]),
            .out_valid (out_valid[k]),
            .out_odd   (out_odd[k]),
            .out_data  (out_data[k]),
            .scan_en   (scan_en),
            .scan_in   (scan_in[4*k+3 -: 4]),
            .test_mode (test_mode),
            .scan_out  (scan_out[4*k+3 -: 4])
        );
    end

    // Crossbar and banks
    dslash_crossbar #(
        .NUM_TILES (NUM_TILES)
    ) u_crossbar (
        .clk          (clk),
        .reset_middle (reset_middle),
        .reset_column (reset_column),
        .test_mode    (test_mode),
        .column_step  (column_step),
        .bank_step    (bank_step),
        .out_valid    (out_valid),
        .out_odd      (out_odd),
        .out_data     (out_data),
        .bank_access  (bank_access),
        .bank_write   (bank_write),
        .bank_row     (~bank_row_n),
        .grant_valid  (grant_valid),
        .grant_bank   (grant_bank),
        .word_valid   (bank_word_valid),
        .word_data    (bank_word_data)
    );

    // Carry the refusal and the run's errors east, and room and drain west
    logic refuse_1;
    logic refuse_2;
    logic refuse_east;
    logic error_1;
    logic error_east;
    logic credit_east;
    logic credit_1;
    logic credit_2;
    logic drained_east;
    logic drained_1;
    logic drained_2;

    always_ff @(posedge clk) begin
        if (reset_middle) begin
            refuse_1 <= 1'b0;
            refuse_2 <= 1'b0;
            refuse_east <= 1'b0;
            error_1 <= 1'b0;
            error_east <= 1'b0;
            credit_1 <= 1'b0;
            credit_2 <= 1'b0;
            result_credit <= 1'b0;
            drained_1 <= 1'b0;
            drained_2 <= 1'b0;
            drained <= 1'b0;
        end else begin
            refuse_1 <= refuse;
            refuse_2 <= refuse_1;
            refuse_east <= refuse_2;
            error_1 <= stream_error;
            error_east <= error_1 | fault;
            credit_1 <= credit_east;
            credit_2 <= credit_1;
            result_credit <= credit_2;
            drained_1 <= drained_east;
            drained_2 <= drained_1;
            drained <= drained_2;
        end
    end

    // Result collector on the east edge
    dslash_result_collector #(
        .NUM_TILES  (NUM_TILES),
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_collector (
        .clk          (clk),
        .rst_n        (rst_n),
        .reset        (reset_east),
        .reset_column (reset_column),
        .test_mode    (test_mode),
        .ports_open   (ports_open_east),
        .column_step  (column_step),
        .step         (result_step),
        .out_valid    (out_valid),
        .out_odd      (out_odd),
        .out_data     (out_data),
        .run_start    (start_east),
        .half_volume  (half_volume_east),
        .error        (error_east),
        .refuse       (refuse_east),
        .res_tdata    (res_tdata),
        .res_tuser    (res_tuser),
        .res_tlast    (res_tlast),
        .res_tvalid   (res_tvalid),
        .res_tready   (res_tready),
        .credit       (credit_east),
        .drained      (drained_east)
    );

    // Tie the top's own chains
    assign scan_out[4*NUM_TILES+3 -: 4] = 4'd0;

    // Check that no port completes a transfer while any part is in reset
    no_operand_in_reset: assert property (@(posedge clk)
        !(op_tvalid === 1'b1 && op_tready === 1'b1 && reset_active !== 1'b0));
    no_spinor_in_reset: assert property (@(posedge clk)
        !(spin_tvalid === 1'b1 && spin_tready === 1'b1 && reset_active !== 1'b0));
    no_result_in_reset: assert property (@(posedge clk)
        !(res_tvalid === 1'b1 && res_tready === 1'b1 && reset_active !== 1'b0));

endmodule
