// Carry-save adder row

module dslash_carry_save_adder #(
    parameter int WIDTH = 33
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-2:0] a_low;
    logic [WIDTH-2:0] b_low;
    logic [WIDTH-2:0] c_low;

    assign sum = a ^ b ^ c;

    // Drop the top carry, the sum is taken modulo 2^WIDTH
    assign a_low = a[WIDTH-2:0];
    assign b_low = b[WIDTH-2:0];
    assign c_low = c[WIDTH-2:0];
    assign carry = {(a_low & b_low) | (a_low & c_low) | (b_low & c_low), 1'b0};

endmodule
