# ============================================================================
# tile.sdc : tile constraints for the flow, in ps and fF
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

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ============================================================================
# Drivers and loads
# ============================================================================

# The timing views leave the clocks undriven, because write_timing_model would count the driver into every arc.
if {[info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ============================================================================
# clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# links, west and north and south in, east out
set link_inputs [get_ports {w_in_flit* w_in_valid n_in_flit* n_in_valid s_in_flit* s_in_valid
                            e_out_credit n_out_credit s_out_credit}]
set link_outputs [get_ports {e_out_flit* e_out_valid n_out_flit* n_out_valid s_out_flit* s_out_valid
                             w_in_credit n_in_credit s_in_credit}]
set_input_delay  {*}$clk_edge -max [expr {0.30 * $clk_period}] $link_inputs
set_input_delay  {*}$clk_edge -min 0.0                          $link_inputs
set_output_delay {*}$clk_edge -max [expr {0.80 * $clk_period}] $link_outputs
set_output_delay {*}$clk_edge -min 0.0                          $link_outputs

# barrier and reset
set_input_delay  {*}$clk_edge -max [expr {0.30 * $clk_period}] [get_ports {bar_release rst_n}]
set_input_delay  {*}$clk_edge -min 0.0                          [get_ports {bar_release rst_n}]
set_output_delay {*}$clk_edge -max [expr {0.80 * $clk_period}] [get_ports bar_arrive]
set_output_delay {*}$clk_edge -min 0.0                          [get_ports bar_arrive]

# scan chains 0 to 8
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$clk_edge -max [expr {0.30 * $clk_period}] $clk_scan_in
set_input_delay  {*}$clk_edge -min 0.0                          $clk_scan_in
set_output_delay {*}$clk_edge -max [expr {0.80 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0                          $clk_scan_out

# scan enable, which also reaches the ring_clk flops of chain 9 through the crossing bound
set_input_delay  {*}$clk_edge -max [expr {0.30 * $clk_period}] [get_ports scan_en]
set_input_delay  {*}$clk_edge -min 0.0                          [get_ports scan_en]

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_edge [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_input_delay  {*}$ring_edge -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0                           $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.50 * $ring_period}] [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_edge -min 0.0                           [get_ports {ring_out_data* ring_out_valid}]

# scan chain 9
set_input_delay  {*}$ring_edge -max [expr {0.30 * $ring_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_edge -min 0.0                           [get_ports {scan_in[9]}]
set_output_delay {*}$ring_edge -max [expr {0.80 * $ring_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$ring_edge -min 0.0                           [get_ports {scan_out[9]}]

# ============================================================================
# clk and ring_clk crossing
# ============================================================================

# The ring handshake holds address and data stable while its toggles pass two-flop synchronizers, so the
# crossing is bounded to one clk period of skew between bits instead of being timed as synchronous.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, and the bound above still holds the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
