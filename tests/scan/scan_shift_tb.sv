// =============================================================================
// scan_shift_tb.sv  -  patterns shifted through every scan chain
// =============================================================================

module scan_shift_tb;

  // Chain count, lengths and polarities of the netlist
  `include "scan_chains.svh"

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real PERIOD_NS    = 10.0;
  localparam int  WINDOW_BITS  = 64;
  localparam int  PATTERN_BITS = 4 * WINDOW_BITS;
  localparam int  PRINT_LIMIT  = 5;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Clocks, scan ports, held inputs and the rest tied low
  `include "scan_dut.svh"

  // ===========================================================================
  // Patterns
  // ===========================================================================
  // Four windows: alternating bits, a one walking through zeros, a zero
  // walking through ones, and a pseudo-random run. The phase, the walking
  // position and the seed differ from chain to chain, so two chains crossed
  // on their way out also fail.
  bit pattern [CHAINS][PATTERN_BITS];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      int          walk = (7 * chain + 13) % WINDOW_BITS;
      for (int bit_index = 0; bit_index < WINDOW_BITS; bit_index++) begin
        pattern[chain][bit_index]                   = (bit_index + chain) % 2 == 1;
        pattern[chain][WINDOW_BITS + bit_index]     = bit_index == walk;
        pattern[chain][2 * WINDOW_BITS + bit_index] = bit_index != walk;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][3 * WINDOW_BITS + bit_index] = lfsr[0];
      end
    end
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================
  // Bit i of a pattern enters before shift i+1 and leaves a chain of L flops
  // after shift i+L. scan_out is sampled and scan_in changed at the falling
  // edge.
  int compared   [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int  longest;
    int  index;
    bit  expected;
    bit  failed;

    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      scan_in[chain]    = pattern[chain][0];
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    for (int shift = 1; shift <= longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift - LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern[chain][index] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= PRINT_LIMIT)
              $display("chain %0d, shift %0d: scan_out %b, expected %b (pattern bit %0d)",
                       chain, shift, scan_out[chain], expected, index);
          end
        end
        scan_in[chain] = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
      end
    end

    // Verdict
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
               INVERT[chain] ? "inverted" : "not inverted", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) failed = 1'b1;
    end
    if (failed) begin
      $error("scan chains do not shift their patterns");
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
