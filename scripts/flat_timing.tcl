# ============================================================================
# flat_timing.tcl : setup and hold of the whole cluster, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ============================================================================
# Annotation
# ============================================================================

# Every driven net must carry parasitics from a SPEF, or the figures below mean nothing.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flat_fail "unparsed annotation report: $annotation"
}
puts "flat_timing: $unannotated unannotated drivers"
if {$unannotated > 0} {
  report_parasitic_annotation -report_unannotated
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1

puts [format "flat_timing: %-5s setup wns %9.1f ps  tns %11.1f ps  hold wns %9.1f ps  tns %11.1f ps" \
  $::env(FLAT_CORNER) $setup_wns $setup_tns $hold_wns $hold_tns]
set failures 0
if {$unannotated > 0} {
  puts "flat_timing: FAIL $unannotated drivers without parasitics"
  incr failures
}
if {$setup_wns < 0} {
  puts "flat_timing: FAIL setup"
  incr failures
}
if {$hold_wns < 0} {
  puts "flat_timing: FAIL hold"
  incr failures
}
if {$failures > 0} {
  puts "flat_timing: FAIL $failures"
  exit 1
}
puts "flat_timing: PASS"
