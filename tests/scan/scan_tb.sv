// Scan shift test: a random pattern through every chain of the scan-inserted netlist.
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;     // compared cycles beyond the longest chain

  // Every other input is left unconnected, so the shift path is shown not to
  // depend on functional inputs, resets or macro outputs.
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ackee_mdp dut (
    .core_clk   (core_clk),
    .fabric_clk (fabric_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both domains take the 100 MHz tester shift clock.
  always #5 core_clk = !core_clk;
  always #5 fabric_clk = !fabric_clk;

  // SHIFT
  initial begin
    int cycles;
    int passed;
    int failed;
    bit pattern [CHAINS][CHAIN_LONGEST + EXTRA_CYCLES];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    cycles = CHAIN_LONGEST + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom % 2;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Data is applied and the outputs are sampled at the falling edge. Bit k
    // leaves a chain of n flops at the falling edge k + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        shifted = cycle - chain_length(chain);
        if (CHAIN_TRACED[chain] && shifted >= 0 && scan_out[chain] !== (pattern[chain][shifted] ^ CHAIN_INVERTS[chain])) begin
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_TRACED[chain]) begin
        failed++;
        $display("chain %0d: FAIL, not traced in the netlist", chain);
      end else if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, chain_length(chain), mismatches[chain], cycles - chain_length(chain),
                 first_mismatch[chain]);
      end else begin
        passed++;
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, chain_length(chain),
                 cycles - chain_length(chain));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
