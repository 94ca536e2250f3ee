// Scan shift testbench
`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT dslash_tile
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module dslash_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int TAIL_BITS = 256;
  localparam int PROGRESS_EDGES = 500;

  real period_ns = 10.0;
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // Hold shift mode, with the reset released and every other input open
  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int length [CHAINS];
  bit inverting [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  int first_known [CHAINS];
  logic [CHAINS-1:0] pattern [$];

  // Read the chains that the netlist trace found
  function automatic int read_chains(string path);
    int file;
    int bit_index;
    int flops;
    int flag;
    int lines = 0;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open the chain list %s", path);
      return 1;
    end
    while ($fscanf(file, "%d %d %d", bit_index, flops, flag) == 3) begin
      lines++;
      if (bit_index < 0 || bit_index >= CHAINS || seen[bit_index]) begin
        $display("ERROR chain list line %0d names chain %0d", lines, bit_index);
        return 1;
      end
      if (flops <= 0) begin
        $display("ERROR chain %0d has %0d flops", bit_index, flops);
        return 1;
      end
      seen[bit_index] = 1'b1;
      length[bit_index] = flops;
      inverting[bit_index] = flag != 0;
    end
    if (!$feof(file) || lines != CHAINS) begin
      $display("ERROR the chain list gives %0d of %0d chains", lines, CHAINS);
      return 1;
    end
    $fclose(file);
    return 0;
  endfunction

  initial begin
    string path;
    int seed;
    int longest;
    int edges;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains=FILE given");
      $display("SCAN FAIL");
      $error("no chain list");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (read_chains(path) != 0) begin
      $display("SCAN FAIL");
      $error("chain list unreadable");
      $finish;
    end
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    foreach (first_known[chain]) first_known[chain] = -1;
    edges = longest + TAIL_BITS;
    $display("shift: %0d chains, the longest of %0d flops, %0d edges, seed %0d", CHAINS, longest, edges, seed);

    // Draw a pattern that differs on every chain
    void'($urandom(seed));
    repeat (edges) begin
      logic [CHAINS-1:0] word;
      foreach (word[chain]) word[chain] = 1'($urandom_range(1));
      pattern.push_back(word);
    end

    // Drive each bit at the falling edge and compare a quarter period later,
    // before the rising edge shifts it in
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge clk);
      scan_in = pattern[edge_index];
      #(period_ns / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_index;
        if (edge_index >= length[chain]) begin
          logic expected;
          expected = pattern[edge_index - length[chain]][chain] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = edge_index;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
      end
      if ((edge_index + 1) % PROGRESS_EDGES == 0) $display("shift: edge %0d of %0d", edge_index + 1, edges);
    end

    // Report chain by chain. The bits shifted in ahead of the pattern are
    // unknown, so a chain of N flops must turn known at edge N exactly.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string summary;
      string verdict;
      summary = $sformatf("chain %0d: %0d flops, %s, known from edge %0d", chain, length[chain],
                          inverting[chain] ? "inverting" : "not inverting", first_known[chain]);
      verdict = "PASS";
      if (first_known[chain] != length[chain]) verdict = "FAIL";
      if (wrong[chain] == 0) begin
        summary = {summary, $sformatf(", %0d bits out", compared[chain])};
      end else begin
        verdict = "FAIL";
        summary = {summary, $sformatf(", %0d of %0d bits wrong, the first at edge %0d (%b for %b)", wrong[chain],
                                      compared[chain], first_wrong[chain], first_seen[chain],
                                      pattern[first_wrong[chain] - length[chain]][chain] ^ inverting[chain])};
      end
      if (verdict == "FAIL") failed++;
      $display("%s, %s", summary, verdict);
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
