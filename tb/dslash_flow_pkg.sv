// Stream gap patterns
`timescale 1ns/1ps
package dslash_flow_pkg;

  typedef enum int {
    FLOW_FULL,
    FLOW_SWEEP,
    FLOW_RANDOM
  } flow_mode_t;

  class dslash_flow;

    flow_mode_t mode;
    int period;
    int phase;
    int sweep_beats;
    int percent;
    int longest;
    int marked;
    bit [31:0] state;

    // A sweep puts one gap every period beats, so a period prime to 216 reaches every
    // offset of a round in 216 gaps. Past sweep_beats the pattern turns random.
    function new(flow_mode_t flow_mode = FLOW_FULL, int seed = 1, int flow_phase = 0);
      mode = flow_mode;
      phase = flow_phase;
      period = 7;
      sweep_beats = 1 << 30;
      percent = 10;
      longest = 4;
      marked = -1;
      state = 32'(seed) * 32'h9E37_79B1 ^ 32'h5EED_0001;
      if (state == 0) state = 32'h1;
    endfunction

    // Step the xorshift generator, so runs repeat in every simulator
    function int unsigned draw(int unsigned range);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state % range;
    endfunction

    function bit sweeping(int beat);
      return mode == FLOW_SWEEP && beat < sweep_beats;
    endfunction

    function bit random_after(int beat);
      return mode == FLOW_RANDOM || (mode == FLOW_SWEEP && beat >= sweep_beats);
    endfunction

    // Idle cycles ahead of an input beat
    function int gap(int beat);
      if (sweeping(beat)) return beat % period == phase ? 1 : 0;
      if (!random_after(beat) || draw(100) >= percent) return 0;
      if (draw(100) == 0) return 20 + draw(100);
      return 1 + draw(longest);
    endfunction

    // Cycles of res_tready low, asked once a cycle while it is high. The sweep follows the
    // operand beats taken, because they step with the rounds.
    function int pause(int operand_beats);
      if (sweeping(operand_beats)) begin
        if (operand_beats == marked || operand_beats % period != phase) return 0;
        marked = operand_beats;
        return 1;
      end
      if (!random_after(operand_beats) || draw(100) >= percent) return 0;
      if (draw(50) == 0) return 30 + draw(200);
      return 1 + draw(longest);
    endfunction

  endclass

endpackage
