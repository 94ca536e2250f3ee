// Two-vector word buffer

module dslash_vector_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         step,
    input  logic         test_mode,

    input  logic         stream_valid,
    input  logic [63:0]  stream_data,

    input  logic         local_valid,
    input  logic         local_slot,
    input  logic [2:0]   local_word,
    input  logic [63:0]  local_data,

    input  logic         read_slot,
    output logic [383:0] read_vector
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

    // Count stream words into alternate slots
    logic       write_slot;
    logic [2:0] write_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot <= 1'b0;
            write_word <= 3'd0;
        end else if (step && stream_valid) begin
            if (write_word == 3'd5) begin
                write_slot <= ~write_slot;
                write_word <= 3'd0;
            end else begin
                write_word <= write_word + 3'd1;
            end
        end
    end

    // Share one write bus between the stream and local writes, which never meet
    logic [63:0] write_data;

    assign write_data = local_valid ? local_data : stream_data;

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) step |-> !(stream_valid && local_valid));

    logic [383:0] slot_data [2];

    for (genvar s = 0; s < 2; s++) begin : g_slot
        for (genvar w = 0; w < 6; w++) begin : g_word
            logic word_write;
            logic word_enable;
            logic word_clk;

            assign word_write = (stream_valid & (write_slot == 1'(s)) & (write_word == 3'(w)))
                              | (local_valid & (local_slot == 1'(s)) & (local_word == 3'(w)));
            assign word_enable = (step & word_write) | reset;

            dslash_clock_gate u_gate (
                .clk         (clk),
                .enable      (word_enable),
                .test_enable (test_mode),
                .gclk        (word_clk)
            );

            logic [63:0] word_data;

            always_ff @(posedge word_clk) begin
                word_data <= write_data;
            end

            assign slot_data[s][64*w +: 64] = word_data;
        end
    end

    assign read_vector = read_slot ? slot_data[1] : slot_data[0];

endmodule
