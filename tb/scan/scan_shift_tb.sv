// ---------------------------------------------------------------------------
// scan_shift_tb.sv : pseudo-random shift through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/10ps
module scan_shift_tb;

  import scan_shift_setup_pkg::*;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  bit          sent      [CHAINS][CYCLES];
  logic [31:0] lfsr      [CHAINS];
  int          compared  [CHAINS];
  int          mismatches[CHAINS];
  int          unknowns  [CHAINS];
  int          first_bad [CHAINS];
  int          failed_chains;

  scan_shift_dut u_dut (
    .clk       (clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Each chain gets its own seed, so two swapped chains of equal length
  // still show the wrong sequence
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = (SEED ^ (32'h9E3779B1 * (chain + 1))) | 32'h1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge. After rising
  // edge t the tail of a chain of length L holds the bit sent at t - L + 1.
  initial begin
    logic expected;

    #0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          compared[chain]++;
          if (chain_out[chain] !== expected) begin
            mismatches[chain]++;
            if ($isunknown(chain_out[chain])) begin
              unknowns[chain]++;
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
    end

    // Verdict
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d  length %5d  compared %4d  mismatched %4d  unknown %4d  first bad cycle %0d",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain], first_bad[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
