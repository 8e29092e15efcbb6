# ============================================================================
# views_sdc.tcl : constraints of one mode, written out flat
# ============================================================================

# The port delays follow the mean clock arrival at the registers, so the routed parasitics are
# read ahead of the constraints.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(FLOW_OUTPUT)
