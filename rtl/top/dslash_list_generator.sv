// Neighbor list generator

module dslash_list_generator #(
    parameter int NUM_TILES = 16
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,

    input  logic [10:0] half_volume,
    input  logic [2:0]  slice_shift,
    input  logic [1:0]  x_shift,
    input  logic [2:0]  xy_shift,
    input  logic [3:0]  x_half_last,
    input  logic [3:0]  y_last,
    input  logic [3:0]  z_last,
    input  logic [3:0]  t_last,
    input  logic [3:0]  lag_tile,

    output logic [8:0]  lookup_slot,
    input  logic        lookup_written,
    input  logic        written_valid,
    input  logic [9:0]  written_address,

    output logic        entry_valid,
    output logic [3:0]  entry_tile,
    output logic [2:0]  entry_index,
    output logic [9:0]  entry_address,
    output logic        entry_written,
    input  logic        entry_accept
);

    localparam logic [9:0] SLOTS = 10'd336;

    logic [8:0] slice_half;
    logic [8:0] resident;

    assign slice_half = 9'd1 << slice_shift;
    assign resident = slice_half << 1;

    // Walk the even sites in phase-two order and their eight neighbors
    logic        active;
    logic [10:0] sites_left;
    logic [3:0]  site_x;
    logic [3:0]  site_y;
    logic [3:0]  site_z;
    logic [3:0]  site_t;
    logic [2:0]  direction;
    logic [3:0]  tile;
    logic        parity;
    logic        x_wrap;
    logic        y_wrap;
    logic        z_wrap;
    logic        site_last;
    logic        slice_last;
    logic        advance;

    assign parity = site_y[0] ^ site_z[0] ^ site_t[0];
    assign x_wrap = (site_x == x_half_last);
    assign y_wrap = (site_y == y_last);
    assign z_wrap = (site_z == z_last);
    assign site_last = (direction == 3'd7);
    assign slice_last = x_wrap & y_wrap & z_wrap;

    // Keep the first slot of slices t-1, t and t+1, and of the next ring slice
    logic [8:0] base_previous;
    logic [8:0] base_current;
    logic [8:0] base_next;
    logic [8:0] ring_next;
    logic [4:0] slice_after;
    logic [9:0] ring_step;

    assign slice_after = 5'(site_t) + 5'd2;
    assign ring_step = 10'(ring_next) + 10'(slice_half);

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (advance && site_last && sites_left == 11'd1) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            sites_left <= half_volume;
            site_x <= 4'd0;
            site_y <= 4'd0;
            site_z <= 4'd0;
            site_t <= 4'd0;
            direction <= 3'd0;
            tile <= lag_tile;
            base_previous <= 9'd0;
            base_current <= slice_half;
            base_next <= (t_last == 4'd1) ? 9'd0 : resident;
            ring_next <= resident + slice_half;
        end else if (advance) begin
            direction <= direction + 3'd1;
            if (site_last) begin
                sites_left <= sites_left - 11'd1;
                tile <= (tile == 4'(NUM_TILES - 1)) ? 4'd0 : tile + 4'd1;
                site_x <= x_wrap ? 4'd0 : site_x + 4'd1;
                if (x_wrap) begin
                    site_y <= y_wrap ? 4'd0 : site_y + 4'd1;
                    if (y_wrap) begin
                        site_z <= z_wrap ? 4'd0 : site_z + 4'd1;
                    end
                end
                if (slice_last) begin
                    site_t <= site_t + 4'd1;
                    base_previous <= base_current;
                    base_current <= base_next;
                    if (slice_after == 5'(t_last)) begin
                        base_next <= 9'd0;
                    end else if (slice_after == 5'(t_last) + 5'd1) begin
                        base_next <= slice_half;
                    end else begin
                        base_next <= ring_next;
                        ring_next <= (ring_step >= SLOTS) ? 9'(ring_step - SLOTS + 10'(resident)) : 9'(ring_step);
                    end
                end
            end
        end
    end

    // Find the neighbor's place within its slice
    logic [3:0] neighbor_x;
    logic [3:0] neighbor_y;
    logic [3:0] neighbor_z;
    logic [8:0] neighbor_base;
    logic [5:0] neighbor_cb;

    always_comb begin
        neighbor_x = site_x;
        neighbor_y = site_y;
        neighbor_z = site_z;
        neighbor_base = base_current;
        case (direction)
            3'd0: neighbor_x = !parity ? site_x : x_wrap ? 4'd0 : site_x + 4'd1;
            3'd1: neighbor_x = parity ? site_x : (site_x == 4'd0) ? x_half_last : site_x - 4'd1;
            3'd2: neighbor_y = y_wrap ? 4'd0 : site_y + 4'd1;
            3'd3: neighbor_y = (site_y == 4'd0) ? y_last : site_y - 4'd1;
            3'd4: neighbor_z = z_wrap ? 4'd0 : site_z + 4'd1;
            3'd5: neighbor_z = (site_z == 4'd0) ? z_last : site_z - 4'd1;
            3'd6: neighbor_base = base_previous;
            default: neighbor_base = base_next;
        endcase
    end

    assign neighbor_cb = 6'(neighbor_x) | 6'(6'(neighbor_y) << x_shift) | 6'(6'(neighbor_z) << xy_shift);

    // Stage one holds the neighbor's slice base and place, stage two its
    // slot, and stage three offers the entry until a tile takes it
    logic       place_valid;
    logic [8:0] place_base;
    logic [5:0] place_cb;
    logic [3:0] place_tile;
    logic [2:0] place_index;
    logic       place_move;
    logic       slot_valid;
    logic [8:0] slot;
    logic [3:0] slot_tile;
    logic [2:0] slot_index;
    logic       slot_move;
    logic [9:0] place_sum;
    logic [9:0] slot_address;

    assign slot_move = slot_valid & (~entry_valid | entry_accept);
    assign place_move = place_valid & (~slot_valid | slot_move);
    assign advance = active & (~place_valid | place_move);
    assign place_sum = 10'(place_base) + 10'(place_cb);
    assign slot_address = 10'({slot, 1'b0}) + 10'(slot);
    assign lookup_slot = slot;

    always_ff @(posedge clk) begin
        if (reset || start) begin
            place_valid <= 1'b0;
            slot_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            place_valid <= advance | (place_valid & ~place_move);
            slot_valid <= place_move | (slot_valid & ~slot_move);
            entry_valid <= slot_move | (entry_valid & ~entry_accept);
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            place_base <= neighbor_base;
            place_cb <= neighbor_cb;
            place_tile <= tile;
            place_index <= direction;
        end
    end

    // Wrap a ring slot past the last slot back to the first ring slot
    always_ff @(posedge clk) begin
        if (place_move) begin
            slot <= (place_sum >= SLOTS) ? 9'(place_sum - SLOTS + 10'(resident)) : 9'(place_sum);
            slot_tile <= place_tile;
            slot_index <= place_index;
        end
    end

    // Take the written flag from the table, and follow the writes that
    // complete while the entry waits
    always_ff @(posedge clk) begin
        if (slot_move) begin
            entry_tile <= slot_tile;
            entry_index <= slot_index;
            entry_address <= slot_address;
            entry_written <= lookup_written | (written_valid & (written_address == slot_address));
        end else if (written_valid && written_address == entry_address) begin
            entry_written <= 1'b1;
        end
    end

endmodule
