# ============================================================================
# cluster_vt_extract.tcl : netlist and parasitics of the routed top, for the threshold balance
# ============================================================================

# The routed database is read, not written: extraction rewrites its wires (eco.tcl), so the
# database that the swaps go into is read afresh by cluster_vt_apply.tcl.
read_db $::env(FLOW_INPUT)
set output [file rootname $::env(FLOW_OUTPUT)]
write_verilog -remove_cells {FILLER* TAPCELL*} ${output}.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
write_spef ${output}.spef
file delete cluster.totCap
