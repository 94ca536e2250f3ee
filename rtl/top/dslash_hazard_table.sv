// Slot hazard table

module dslash_hazard_table (
    input  logic            clk,
    input  logic            reset,
    input  logic            test_mode,
    input  logic            clear,
    input  logic            step,

    input  logic            write_first,
    input  logic            write_last,
    input  logic [8:0]      write_slot,

    input  logic [3:0]      read_last,
    input  logic [3:0][7:0] read_row,

    input  logic [8:0]      lookup_slot,
    output logic            lookup_written,

    output logic            busy_write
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

    localparam int SLOTS = 336;

    // Decode the write slot in three parts, and the row of each last-word
    // read in two, so that every slot needs a single AND for each
    logic             clearing;
    logic [5:0]       write_high;
    logic [7:0]       write_middle;
    logic [7:0]       write_low;
    logic [5:0]       set_high;
    logic [3:0][15:0] read_high;
    logic [3:0][15:0] read_low;

    assign clearing = reset | clear;
    assign write_high = 6'(8'd1 << write_slot[8:6]);
    assign write_middle = 8'd1 << write_slot[5:3];
    assign write_low = 8'd1 << write_slot[2:0];
    assign set_high = write_high & {6{step & write_last}};

    for (genvar p = 0; p < 4; p++) begin : g_pair
        assign read_high[p] = (16'd1 << read_row[p][7:4]) & {16{step & read_last[p]}};
        assign read_low[p] = 16'd1 << read_row[p][3:0];
    end

    // A slot holds a written flag and the readers to come less one, both
    // inverted, because the kit's flops only have an inverted output and the
    // update logic takes the true values
    logic [SLOTS-1:0] written;
    logic [SLOTS-1:0] write_hit;
    logic [SLOTS-1:0] read_done;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        // The sixth word of slot s lies in odd bank (6s+5) mod 8
        localparam int LAST_WORD = 6 * s + 5;
        localparam int BANK_PAIR = (LAST_WORD % 8) / 2;
        localparam int ROW       = LAST_WORD / 8;

        logic       set;
        logic       slot_clk;
        logic       flag_n;
        logic [2:0] readers_n;
        logic       flag;
        logic [2:0] readers;

        assign write_hit[s] = write_high[s / 64] & write_middle[(s / 8) % 8] & write_low[s % 8];
        assign set = set_high[s / 64] & write_middle[(s / 8) % 8] & write_low[s % 8];
        assign read_done[s] = read_high[BANK_PAIR][ROW / 16] & read_low[BANK_PAIR][ROW % 16];
        assign flag = ~flag_n;
        assign readers = ~readers_n;

        dslash_clock_gate u_gate (
            .clk         (clk),
            .enable      (clearing | set | read_done[s]),
            .test_enable (test_mode),
            .gclk        (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (clearing) begin
                flag_n <= 1'b1;
                readers_n <= 3'd7;
            end else if (set) begin
                flag_n <= 1'b0;
                readers_n <= 3'd0;
            end else if (flag) begin
                flag_n <= (readers == 3'd0);
                readers_n <= ~(readers - 3'd1);
            end
        end

        assign written[s] = flag;
    end

    // Pad the flags to the full range of the slot index, as slots 336 and up do not exist
    logic [511:0] written_padded;

    assign written_padded = {{(512 - SLOTS){1'b0}}, written};
    assign lookup_written = written_padded[lookup_slot];

    // Flag a write into a slot with readers to come, a cycle late to keep
    // the wide OR off the arbitration path
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            busy_write <= 1'b0;
        end else begin
            busy_write <= step & write_first & |(write_hit & written);
        end
    end

    // Check that every read takes a written slot
    no_unwritten_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(|(read_done & ~written)));

endmodule
