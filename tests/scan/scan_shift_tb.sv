// Scan shift through every chain of a placed netlist, checked against the traced chain lengths.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int WINDOW = 256;           // cycles compared after the longest chain has filled
  localparam real PERIOD = 5.0;          // 200 MHz shift clock

  function automatic int chain_length(int c);
    return LENGTHS[c * 32 +: 32];
  endfunction

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAINS; c++)
      if (chain_length(c) > result)
        result = chain_length(c);
    return result;
  endfunction

  localparam int SEARCH = longest() + 64;
  localparam int CYCLES = SEARCH + WINDOW;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // PATTERNS
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // A delay matches when every bit seen after it is the bit sent that many cycles before, inverted as traced.
  function automatic bit delay_matches(int c, int delay);
    for (int t = delay; t < CYCLES; t++)
      if (seen[c][t] != (sent[c][t - delay] ^ INVERTED[c]))
        return 1'b0;
    return 1'b1;
  endfunction

  // SHIFT
  initial begin
    bit [30:0] state [CHAINS];
    int failures;
    int total;

    failures = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++)
      state[c] = 31'h5A5A_1234 + 31'(c * 7919);

    // Inputs change and outputs are sampled mid-cycle, so seen[t] holds what the flops took at the edges before t.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_step(state[c]);
        sent[c][t] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #0.1;
      for (int c = 0; c < CHAINS; c++)
        seen[c][t] = scan_out[c];
    end

    for (int c = 0; c < CHAINS; c++) begin
      int measured;

      measured = -1;
      for (int delay = 0; delay <= SEARCH && measured < 0; delay++)
        if (delay_matches(c, delay))
          measured = delay;
      total += chain_length(c);
      if (measured == chain_length(c)) begin
        $display("chain %0d: %0d flops, PASS", c, measured);
      end else begin
        failures++;
        if (measured < 0)
          $display("chain %0d: %0d flops traced, no shift delay up to %0d matches, FAIL", c, chain_length(c), SEARCH);
        else
          $display("chain %0d: %0d flops traced, shifts through %0d, FAIL", c, chain_length(c), measured);
      end
    end

    $display("%0d chains, %0d flops, %0d shift cycles", CHAINS, total, CYCLES);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
