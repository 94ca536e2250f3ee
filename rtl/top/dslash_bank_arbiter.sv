// Read arbiter of one bank

module dslash_bank_arbiter #(
    parameter int NUM_TILES = 16
) (
    input  logic [NUM_TILES-1:0] request,
    input  logic [NUM_TILES-1:0] oldest_onward,
    output logic [NUM_TILES-1:0] grant
);

    // Grant the first request at or after the oldest round's tile, else the
    // first request from tile 0
    logic [NUM_TILES-1:0] request_onward;
    logic [NUM_TILES-1:0] grant_onward;
    logic [NUM_TILES-1:0] grant_any;

    assign request_onward = request & oldest_onward;
    assign grant_onward = request_onward & ~lower_any(request_onward);
    assign grant_any = request & ~lower_any(request);
    assign grant = (|request_onward) ? grant_onward : grant_any;

    // Mark the bits above the lowest set bit, with a prefix OR in log steps
    function automatic logic [NUM_TILES-1:0] lower_any(input logic [NUM_TILES-1:0] bits);
        logic [NUM_TILES-1:0] below;
        below = bits << 1;
        for (int shift = 1; shift < NUM_TILES; shift = shift * 2) begin
            below = below | (below << shift);
        end
        lower_any = below;
    endfunction

endmodule
