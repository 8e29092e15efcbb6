# ============================================================================
# cluster_route.tcl : global and detailed routing of the cluster top
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# A tile's timing view gives its pins no slew limit, which left its scan inputs and scan enable
# over 320 ps at the slow corner while repair_design saw nothing (run 28); the design-wide
# limit covers them.
set_max_transition 320 [current_design]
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

# Routed long wires came out 1.3 to 1.6 times slower than their global-route estimate (run 29:
# net3289, 222 um along the channel, 313 ps estimated and 479 ps routed at SS). Slew grows
# with the square of the length, so 100 um keeps such a wire near 100 ps, and the 20% margin
# covers the estimate's error on shorter ones.
estimate_parasitics -global_routing
repair_design -max_wire_length 100 -slew_margin 20

# As after the tree, setup is repaired with the scan enable held low and hold with it free.
# The hold margin covers the top's clock spread, which routing widened by a third over the
# global-route estimate (run 29: 66 to 91 ps at FF on clk).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20 -max_buffer_percent 30
source [file join [file dirname [info script]] idle_buffers.tcl]
puts "cluster_route: buffers without loads removed after repair: [remove_idle_buffers $block]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion_incremental.rpt

# ============================================================================
# Scan paths across the tile boundary
# ============================================================================

# A tile's scan input holds against the first flop of its chain, and a top flop after a tile
# against that tile's last flop. The views that the top is built against come from the tile's
# clock tree, and its final views moved these holds by up to 47 ps (run 26). Each such endpoint
# therefore keeps 40 ps of hold, from delay buffers beside it, for as long as its path keeps
# 60 ps of setup in the functional period. The padding waits for the global routes of the
# repair's own buffers, because the estimates before them left one input at 18.8 ps.
estimate_parasitics -global_routing
set boundary_hold  40.0
set boundary_setup 60.0
set boundary_cell  BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]

set boundary [get_pins u_tile_*/scan_in*]
foreach path [find_timing_paths -from [get_pins u_tile_*/scan_out*] -path_delay min \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend boundary [get_property $path endpoint]
}

proc boundary_slacks {pins} {
  set hold  1e9
  set setup 1e9
  foreach pin $pins {
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  format "hold %.1f ps, setup %.1f ps" $hold $setup
}
puts "cluster_route: [llength $boundary] scan endpoints at the tile boundary, [boundary_slacks $boundary]"

set padded 0
foreach pin $boundary {
  for {set step 0} {$step < 6} {incr step} {
    if {[get_property $pin slack_min] >= $boundary_hold || [get_property $pin slack_max] < $boundary_setup} break
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} { set x [expr {$x - round(2.0 * $dbu)}] }
    incr padded
    insert_buffer -buffer_cell $boundary_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name boundary_hold_$padded -net_name boundary_hold_${padded}_net
  }
}
puts "cluster_route: $padded delay buffers, [boundary_slacks $boundary]"

global_route -start_incremental
detailed_placement
global_route -end_incremental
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
