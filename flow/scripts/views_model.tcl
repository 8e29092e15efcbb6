# ============================================================================
# views_model.tcl : abstract and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1

# The level's constraints are read with set_driving_cell held off, because write_timing_model
# counts an input's driver, the clock port's too, into every arc of the model.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

if {[info exists ::env(FLOW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(FLOW_CORNERS) -cell_name $design $::env(FLOW_OUTPUT)
