# ============================================================================
# cluster_eco_balance.tcl : clock balance of the routed top against the tiles
# ============================================================================

# Sourced by eco.tcl on the routed top, with the routed parasitics read. The tree stage balanced
# the top against the tile views on placement estimates; after routing, the flat skew was 151 ps
# on clk and 168 ps on ring_clk at SS (run 29), against 100 ps. The trunk's columns reached
# their tile pins up to 60 ps apart, and groups of top registers spread over 125 ps.
#
# Every register and tile is a sink of the clock's tree, with its arrival at the slow corner
# (mean of early and late, as the flat check takes it); a tile spans its pin's arrival plus the
# least and the most insertion delay of its view. Delay can only be added, so every sink is
# brought up to within the target window below the latest one. Walking down from the clock
# port, a chain of delay buffers goes in front of the highest tree pin under which every sink is
# early by at least one stage, and none would pass the latest sink.

source [file join [file dirname [info script]] cluster_balance.tcl]
set ::balance_parasitics 1

set ::balance_window [expr {[info exists ::env(FLOW_SKEW_WINDOW)] ? $::env(FLOW_SKEW_WINDOW) : 85.0}]
set ::balance_stage  [expr {[info exists ::env(FLOW_DELAY_STAGE)] ? $::env(FLOW_DELAY_STAGE) : 20.0}]
set ::balance_cell   BUFx2_ASAP7_75t_R

# The SDC gives tiles' pins no slew limit, which left tile pins over 320 ps (run 28).
set_max_transition 320 [current_design]

read_tile_insertion {clk ring_clk}

# Register clock pin -> arrival at the slow corner, in ps
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict set found [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return $found
}

# The tree below one load pin (an STA pin): {pin lo hi children}, where children are the nodes
# below a buffer, inverter or clock gate. A sink without an arrival (a stopped clock) is left out.
proc tree_node {pin clock registers} {
  global insertion
  set cell [get_cells -of_objects $pin]
  set master [sta::sta_to_db_master [get_lib_cells -of_objects $cell]]
  set name [get_full_name $pin]
  if {[$master isBlock]} {
    lassign [dict get $insertion $clock slow] early late
    set arrival [pin_arrival $pin $clock slow]
    return [list $pin [expr {$arrival + $early}] [expr {$arrival + $late}] {}]
  }
  set ref [$master getName]
  set through [expr {[regexp {^(BUF|INV)} $ref] || ([regexp {^ICG} $ref] && [get_property $pin lib_pin_name] eq "CLK")}]
  if {!$through} {
    if {![dict exists $registers $name]} { return {} }
    set arrival [dict get $registers $name]
    return [list $pin $arrival $arrival {}]
  }
  set children {}
  foreach out [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set child [tree_node $load $clock $registers]
      if {[llength $child]} { lappend children $child }
    }
  }
  if {![llength $children]} { return {} }
  set lo [tcl::mathfunc::min {*}[lmap child $children { lindex $child 1 }]]
  set hi [tcl::mathfunc::max {*}[lmap child $children { lindex $child 2 }]]
  return [list $pin $lo $hi $children]
}

# A chain of delay buffers in front of one load pin
proc insert_delay {pin stages} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set x     [expr {[$box xMin] / double($dbu)}]
  set y     [expr {[$box yMin] / double($dbu)}]
  # Each stage goes between the pin and the stage before it.
  # insert_buffer appends a number to the names given.
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay_net
  }
}

# Walks down the tree with the delay already added above each node.
proc place_delays {node added top low} {
  lassign $node iterm lo hi children
  set need [expr {$low - $lo - $added}]
  set room [expr {$top - $hi - $added}]
  set stages [expr {int(floor(min($need + 0.25 * $::balance_stage, $room) / $::balance_stage))}]
  if {$stages > 0} {
    insert_delay $iterm $stages
    set added [expr {$added + $stages * $::balance_stage}]
    lappend ::balance_log [format "%-60s %d stages  (%.1f .. %.1f ps, %.1f short)" [get_full_name $iterm] $stages $lo $hi \
      [expr {$low - $lo}]]
  }
  foreach child $children { place_delays $child $added $top $low }
}

foreach clock {clk ring_clk} {
  report_latencies $clock
  set registers [register_arrivals $clock]
  set roots {}
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach load [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction==input"] {
    set node [tree_node $load $clock $registers]
    if {[llength $node]} { lappend roots $node }
  }
  set lo  [tcl::mathfunc::min {*}[lmap node $roots { lindex $node 1 }]]
  set top [tcl::mathfunc::max {*}[lmap node $roots { lindex $node 2 }]]
  set low [expr {$top - $::balance_window}]
  puts [format "cluster_eco_balance: %-9s sinks %.1f .. %.1f ps at SS; every sink is brought to %.1f ps or later" \
    $clock $lo $top $low]
  set ::balance_log {}
  foreach node $roots { place_delays $node 0.0 $top $low }
  foreach line $::balance_log { puts "cluster_eco_balance: $clock $line" }
  puts "cluster_eco_balance: $clock [llength $::balance_log] delay chains"
}
