# ============================================================================
# cluster.sdc : cluster constraints for the flow, in ps and fF
# ============================================================================

if {![info exists sdc_mode]} { set sdc_mode flow }

# ============================================================================
# Clocks
# ============================================================================

set clk_period  [expr {$sdc_mode eq "shift" ? 10000.0 : 1176.0}]
set ring_period 10000.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# west ingress
set_input_delay  {*}$clk_edge -max 529.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$clk_edge -min 0.0   [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$clk_edge -max 529.0 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0.0   [get_ports s_axis_tready]

# east egress
set_output_delay {*}$clk_edge -max 470.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_edge -min 0.0   [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$clk_edge -max 470.0 [get_ports m_axis_tready]
set_input_delay  {*}$clk_edge -min 0.0   [get_ports m_axis_tready]

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max 5000.0 [get_ports {ring_cmd_data* ring_cmd_valid}]
set_input_delay  {*}$ring_edge -min 0.0    [get_ports {ring_cmd_data* ring_cmd_valid}]
set_output_delay {*}$ring_edge -max 5000.0 [get_ports {ring_cmd_ready ring_rsp_data* ring_rsp_valid}]
set_output_delay {*}$ring_edge -min 0.0    [get_ports {ring_cmd_ready ring_rsp_data* ring_rsp_valid}]

# ============================================================================
# Scan
# ============================================================================

# Chain 9 of each tile holds its ring_clk flops, so cluster chains 9, 19 .. 79 shift on ring_clk
# and the rest on clk. The tester takes 20% of the period on either side, because a chain that
# ends in the west strip reaches its scan_out pin on the east edge across the whole die.
set ring_chains {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend ring_chains [expr {10 * $tile + 9}]
}
set clk_scan_in   {}
set clk_scan_out  {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 80} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend clk_scan_in   "scan_in\[$chain\]"
    lappend clk_scan_out  "scan_out\[$chain\]"
  }
}

set_input_delay  {*}$clk_edge  -max [expr {0.20 * $clk_period}]  [get_ports [concat scan_en $clk_scan_in]]
set_input_delay  {*}$clk_edge  -min 0.0                           [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$clk_edge  -max [expr {0.20 * $clk_period}]  [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge  -min 0.0                           [get_ports $clk_scan_out]
set_input_delay  {*}$ring_edge -max [expr {0.20 * $ring_period}] [get_ports $ring_scan_in]
set_input_delay  {*}$ring_edge -min 0.0                           [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max [expr {0.20 * $ring_period}] [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0.0                           [get_ports $ring_scan_out]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Both resets are asynchronous at the cluster and clear a two-flop synchronizer each. The pin is
# bounded to one clk period to the synchronizer and, through its clear, to the root and the port
# registers, so the stream and ring ports are 0 from the second edge of their clock after the fall.
set_max_delay 1176.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# clk and ring_clk crossing
# ============================================================================

# The ring handshake holds address and data stable while its toggles pass two-flop synchronizers, so the
# crossing is bounded to one clk period of skew between bits instead of being timed as synchronous.
# The bound is the period of the mode, as in the tile's constraints. The scan enable is timed on clk
# and reaches the ring_clk flops and the tiles' ring_clk arcs through this bound, which the shift
# mode's 2 ns input delay alone overran while it stayed at the functional 1176 ps.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, and the bound above still holds the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
