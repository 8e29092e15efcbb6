# ============================================================================
# flat_timing.tcl : setup, hold and slew of the whole cluster, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ============================================================================
# Annotation
# ============================================================================

# Every driven net must carry parasitics from a SPEF, or the figures below mean nothing. Outputs
# that drive no load, such as the tree's dummy loads, have no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  flat_fail "unparsed annotation report: $annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[catch {get_nets -of_objects [get_pins $name]} nets]} {
    lappend unannotated $name
    continue
  }
  if {[llength $nets] == 0} continue
  if {[llength [get_pins -of_objects $nets -filter "direction == input"]] > 0 ||
      [llength [get_ports -quiet -of_objects $nets]] > 0} {
    lappend unannotated $name
  }
}
puts "flat_timing: [llength $unannotated] unannotated drivers with loads, of $listed listed"
foreach name [lrange $unannotated 0 19] {
  puts "flat_timing: unannotated $name"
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

# ============================================================================
# Slew
# ============================================================================

# Every pin against its Liberty limit. Sign-off reads a tile through its timing view, whose
# pins carry no limit, so a slow edge from a long top wire into a tile is seen only here, at the
# tile's first cell behind the pin (run 40: 702 ps at SS at u_tile_0_3/hold6138/A).
set slew_count [sta::max_slew_violation_count]
puts [format "flat_timing: %-5s %d pins over their slew limit" $::env(FLAT_CORNER) $slew_count]
if {$slew_count > 0 && $slew_count <= 100} {
  report_check_types -max_slew -violators -digits 1
} elseif {$slew_count > 100} {
  puts "flat_timing: too many to list"
}

set failures 0
if {[llength $unannotated] > 0} {
  puts "flat_timing: FAIL [llength $unannotated] drivers without parasitics"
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
if {$slew_count > 0} {
  puts "flat_timing: FAIL slew"
  incr failures
}
if {$failures > 0} {
  puts "flat_timing: FAIL $failures"
  exit 1
}
puts "flat_timing: PASS"
