# ============================================================================
# cluster_eco_balance.tcl : clock balance of the routed top
# ============================================================================

# The top was balanced against the tile views of its tree stage. The routed tile's views give
# another insertion delay, so the delay buffers at the roots are set again on routed parasitics.
source [file join [file dirname [info script]] cluster_balance.tcl]
set ::balance_parasitics 1
read_tile_insertion {clk ring_clk}
foreach clock {clk ring_clk} {
  report_latencies $clock
  balance_clock $clock BUFx4_ASAP7_75t_R
  report_latencies $clock
}
