// Four-state reset testbench of the top
`timescale 1ns/1ps

module dslash_reset_tb;

  localparam int NUM_TILES = 16;
  localparam int SCAN_BITS = 4 * NUM_TILES + 4;
  localparam int POWER_EDGES = 3;
  localparam int RESET_EDGES = 5;
  localparam int OPEN_EDGES = 32;
  localparam int READY_SLACK = 4;
  localparam int IDLE_EDGES = 600;
  localparam int MAX_REPORTS = 20;
  localparam int CONTROL_PORTS = 6;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Hold the streams idle. The payload is driven to X, because a sender may leave it
  // undefined while its valid is low.
  logic rst_n = 1'bx;
  logic [511:0] op_tdata = 'x;
  logic op_tuser = 1'bx;
  logic op_tlast = 1'bx;
  logic op_tvalid = 1'b0;
  wire op_tready;
  logic [255:0] spin_tdata = 'x;
  logic spin_tlast = 1'bx;
  logic spin_tvalid = 1'b0;
  wire spin_tready;
  wire [127:0] res_tdata;
  wire res_tuser;
  wire res_tlast;
  wire res_tvalid;
  logic res_tready = 1'b1;
  wire [SCAN_BITS-1:0] scan_out;

  dslash_top #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_tdata    (op_tdata),
    .op_tuser    (op_tuser),
    .op_tlast    (op_tlast),
    .op_tvalid   (op_tvalid),
    .op_tready   (op_tready),
    .spin_tdata  (spin_tdata),
    .spin_tlast  (spin_tlast),
    .spin_tvalid (spin_tvalid),
    .spin_tready (spin_tready),
    .res_tdata   (res_tdata),
    .res_tuser   (res_tuser),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({SCAN_BITS{1'b0}}),
    .scan_out    (scan_out)
  );

  // Take the handshakes, the flags of a result beat and the scan outputs as control. res_tdata
  // is data and may be X while res_tvalid is 0.
  string control_name [CONTROL_PORTS] = '{"op_tready", "spin_tready", "res_tvalid", "res_tlast",
                                          "res_tuser", "scan_out"};
  logic [CONTROL_PORTS-1:0] control_known;

  always_comb begin
    control_known[0] = !$isunknown(op_tready);
    control_known[1] = !$isunknown(spin_tready);
    control_known[2] = !$isunknown(res_tvalid);
    control_known[3] = !$isunknown(res_tlast);
    control_known[4] = !$isunknown(res_tuser);
    control_known[5] = !$isunknown(scan_out);
  end

  // Sample a quarter period before each rising edge
  event sample;

  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      -> sample;
    end
  end

  // Error reporting
  int errors = 0;
  int release_edges = 0;
  bit released = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at edge %0d after release: %s", release_edges + 1, message);
    if (errors == MAX_REPORTS + 1) $display("further errors are counted only");
  endfunction

  // Count the rising edges since rst_n rose
  always @(posedge clk) begin
    if (rst_n !== 1'b1) release_edges = 0;
    else if (released) release_edges++;
  end

  // Check the handshakes while the ports must be closed
  always @(sample) begin
    if (rst_n === 1'b0 || (released && release_edges < OPEN_EDGES)) begin
      if (op_tready !== 1'b0) fail($sformatf("op_tready is %b while the ports are closed", op_tready));
      if (spin_tready !== 1'b0) fail($sformatf("spin_tready is %b while the ports are closed", spin_tready));
      if (res_tvalid !== 1'b0) fail($sformatf("res_tvalid is %b while the ports are closed", res_tvalid));
    end
  end

  // Check every control output once the reset pipeline has finished
  int unknown_samples [CONTROL_PORTS];
  int first_unknown [CONTROL_PORTS];
  int ready_edge = -1;
  int checked_edges = 0;

  initial begin
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
      unknown_samples[i] = 0;
    end
  end

  always @(sample) begin
    if (released && release_edges >= OPEN_EDGES) begin
      checked_edges++;
      for (int i = 0; i < CONTROL_PORTS; i++) begin
        if (!control_known[i]) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = release_edges + 1;
            fail($sformatf("%s unknown", control_name[i]));
          end
          unknown_samples[i]++;
        end
      end
      if (res_tvalid === 1'b1 && $isunknown(res_tdata))
        fail("res_tdata unknown while res_tvalid is 1");

      // check the idle values of the handshakes that are known
      if (op_tready === 1'b1 && ready_edge < 0) ready_edge = release_edges + 1;
      if (release_edges >= OPEN_EDGES + READY_SLACK) begin
        if (op_tready === 1'b0) fail("op_tready is 0 in an idle engine");
        if (spin_tready === 1'b1) fail("spin_tready is 1 with no run");
        if (res_tvalid === 1'b1) fail("res_tvalid is 1 with no run");
      end
    end
  end

  // Main
  initial begin
    $display("reset test, %0d tiles, rst_n unknown for %0d edges and low for %0d, %0d idle edges checked",
             NUM_TILES, POWER_EDGES, RESET_EDGES, IDLE_EDGES);

    // confirm that the registers start at X
    repeat (POWER_EDGES) @(sample);
    if (!$isunknown(op_tready))
      fail("op_tready is known before reset, so the registers did not start at X");
    else
      $display("before reset: op_tready %b, spin_tready %b, res_tvalid %b, res_tlast %b",
               op_tready, spin_tready, res_tvalid, res_tlast);

    // assert rst_n between two edges and see the handshakes drop at once
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.1);
    if (op_tready !== 1'b0 || spin_tready !== 1'b0 || res_tvalid !== 1'b0)
      fail($sformatf("handshakes %b %b %b after rst_n fell, expected 0 0 0", op_tready, spin_tready,
                     res_tvalid));
    else
      $display("rst_n fell: op_tready, spin_tready and res_tvalid at 0 before the next edge");

    // release rst_n between two edges
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    released = 1'b1;
    $display("rst_n rose after %0d edges low", RESET_EDGES);

    // wait for the ports to open, then stay idle
    wait (release_edges == OPEN_EDGES);
    $display("edge %0d: reset pipeline done, checking the control outputs on every edge", OPEN_EDGES);
    wait (release_edges == OPEN_EDGES + IDLE_EDGES);
    @(sample);

    // summary
    if (ready_edge < 0) fail("op_tready never rose");
    else $display("op_tready rose at edge %0d after rst_n rose", ready_edge);
    for (int i = 0; i < CONTROL_PORTS; i++) begin
      if (first_unknown[i] < 0)
        $display("%s known on all %0d edges", control_name[i], checked_edges);
      else
        $display("%s unknown from edge %0d, on %0d of %0d edges", control_name[i],
                 first_unknown[i], unknown_samples[i], checked_edges);
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
