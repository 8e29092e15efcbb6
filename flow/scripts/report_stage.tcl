# ============================================================================
# report_stage.tcl : stage summary of cells, area and slack
# ============================================================================

# Cells and cell area leave out macros, taps, end caps and fill. Utilization counts
# every instance but fill over the core, as the floorplan check does.
proc report_stage {stage file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set area [expr {$area + $size}]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]

  set summary [open $file w]
  puts $summary [format "%-22s %s" stage $stage]
  puts $summary [format "%-22s %d" cells $cells]
  puts $summary [format "%-22s %.1f um2" cell_area $cell_area]
  puts $summary [format "%-22s %.1f %%" utilization $utilization]
  foreach corner $::corners {
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-22s %.1f ps" "${check}_wns_$corner" \
        [expr {min(0.0, [sta::worst_slack -$side -corner $corner])}]]
      puts $summary [format "%-22s %.1f ps" "${check}_tns_$corner" \
        [sta::total_negative_slack -$side -corner $corner]]
      puts $summary [format "%-22s %.1f ps" "${check}_slack_$corner" \
        [sta::worst_slack -$side -corner $corner]]
    }
  }
  close $summary
  puts [exec cat $file]
}
