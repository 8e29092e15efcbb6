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

# ============================================================================
# Reset pins through the synchronizers' clears
# ============================================================================

# The timer leaves preset and clear arcs out unless told, so the constraints' bound on each reset
# pin stops at its synchronizer's clear pins. Through the clear, the pin also resets the root and
# the handshake port registers, and that bound is held here with the arcs on.
set sta_preset_clear_arcs_enabled 1
set reset_ports     {s_axis_tready m_axis_tvalid ring_cmd_ready ring_rsp_valid}
set reset_found     {}
set reset_wns       1e30
set reset_endpoints 0
foreach path [find_timing_paths -from [get_ports {rst_n ring_rst_n}] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path pin]]
  set slack    [sta::time_sta_ui [$path slack]]
  incr reset_endpoints
  if {$slack < $reset_wns} { set reset_wns $slack }
  foreach port $reset_ports {
    if {[string match "*/$port*/D" $endpoint]} { lappend reset_found $port }
  }
  puts [format "flat_timing: reset %-60s %8.1f ps" $endpoint $slack]
}
set reset_missing [lmap port $reset_ports { expr {$port in $reset_found ? [continue] : $port} }]
puts [format "flat_timing: %-5s reset pins to %d endpoints through the clears, wns %.1f ps" \
  $::env(FLAT_CORNER) $reset_endpoints $reset_wns]

set failures 0
if {[llength $reset_missing] > 0} {
  puts "flat_timing: FAIL reset path to [join $reset_missing {, }] not found"
  incr failures
}
if {$reset_wns < 0} {
  puts "flat_timing: FAIL reset"
  incr failures
}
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
