# ============================================================================
# flat_timing_fast_clock.sdc : functional mode with clk at 400 ps
# ============================================================================

# No path through a tile fits this period, so flat timing must report a setup miss.
create_clock -name clk -period 400.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
