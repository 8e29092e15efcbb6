// ============================================================================
// reset_xcheck_body.svh : reset sequence and unknown check
// ============================================================================

  bit [OUTPUTS-1:0] reported = '0;
  int               unknown  = 0;

  // Both resets are held over RESET_RING_CYCLES of ring_clk and released together after a
  // falling edge of clk. Every control output is then sampled at each rising edge of clk.
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index]) && !reported[index]) begin
          $display("reset_xcheck: %s unknown at cycle %0d", control_name(index), cycle);
          reported[index] = 1'b1;
          unknown++;
        end
      end
    end
    $display("reset_xcheck: %0d control outputs over %0d cycles, %0d unknown", OUTPUTS, CHECK_CYCLES, unknown);
    $finish;
  end
