// Radix-4 Booth recoder

module dslash_booth_encoder (
    input  logic [15:0] value,
    output logic [7:0]  negative,
    output logic [7:0]  single,
    output logic [7:0]  double
);

    logic [16:0] recoded;

    assign recoded = {value, 1'b0};

    // Digit j weighs bits 2j+1, 2j and 2j-1
    for (genvar j = 0; j < 8; j++) begin : g_digit
        assign negative[j] = recoded[2*j+2];
        assign single[j] = recoded[2*j+1] ^ recoded[2*j];
        assign double[j] = (recoded[2*j+2] & ~recoded[2*j+1] & ~recoded[2*j])
                         | (~recoded[2*j+2] & recoded[2*j+1] & recoded[2*j]);
    end

endmodule
