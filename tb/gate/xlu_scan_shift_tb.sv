// ============================================================================
// xlu_scan_shift_tb.sv
// Shift of a pattern through every traced scan chain
// ============================================================================

`timescale 1ps/1ps

module xlu_scan_shift_tb;

  // chain count, lengths and polarities traced from the netlist
  `include "scan_chains.svh"

  localparam int HALF_PS      = 5000;
  localparam int MARGIN       = 256;
  localparam int SHIFTS       = MAX_LENGTH + MARGIN;
  localparam int REPORT_LIMIT = 5;

  logic              clk;
  logic              pclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Three ones walk down each chain in a stream of zeros, at spacings that
  // differ for every chain, so a crossed or shortened chain shows. Few flops
  // toggle in each cycle, which keeps the simulation of the full unit short.
  function automatic logic pattern(input int chain, input int index);
    return index == 0 || index == 5 + 3 * chain || index == 80 + 7 * chain;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run at 10 ns in shift, in phase.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(HALF_PS);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF_PS);
      clk  = 1'b0;
      pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every flop starts unknown, so the first known bit at scan_out marks the
  // exact length of its chain.
  int   first_known [CHAINS];
  int   misses      [CHAINS];
  int   failed;
  logic expected;
  logic observed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      misses[chain]      = 0;
      scan_in[chain]     = pattern(chain, 0);
    end

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (first_known[chain] < 0 && (observed === 1'b0 || observed === 1'b1))
          first_known[chain] = shift;
        if (shift >= chain_length(chain)) begin
          expected = pattern(chain, shift - chain_length(chain)) ^ chain_inverts(chain);
          if (observed !== expected) begin
            misses[chain]++;
            if (misses[chain] <= REPORT_LIMIT)
              $display("SCAN MISS chain %0d shift %0d scan_out %b, expected %b",
                       chain, shift, observed, expected);
          end
        end
        scan_in[chain] = pattern(chain, shift);
      end
      if (shift % 1000 == 0)
        $display("SCAN %0d of %0d shifts", shift, SHIFTS);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != chain_length(chain) || misses[chain] != 0)
        failed++;
      $display("SCAN chain %0d length %0d first known bit after %0d shifts, %0d misses",
               chain, chain_length(chain), first_known[chain], misses[chain]);
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
