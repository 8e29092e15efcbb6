# ============================================================================
# views_extract.tcl : parasitics of a routed level for every corner
# ============================================================================

read_db $::env(FLOW_INPUT)

# The kit has one set of extraction rules, so one extraction is written for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
foreach spef $::env(FLOW_OUTPUT) {
  write_spef $spef
}
file delete [[ord::get_db_block] getName].totCap
