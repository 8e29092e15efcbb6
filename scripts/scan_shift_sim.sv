// ============================================================================
// scan_shift_sim.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_sim;

  // CHAINS, DEPTH, chain_length() and chain_clock() come from the chain report
  `include "scan_shift_setup.svh"

  localparam int          MARKER_START = 8;
  localparam logic [15:0] MARKER       = 16'b1110_0100_1101_0001;
  localparam int          CYCLES       = DEPTH + 64;
  localparam int          WINDOW       = MARKER_START + 24;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  logic [CHAINS-1:0] seen [CYCLES];
  int                failures = 0;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeated gives every flop both edges and both holds, and the marker
  // fixes the lag, which a period of four alone leaves open.
  function automatic logic pattern(input int cycle);
    if (cycle >= MARKER_START && cycle < MARKER_START + 16) begin
      return MARKER[15 - (cycle - MARKER_START)];
    end
    return (cycle % 4) >= 2;
  endfunction

  function automatic bit aligned(input int chain, input int lag, input logic invert);
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (pattern(cycle - lag) ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Shift and check
  // ==========================================================================

  // scan_out is sampled 1 ns ahead of each rising edge of the shifted clock.
  task automatic shift(input int clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = {CHAINS{pattern(cycle)}};
      #4;
      seen[cycle] = scan_out;
      #1;
      if (clock == 0) begin
        clk = 1'b1;
      end else begin
        ring_clk = 1'b1;
      end
      #5;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // Each QN inverts, so a chain of odd length returns the pattern inverted.
  task automatic check(input int clock, input string name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int measured;
      bit inverted;
      bit moved;

      if (chain_clock(chain) != clock) begin
        moved = 1'b0;
        for (int cycle = 1; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== seen[0][chain]) begin
            moved = 1'b1;
          end
        end
        if (moved) begin
          failures++;
          $display("chain %0d moved while only %s ran: FAIL", chain, name);
        end
        continue;
      end

      length   = chain_length(chain);
      measured = -1;
      inverted = 1'b0;
      for (int lag = 0; lag <= CYCLES - WINDOW && measured < 0; lag++) begin
        if (aligned(chain, lag, lag % 2)) begin
          measured = lag;
        end else if (aligned(chain, lag, !(lag % 2))) begin
          measured = lag;
          inverted = 1'b1;
        end
      end

      if (measured == length && !inverted) begin
        $display("chain %0d %s length %0d measured %0d PASS", chain, name, length, measured);
      end else if (inverted) begin
        failures++;
        $display("chain %0d %s length %0d measured %0d inverted FAIL", chain, name, length, measured);
      end else begin
        failures++;
        $display("chain %0d %s length %0d measured %0d FAIL", chain, name, length, measured);
      end
    end
  endtask

  initial begin
    shift(0);
    check(0, "clk");
    shift(1);
    check(1, "ring_clk");
    $display("scan_shift_sim: %0d chains, %0d failures", CHAINS, failures);
    $finish;
  end

endmodule
