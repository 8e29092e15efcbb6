# ============================================================================
# flat_skew.tcl : clock skew over every flop of the cluster, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set limit 100.0

# ============================================================================
# Arrivals
# ============================================================================

# The arrival at a flop is the mean of its early and late rising-edge arrivals, so the OCV
# derates do not count as skew. SRAM clock pins are left out.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
set failures 0
foreach clock {clk ring_clk} {
  set arrivals {}
  set stopped  0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    # Flops behind a clock gate whose enable is tied off (the links off the cluster) see no edge.
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
      incr stopped
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} { flat_fail "no flop is clocked by $clock" }
  puts [format "flat_skew: %-5s %-9s %d flops timed, %d behind a stopped clock" $::env(FLAT_CORNER) $clock [llength $arrivals] $stopped]
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin

  # by level
  foreach level {top tile} {
    set times {}
    foreach entry $arrivals {
      set in_tile [string match u_tile_* [lindex $entry 1]]
      if {$in_tile == ($level eq "tile")} { lappend times [lindex $entry 0] }
    }
    if {[llength $times] == 0} { flat_fail "no $level flop is clocked by $clock" }
    puts [format "flat_skew: %-5s %-9s %-4s %6d flops  %7.1f .. %7.1f ps  mean %7.1f ps" $::env(FLAT_CORNER) \
      $clock $level [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  set skew [expr {$last - $first}]
  puts [format "flat_skew: %-5s %-9s earliest %7.1f ps at %s" $::env(FLAT_CORNER) $clock $first $first_pin]
  puts [format "flat_skew: %-5s %-9s latest   %7.1f ps at %s" $::env(FLAT_CORNER) $clock $last $last_pin]
  set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "flat_skew: %-5s %-9s skew %6.1f ps, limit %.0f ps  %s" $::env(FLAT_CORNER) $clock $skew $limit $verdict]
}
if {$failures > 0} {
  puts "flat_skew: FAIL $failures"
  exit 1
}
puts "flat_skew: PASS"
