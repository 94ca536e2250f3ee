// SRAM bank

module dslash_bank (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        access,
    input  logic        write,
    input  logic [7:0]  row,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;
    logic        read_last;
    logic        hold_clk;
    logic [63:0] read_held;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (access),
        .we_in   (write),
        .addr_in (row),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // Mark the cycle after a read
    always_ff @(posedge clk) begin
        if (reset) begin
            read_last <= 1'b0;
        end else begin
            read_last <= access & ~write;
        end
    end

    // Hold the read word, because the macro drives it for one cycle only
    dslash_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (read_last),
        .test_enable (test_mode),
        .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        read_held <= macro_data;
    end

    assign read_data = read_last ? macro_data : read_held;

endmodule
