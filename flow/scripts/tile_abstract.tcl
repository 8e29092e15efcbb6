# ============================================================================
# tile_abstract.tcl : tile LEF and timing view of one corner
# ============================================================================

# One corner is loaded a session, because with several the views get the slow
# corner's clock-to-output.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/tile_views.sdc
# A view of an unfinished tile, for the top to start early, takes global-route parasitics.
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $::env(FLOW_KIT)/setRC.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

if {[info exists ::env(FLOW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}

set corner $::env(FLOW_CORNERS)
write_timing_model -library_name tile_$corner -cell_name tile $::env(FLOW_OUTPUT)
