# ============================================================================
# cluster_final.tcl : fill, final views and reports of the cluster
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl

set block  [ord::get_db_block]
set output [file rootname $::env(FLOW_OUTPUT)]

# ============================================================================
# Fill
# ============================================================================

# Each threshold flavour has its own implant, and a gap takes the filler of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ============================================================================
# Views
# ============================================================================

write_db      $::env(FLOW_OUTPUT)
write_def     ${output}.def
write_verilog -remove_cells {FILLER* TAPCELL*} ${output}.v

# One rule set serves both corners, so one SPEF is written and read back for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
write_spef ${output}.spef
file delete cluster.totCap
foreach corner {slow fast} {
  read_spef -corner $corner ${output}.spef
}

# ============================================================================
# Power grid
# ============================================================================

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "cluster_final: FAIL power grid of $net: $message"
  } else {
    puts "cluster_final: power grid of $net connected"
  }
}

# ============================================================================
# Reports
# ============================================================================

set cells 0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "cluster_final: cells %d, cell area %.1f um2" $cells $area]

proc report_slacks {mode} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cluster_final: %-5s %-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slacks free
set_case_analysis 0 [get_ports scan_en]
report_slacks func
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${output}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${output}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${output}_electrical.rpt
