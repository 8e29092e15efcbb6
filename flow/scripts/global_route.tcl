# ============================================================================
# global_route.tcl : global routing, repair and antennas
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]

set reports $::env(FLOW_REPORTS)

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(FLOW_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_routed $reports/5_1_grt_routed.rpt

# ============================================================================
# Repair at global-route parasitics
# ============================================================================

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Setup is repaired again on the routed wires by sizing, pin swaps and threshold swaps only,
# which leave the routes in place. Without it the routed tile missed by 48.6 ps (run 12).
estimate_parasitics -global_routing
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

# The kit has no diode cell, so the repair can only move wires to higher layers.
if {[check_antennas -report_file $reports/5_1_antennas.rpt]} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $reports/5_1_antennas.rpt
}
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage 5_1_grt $reports/5_1_grt.rpt
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

write_db $::env(FLOW_OUTPUT)
