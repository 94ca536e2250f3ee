// Stream input stage

module dslash_input_stage #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             reset,
    input  logic             ports_open,

    input  logic [WIDTH-1:0] port_data,
    input  logic             port_valid,
    output logic             port_ready,
    output logic             port_handshake,
    input  logic             permit,

    output logic             beat_valid,
    output logic [WIDTH-1:0] beat_data,
    input  logic             beat_pop
);

    logic             port_held;
    logic             ready;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_load;
    logic             skid_load;
    logic             skid_valid_next;

    // Hold the port from rst_n until the whole design has left reset
    // The flag's input is held at 0 by the stretched reset when rst_n rises.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_held <= 1'b1;
        end else begin
            port_held <= ~ports_open;
        end
    end

    assign port_ready = ready & ~port_held;
    assign port_handshake = port_valid & port_ready;

    // Steer the beat into the main register or the skid register
    assign skid_load = port_handshake & beat_valid & ~beat_pop;
    assign main_load = skid_valid ? beat_pop : port_handshake & (~beat_valid | beat_pop);
    assign skid_valid_next = skid_valid ? ~beat_pop : skid_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            beat_valid <= main_load | (beat_valid & ~beat_pop);
            skid_valid <= skid_valid_next;
            ready <= ~skid_valid_next & permit;
        end
    end

    // Load the data registers with plain enables. A clock gate would need
    // the enable, which follows the port's valid, well ahead of the gate's
    // early clock, and missed the port budget by 137 ps at SS.
    always_ff @(posedge clk) begin
        if (main_load) begin
            beat_data <= skid_valid ? skid_data : port_data;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_data <= port_data;
        end
    end

endmodule
