// Bank controller

module dslash_bank_controller #(
    parameter int NUM_TILES = 16
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       test_mode,
    input  logic                       run_start,

    input  logic [10:0]                half_volume,
    input  logic [2:0]                 slice_shift,
    input  logic [1:0]                 x_shift,
    input  logic [2:0]                 xy_shift,
    input  logic [3:0]                 x_half_last,
    input  logic [3:0]                 y_last,
    input  logic [3:0]                 z_last,
    input  logic [3:0]                 t_last,
    input  logic [3:0]                 lag_tile,

    input  logic                       step,
    input  logic [NUM_TILES-1:0]       deadline,
    input  logic [NUM_TILES-1:0]       take,
    input  logic                       write_next,

    output logic [7:0]                 bank_access,
    output logic [7:0]                 bank_write,
    output logic [7:0][7:0]            bank_row_n,
    output logic [NUM_TILES-1:0]       grant_valid,
    output logic [NUM_TILES-1:0][2:0]  grant_bank,
    output logic                       fault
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

    localparam logic [8:0] LAST_SLOT = 9'd335;

    logic [8:0]  resident;
    logic [10:0] resident_address;

    assign resident = 9'd2 << slice_shift;
    assign resident_address = 11'(12'd12 << slice_shift);

    // Write the six words of each odd site into the next slot of the ring,
    // from the step after write_next on
    logic        writing;
    logic [2:0]  write_word;
    logic [8:0]  write_slot;
    logic [9:0]  write_half_address;
    logic [10:0] write_position;
    logic [8:0]  next_slot;
    logic [10:0] next_base;
    logic        write_first;
    logic        write_last;
    logic [7:0]  write_bank;

    assign write_first = writing & (write_word == 3'd0);
    assign write_last = writing & (write_word == 3'd5);

    always_ff @(posedge clk) begin
        if (reset || run_start) begin
            writing <= 1'b0;
            write_word <= 3'd0;
            next_slot <= 9'd0;
            next_base <= 11'd0;
        end else if (step) begin
            if (write_next) begin
                writing <= 1'b1;
                next_slot <= (next_slot == LAST_SLOT) ? resident : next_slot + 9'd1;
                next_base <= (next_slot == LAST_SLOT) ? resident_address : next_base + 11'd6;
            end else if (write_last) begin
                writing <= 1'b0;
            end
            if (writing) begin
                write_word <= write_last ? 3'd0 : write_word + 3'd1;
            end
        end
    end

    // Take the slot of the ring while idle, so that a write runs from registers
    always_ff @(posedge clk) begin
        if (!writing) begin
            write_slot <= next_slot;
            write_half_address <= next_base[10:1];
            write_position <= next_base;
        end else if (step) begin
            write_position <= write_position + 11'd1;
        end
    end

    // Keep the bank of the step's write as a one-hot register for the arbiters
    logic writing_next;

    assign writing_next = step ? (write_next | (writing & ~write_last)) : writing;

    always_ff @(posedge clk) begin
        if (reset || run_start) begin
            write_bank <= 8'd0;
        end else if (!writing_next) begin
            write_bank <= 8'd0;
        end else if (writing && step) begin
            write_bank <= {write_bank[6:0], write_bank[7]};
        end else if (!writing) begin
            write_bank <= 8'd1 << next_base[2:0];
        end
    end

    // Generate the neighbor lists
    logic [8:0]  lookup_slot;
    logic        lookup_written;
    logic        written_valid;
    logic        entry_valid;
    logic [3:0]  entry_tile;
    logic [2:0]  entry_index;
    logic [9:0]  entry_address;
    logic        entry_written;
    logic        entry_accept;

    assign written_valid = step & write_last;

    dslash_list_generator #(
        .NUM_TILES (NUM_TILES)
    ) u_generator (
        .clk             (clk),
        .reset           (reset),
        .start           (run_start),
        .half_volume     (half_volume),
        .slice_shift     (slice_shift),
        .x_shift         (x_shift),
        .xy_shift        (xy_shift),
        .x_half_last     (x_half_last),
        .y_last          (y_last),
        .z_last          (z_last),
        .t_last          (t_last),
        .lag_tile        (lag_tile),
        .lookup_slot     (lookup_slot),
        .lookup_written  (lookup_written),
        .written_valid   (written_valid),
        .written_address (write_half_address),
        .entry_valid     (entry_valid),
        .entry_tile      (entry_tile),
        .entry_index     (entry_index),
        .entry_address   (entry_address),
        .entry_written   (entry_written),
        .entry_accept    (entry_accept)
    );

    // Request for every tile
    logic [NUM_TILES-1:0]      request;
    logic [NUM_TILES-1:0][2:0] request_bank;
    logic [NUM_TILES-1:0][7:0] request_row;
    logic [NUM_TILES-1:0]      request_last_word;
    logic [NUM_TILES-1:0]      request_last_neighbor;
    logic [NUM_TILES-1:0]      tile_grant;
    logic [NUM_TILES-1:0]      tile_accept;
    logic [NUM_TILES-1:0]      tile_late;

    assign entry_accept = |tile_accept;

    for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
        dslash_read_engine u_engine (
            .clk                   (clk),
            .reset                 (reset),
            .test_mode             (test_mode),
            .clear                 (run_start),
            .step                  (step),
            .load_valid            (entry_valid & (entry_tile == 4'(k))),
            .load_entry            (entry_index),
            .load_address          (entry_address),
            .load_written          (entry_written),
            .load_accept           (tile_accept[k]),
            .written_valid         (written_valid),
            .written_address       (write_half_address),
            .take                  (take[k]),
            .deadline              (deadline[k]),
            .request               (request[k]),
            .request_bank          (request_bank[k]),
            .request_row           (request_row[k]),
            .request_last_word     (request_last_word[k]),
            .request_last_neighbor (request_last_neighbor[k]),
            .grant                 (tile_grant[k]),
            .late                  (tile_late[k])
        );
    end

    // Let the tile of the oldest round win, counting on from it
    logic [NUM_TILES-1:0] oldest;
    logic [NUM_TILES-1:0] oldest_onward;
    logic                 oldest_done;

    assign oldest_done = |(oldest & tile_grant & request_last_word & request_last_neighbor);

    always_ff @(posedge clk) begin
        if (run_start) begin
            oldest <= NUM_TILES'(1) << lag_tile;
            oldest_onward <= ~((NUM_TILES'(1) << lag_tile) - NUM_TILES'(1));
        end else if (step && oldest_done) begin
            oldest <= {oldest[NUM_TILES-2:0], oldest[NUM_TILES-1]};
            oldest_onward <= oldest[NUM_TILES-1] ? '1 : oldest_onward << 1;
        end
    end

    // Arbitrate each bank among the reads that its write leaves it
    logic [7:0][NUM_TILES-1:0] bank_grant;
    logic [7:0]                bank_read;
    logic [7:0][7:0]           read_row;
    logic [7:0]                read_last;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [NUM_TILES-1:0] bank_request;

        for (genvar k = 0; k < NUM_TILES; k++) begin : g_request
            assign bank_request[k] = request[k] & (request_bank[k] == 3'(b)) & ~write_bank[b];
        end

        dslash_bank_arbiter #(
            .NUM_TILES (NUM_TILES)
        ) u_arbiter (
            .request       (bank_request),
            .oldest_onward (oldest_onward),
            .grant         (bank_grant[b])
        );

        always_comb begin
            read_row[b] = 8'd0;
            read_last[b] = 1'b0;
            for (int k = 0; k < NUM_TILES; k++) begin
                read_row[b] = read_row[b] | (request_row[k] & {8{bank_grant[b][k]}});
                read_last[b] = read_last[b] | (request_last_word[k] & bank_grant[b][k]);
            end
        end

        assign bank_read[b] = |bank_grant[b];
    end

    always_comb begin
        tile_grant = '0;
        for (int b = 0; b < 8; b++) begin
            tile_grant = tile_grant | bank_grant[b];
        end
    end

    // Register the accesses of the step for the banks
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_access <= 8'd0;
            bank_write <= 8'd0;
            grant_valid <= '0;
        end else if (step) begin
            bank_access <= bank_read | write_bank;
            bank_write <= write_bank;
            grant_valid <= tile_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            for (int b = 0; b < 8; b++) begin
                bank_row_n[b] <= ~(write_bank[b] ? write_position[10:3] : read_row[b]);
            end
            grant_bank <= request_bank;
        end
    end

    // Track the readers of every slot
    logic busy_write;

    dslash_hazard_table u_table (
        .clk            (clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .clear          (run_start),
        .step           (step),
        .write_first    (write_first),
        .write_last     (write_last),
        .write_slot     (write_slot),
        .read_last      ({bank_read[7] & read_last[7], bank_read[5] & read_last[5],
                          bank_read[3] & read_last[3], bank_read[1] & read_last[1]}),
        .read_row       ({read_row[7], read_row[5], read_row[3], read_row[1]}),
        .lookup_slot    (lookup_slot),
        .lookup_written (lookup_written),
        .busy_write     (busy_write)
    );

    // Keep a scheduling fault until the next run
    always_ff @(posedge clk) begin
        if (reset || run_start) begin
            fault <= 1'b0;
        end else if ((step && |tile_late) || busy_write) begin
            fault <= 1'b1;
        end
    end

    // Check the schedule
    no_late_word: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(step && |tile_late));
    no_busy_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !busy_write);
    slots_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        next_slot <= LAST_SLOT && next_base == 11'(6 * next_slot));
    write_bank_matches: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        write_bank == (writing ? 8'd1 << write_position[2:0] : 8'd0));
    no_read_on_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(|(bank_read & write_bank)));

endmodule
