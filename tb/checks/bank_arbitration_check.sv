// Bank arbitration check

module bank_arbitration_check #(
    parameter int NUM_TILES = 16
) (
    input logic                           clk,
    input logic                           reset,
    input logic                           run_start,
    input logic [3:0]                     lag_tile,
    input logic                           step,
    input logic [NUM_TILES-1:0]           request,
    input logic [NUM_TILES-1:0][2:0]      request_bank,
    input logic [7:0]                     write_bank,
    input logic [7:0][NUM_TILES-1:0]      bank_grant
);

    localparam int ROUND_WORDS = 48;

    // Take each tile's round from its own count of granted words, not from the
    // controller's oldest-round pointer. Rounds are numbered from lag_tile, the
    // lag modulo NUM_TILES, which keeps their order. A tile that asks for a
    // round that has not started yet ranks behind every round that has.
    logic   armed = 1'b0;
    int     lag = 0;
    longint run_step = 0;
    longint grants_checked = 0;
    int     errors = 0;
    int     words_granted [NUM_TILES];

    always @(posedge clk) begin
        int round [NUM_TILES];
        logic [NUM_TILES-1:0] granted;

        // Restart the counts with every run, and wait for one after reset
        if (reset !== 1'b0) begin
            armed = 1'b0;
        end else if (run_start === 1'b1) begin
            armed = 1'b1;
            lag = int'(lag_tile);
            run_step = 0;
            foreach (words_granted[k]) words_granted[k] = 0;
        end else if (armed && step === 1'b1) begin
            for (int k = 0; k < NUM_TILES; k++)
                round[k] = lag + (k - lag + NUM_TILES) % NUM_TILES + NUM_TILES * (words_granted[k] / ROUND_WORDS);
            granted = '0;

            for (int b = 0; b < 8; b++) begin
                logic [NUM_TILES-1:0] bank_request;
                logic [NUM_TILES-1:0] expected;
                int oldest_tile;
                string rounds;

                // Find the requesting tile of the lowest round
                bank_request = '0;
                oldest_tile = -1;
                if (write_bank[b] !== 1'b1) begin
                    for (int k = 0; k < NUM_TILES; k++) begin
                        if (request[k] === 1'b1 && request_bank[k] == 3'(b)) begin
                            bank_request[k] = 1'b1;
                            if (oldest_tile < 0 || round[k] < round[oldest_tile]) oldest_tile = k;
                        end
                    end
                end
                expected = (oldest_tile < 0) ? '0 : NUM_TILES'(1) << oldest_tile;

                // Compare with the bank's grant
                if (bank_grant[b] !== expected) begin
                    errors++;
                    rounds = "";
                    for (int k = 0; k < NUM_TILES; k++)
                        if (bank_request[k]) rounds = {rounds, $sformatf(" %0d:%0d", k, round[k])};
                    $error("bank arbitration: bank %0d at run step %0d: requests %h (tile:round%s), grant %h, expected %h",
                           b, run_step, bank_request, rounds, bank_grant[b], expected);
                end
                granted = granted | (bank_grant[b] & bank_request);
            end

            // Count the words granted to each tile
            for (int k = 0; k < NUM_TILES; k++) begin
                if (granted[k]) begin
                    words_granted[k]++;
                    grants_checked++;
                end
            end
            run_step++;
        end
    end

    final $display("bank arbitration: %0d grants checked, %0d errors", grants_checked, errors);

endmodule

bind dslash_bank_controller bank_arbitration_check #(.NUM_TILES (NUM_TILES)) u_arbitration_check (.*);
