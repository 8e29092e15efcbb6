# ============================================================================
# place.tcl : global placement, repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# ============================================================================
# Netlist clean-up
# ============================================================================

repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
remove_buffers
buffer_ports

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

# Chains are ordered by the global placement, and the enable gets a tree of its own, since repair
# alone strings its 4,900 loads on buffers over 1 ns deep.
if {[info exists ::env(SCAN_REPORT)]} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
  source [file join [file dirname [info script]] scan_enable_tree.tcl]
}

estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# repair cells join the supplies by the grid's own rules
global_connect

# ============================================================================
# Reports
# ============================================================================

report_stage 3_place $reports/3_place.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $::env(FLOW_OUTPUT)
