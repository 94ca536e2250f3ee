// Dslash test case
`timescale 1ns/1ps
package dslash_case_pkg;

  localparam int ROUND_STEPS = 216;
  localparam int LEAD_STEPS = 12;
  localparam int SITE_VALUES = 168;
  localparam int MAX_SITES = 2048;
  localparam int MAX_EVEN_WORDS = 6 * MAX_SITES / 2;
  localparam int HEADER_WORDS = 15;

  class dslash_case;

    string name;
    int tiles;

    int nx;
    int ny;
    int nz;
    int nt;
    int phase;
    int scale;
    int seed;
    int source;
    int shift [7];

    int sites;
    int slice_half;
    int half;
    int lag;
    int rounds;
    int steps;

    // The top bit of every entry marks a word that the file did not fill.
    logic [32:0] header [0:HEADER_WORDS];
    logic [16:0] values [0:MAX_SITES*SITE_VALUES];
    logic [64:0] expected [0:MAX_EVEN_WORDS];

    int odd_order [];
    int even_order [];

    // run options
    bit refused;
    bit [511:0] reserved;
    int early_packet_beat;
    int early_op_last_beat;
    int early_spin_last_beat;
    bit [511:0] early_packet;

    // run record
    longint packet_cycle;
    longint done_cycle;
    longint site_cycle [];
    int mismatches;
    int spin_schedule_faults;

    function new(int tile_count);
      tiles = tile_count;
      refused = 1'b0;
      reserved = '0;
      early_packet_beat = -1;
      early_op_last_beat = -1;
      early_spin_last_beat = -1;
      early_packet = '0;
      packet_cycle = -1;
      done_cycle = -1;
      mismatches = 0;
      spin_schedule_faults = 0;
    endfunction

    // Load one case folder and count the problems found
    function int load(string case_name, bit with_expected);
      string folder;
      int problems;
      int count;
      problems = 0;
      name = case_name;
      folder = {"tests/cases/", case_name};

      // read the header
      foreach (header[i]) header[i] = {1'b1, 32'h0};
      $readmemh({folder, "/header.hex"}, header);
      for (int i = 0; i < HEADER_WORDS; i++) begin
        if (header[i][32] !== 1'b0) begin
          $display("ERROR: %s/header.hex has fewer than %0d words", folder, HEADER_WORDS);
          return problems + 1;
        end
      end
      nx = header[0][31:0];
      ny = header[1][31:0];
      nz = header[2][31:0];
      nt = header[3][31:0];
      phase = header[4][31:0];
      scale = header[5][31:0];
      seed = header[6][31:0];
      source = header[7][31:0];
      for (int f = 0; f < 7; f++) shift[f] = header[8 + f][31:0];
      $display("case %s: %0dx%0dx%0dx%0d phase %b scale %0d seed %0d source %0d",
               name, nx, ny, nz, nt, phase[3:0], scale, seed, source);

      refused = !legal_packet();
      if (refused) return problems;
      derive_sizes();

      // fill the site data
      if (source == 1) begin
        foreach (values[i]) values[i] = {1'b1, 16'h0};
        $readmemh({folder, "/data.hex"}, values);
        count = 0;
        while (count <= MAX_SITES * SITE_VALUES && values[count][16] === 1'b0) count++;
        if (count != sites * SITE_VALUES) begin
          $display("ERROR: %s/data.hex holds %0d values, %0d expected", folder, count, sites * SITE_VALUES);
          problems++;
        end
      end else if (source == 0) begin
        for (int site = 0; site < sites; site++) begin
          for (int index = 0; index < SITE_VALUES; index++) begin
            values[site * SITE_VALUES + index] = {1'b0, hashed(site, index)};
          end
        end
      end else begin
        $display("ERROR: %s has source %0d", folder, source);
        problems++;
      end

      // read the expected results
      if (with_expected) begin
        foreach (expected[i]) expected[i] = {1'b1, 64'h0};
        $readmemh({folder, "/expected.hex"}, expected);
        count = 0;
        while (count <= MAX_EVEN_WORDS && expected[count][64] === 1'b0) count++;
        if (count != 6 * half) begin
          $display("ERROR: %s/expected.hex holds %0d words, %0d expected", folder, count, 6 * half);
          problems++;
        end
      end
      return problems;
    endfunction

    function bit legal_extent(int extent);
      return extent == 2 || extent == 4 || extent == 8 || extent == 16;
    endfunction

    function bit legal_packet();
      if (!legal_extent(nx) || !legal_extent(ny) || !legal_extent(nz)) return 1'b0;
      if (nt < 2 || nt > 16 || nt % 2 != 0) return 1'b0;
      return nx * ny * nz <= 128;
    endfunction

    function void derive_sizes();
      sites = nx * ny * nz * nt;
      slice_half = nx * ny * nz / 2;
      half = sites / 2;
      lag = 2 * slice_half + 2;
      rounds = half + lag;
      steps = start(rounds - 1) + ROUND_STEPS;
      odd_order = new[half];
      even_order = new[half];
      site_cycle = new[half];
      for (int i = 0; i < half; i++) begin
        int position;
        position = i / slice_half;
        odd_order[i] = slice_site(position == 0 ? nt - 1 : position - 1, i % slice_half, 1);
        even_order[i] = slice_site(i / slice_half, i % slice_half, 0);
        site_cycle[i] = -1;
      end
    endfunction

    // Hashed value of the verification data format
    function logic [15:0] hashed(int site, int index);
      bit [31:0] h;
      int field;
      field = field_of(index);
      h = 32'(seed) * 32'h9E37_79B1 + 32'(site) * 32'h85EB_CA77
          + 32'(field) * 32'hC2B2_AE3D + 32'(index - field_base(field)) * 32'h27D4_EB2F;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A_2D39;
      h = h ^ (h >> 15);
      if (shift[field] >= 16) return 16'h0;
      return $signed(h[15:0]) >>> shift[field];
    endfunction

    function int field_base(int field);
      if (field < 4) return 18 * field;
      return 72 + 36 * (field - 4);
    endfunction

    function int field_of(int index);
      if (index < 72) return index / 18;
      if (index < 144) return 4 + (index - 72) / 36;
      return 6;
    endfunction

    function logic [15:0] value(int site, int field, int index);
      return values[site * SITE_VALUES + field_base(field) + index][15:0];
    endfunction

    // Site of checkerboard index cb in slice t with the given parity
    function int slice_site(int t, int cb, int odd);
      int q;
      int x;
      int y;
      int z;
      q = 2 * cb;
      x = q % nx;
      y = (q / nx) % ny;
      z = q / (nx * ny);
      if ((x + y + z + t) % 2 != odd) x++;
      return x + nx * (y + ny * (z + nz * t));
    endfunction

    function int axis(int direction);
      return direction < 6 ? direction / 2 : 3;
    endfunction

    function bit forward(int direction);
      return direction < 6 ? direction % 2 == 0 : direction == 7;
    endfunction

    function int neighbor(int site, int direction);
      int coordinate [4];
      int extent [4];
      int mu;
      extent = '{nx, ny, nz, nt};
      coordinate[0] = site % nx;
      coordinate[1] = (site / nx) % ny;
      coordinate[2] = (site / (nx * ny)) % nz;
      coordinate[3] = site / (nx * ny * nz);
      mu = axis(direction);
      if (forward(direction)) coordinate[mu] = (coordinate[mu] + 1) % extent[mu];
      else coordinate[mu] = (coordinate[mu] + extent[mu] - 1) % extent[mu];
      return coordinate[0] + nx * (coordinate[1] + ny * (coordinate[2] + nz * coordinate[3]));
    endfunction

    // Link element in stream order, with a backward link in column order
    function logic [31:0] link_element(int site, int direction, int position);
      int mu;
      int a;
      int b;
      int source_site;
      int index;
      mu = axis(direction);
      a = position / 3;
      b = position % 3;
      if (forward(direction)) begin
        source_site = site;
        index = 3 * a + b;
      end else begin
        source_site = neighbor(site, direction);
        index = 3 * b + a;
      end
      return {value(source_site, mu, 2 * index + 1), value(source_site, mu, 2 * index)};
    endfunction

    function logic [31:0] clover_element(int site, int block, int position);
      return {value(site, 4 + block, 2 * position + 1), value(site, 4 + block, 2 * position)};
    endfunction

    function logic [63:0] spinor_word(int site, int word);
      return {value(site, 6, 4 * word + 3), value(site, 6, 4 * word + 2),
              value(site, 6, 4 * word + 1), value(site, 6, 4 * word)};
    endfunction

    function int offset(int tile);
      return ROUND_STEPS * tile / tiles;
    endfunction

    function int start(int round);
      return LEAD_STEPS + ROUND_STEPS * (round / tiles) + offset(round % tiles);
    endfunction

    // Element of a round at one of its round steps
    function logic [31:0] element(int round, int round_step);
      int part;
      if (round_step < 72) begin
        if (round >= half) return 32'h0;
        return link_element(odd_order[round], round_step / 9, round_step % 9);
      end
      if (round_step < 108) begin
        if (round < lag) return 32'h0;
        part = round_step - 72;
        return clover_element(even_order[round - lag], part / 18, part % 18);
      end
      if (round_step < 144) begin
        if (round >= half) return 32'h0;
        part = round_step - 108;
        return clover_element(odd_order[round], part / 18, part % 18);
      end
      if (round < lag) return 32'h0;
      part = round_step - 144;
      return link_element(even_order[round - lag], part / 9, part % 9);
    endfunction

    function bit [511:0] operand_beat(int beat);
      bit [511:0] data;
      data = '0;
      for (int tile = 0; tile < tiles; tile++) begin
        int first;
        int round;
        first = LEAD_STEPS + offset(tile);
        if (beat < first) continue;
        round = (beat - first) / ROUND_STEPS * tiles + tile;
        if (round >= rounds) continue;
        data[32 * tile +: 32] = element(round, beat - start(round));
      end
      return data;
    endfunction

    // Word of spinor vector d that round needs, zero where the round does not use it
    function logic [63:0] vector_word(int round, int vector, int word);
      if (vector < 8) begin
        if (round >= half) return 64'h0;
        return spinor_word(neighbor(odd_order[round], vector), word);
      end
      if (round < lag) return 64'h0;
      return spinor_word(even_order[round - lag], word);
    endfunction

    function bit [255:0] spinor_beat(int beat);
      bit [255:0] data;
      bit [3:0] used;
      data = '0;
      used = '0;
      for (int tile = 0; tile < tiles; tile++) begin
        int round;
        int position;
        int vector;
        int count;
        int lane;
        int word;
        if (beat < offset(tile)) continue;
        round = (beat - offset(tile)) / ROUND_STEPS * tiles + tile;
        if (round >= rounds) continue;
        position = beat - (start(round) - LEAD_STEPS);
        if (position >= 81) continue;
        vector = position / 9;
        count = position % 9;

        // place the word by role and count
        lane = 2 * (tile % 2);
        case (vector / 3)
          0: begin
            if (count > 5) continue;
            word = count;
          end
          1: begin
            if (count < 3) begin
              lane++;
              word = count;
            end else if (count >= 6) begin
              word = count - 3;
            end else begin
              continue;
            end
          end
          default: begin
            if (count < 3) continue;
            lane++;
            word = count - 3;
          end
        endcase

        if (used[lane]) spin_schedule_faults++;
        used[lane] = 1'b1;
        data[64 * lane +: 64] = vector_word(round, vector, word);
      end
      return data;
    endfunction

    function bit [511:0] packet();
      bit [511:0] data;
      data = reserved;
      data[7:0] = 8'(nx);
      data[15:8] = 8'(ny);
      data[23:16] = 8'(nz);
      data[31:24] = 8'(nt);
      data[35:32] = 4'(phase);
      data[42:40] = 3'(scale);
      return data;
    endfunction

    function logic [63:0] expected_word(int index);
      return expected[index][63:0];
    endfunction

    function bit expect_error();
      return early_packet_beat >= 0 || early_op_last_beat >= 0 || early_spin_last_beat >= 0;
    endfunction

    function int result_beats();
      return refused ? 1 : 3 * half;
    endfunction

  endclass

endpackage
