# ============================================================================
# cluster_route.tcl : global and detailed routing of the cluster top
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set block   [ord::get_db_block]
set reports [file rootname $::env(FLOW_OUTPUT)]

# ============================================================================
# Global routing
# ============================================================================

# Over the tiles only M7 is free, so the channels carry every link on M2 to M6.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file ${reports}_congestion.rpt -allow_congestion -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

# As after the tree, setup is repaired with the scan enable held low and hold with it free.
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion_incremental.rpt
check_placement -verbose
global_connect
# Saved so that detailed routing can restart without the global route and its repair.
write_db ${reports}_grt.odb

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF carries no antenna rules, so a clean check is expected. A violation
# stops the stage, because the library has no diode cell to repair it with.
set antennas [check_antennas -verbose]
if {$antennas > 0} {
  error "cluster_route: $antennas nets break the antenna rules"
}

write_db $::env(FLOW_OUTPUT)
