# ============================================================================
# final.tcl : fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $::env(FLOW_REPORTS)
set output  [file rootname $::env(FLOW_OUTPUT)]

# ============================================================================
# Fill
# ============================================================================

# Decap cells are left out, because after routing their metal can break spacing to the wires.
# Each threshold flavour has its own implant, and a gap takes the filler of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $output.odb
write_def $output.def
write_verilog -remove_cells {FILLER* TAPCELL*} $output.v

# ============================================================================
# Parasitics and timing
# ============================================================================

# The kit has one set of extraction rules. Each corner reads the SPEF itself, since a single
# read annotates only the first.
extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
write_spef $output.spef
foreach corner $::corners {
  read_spef -corner $corner $output.spef
}

report_stage 6_final $reports/6_final.rpt
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
