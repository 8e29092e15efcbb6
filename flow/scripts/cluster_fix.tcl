# ============================================================================
# cluster_fix.tcl : the last slew and hold misses of the routed top, by ECO
# ============================================================================

# Sign-off times one corner a session, and its port budgets count from the mean clock arrival
# at the registers of that corner. With both corners loaded, the flow's reference for the ring
# ports at the fast corner lay 25 ps later than sign-off's (scan_in[9]: flow +9.2 ps, sign-off
# -15.8 ps, run 36), so this stage loads the fast corner alone, as sign-off does, and the slow
# corner's setup is checked afterwards in a session of its own (cluster_fix_check.tcl).
#
# Edits, each written to the stage's report:
# - a net with a load over the slew limit less FIX_SLEW_MARGIN is split by location into
#   groups of at most FIX_GROUP loads, each behind a buffer of its own at the group's centre
#   (run 36: u_egress/net2281, 116 loads, 332 ps at FF under a BUFx10);
# - an endpoint under FIX_HOLD_MARGIN of hold slack whose worst path starts at an input port,
#   or which a clock of 5 ns or more captures, gets delay buffers in front of its pin, one at a
#   time, until it has the margin. Port paths into the tiles cannot be slowed at their start,
#   since the tiles are frozen, and their setup has most of a period to spare (scan_in[0]:
#   +651 ps at the slow corner in the flow).
# Every other cell stays where it is; new cells are legalized with the rest locked, and only
# the nets that the edits touched lose their wires; they and the nets that the port chains left
# unrouted (cluster_fix_ports.tcl) are listed for the route. Nothing is routed here.

source [file join [file dirname [info script]] libraries.tcl]
if {$corners ne "fast"} { error "fix: load the fast corner alone (FLOW_CORNERS=fast)" }
read_db $::env(FLOW_INPUT)
# The threshold swaps keep every wire, so the routed database's extraction stands for its wires.
# The SPEF is read ahead of the SDC: the SDC picks each port budget's reference pin (the
# register nearest the mean clock arrival) as it is read, on the parasitics loaded by then.
# Read the other way round, the flow's hold at scan_in[9] read +9.2 ps where sign-off reads
# -15.8 ps (run 36); read this way it reads -15.8 ps.
read_spef -corner fast $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set output  $::env(FIX_OUTPUT)
file mkdir $output
# The cells' Liberty limit, which sign-off holds every pin to
set slew_limit  [expr {[info exists ::env(FIX_SLEW_LIMIT)] ? $::env(FIX_SLEW_LIMIT) : 320.0}]
set slew_margin [expr {[info exists ::env(FIX_SLEW_MARGIN)] ? $::env(FIX_SLEW_MARGIN) : 20.0}]
set group_size  [expr {[info exists ::env(FIX_GROUP)] ? $::env(FIX_GROUP) : 40}]
set hold_margin [expr {[info exists ::env(FIX_HOLD_MARGIN)] ? $::env(FIX_HOLD_MARGIN) : 10.0}]
set hold_cell   [expr {[info exists ::env(FIX_HOLD_CELL)] ? $::env(FIX_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
set split_cell  [expr {[info exists ::env(FIX_SPLIT_CELL)] ? $::env(FIX_SPLIT_CELL) : "BUFx6f_ASAP7_75t_SL"}]
set max_rounds  6

set report [open $output/2_edits.rpt w]
proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "fix: $text"
}

# ============================================================================
# Database before the edits
# ============================================================================

set before [dict create]
set wired  {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getMaster]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    # nets of the port chains rebuilt ahead of this stage (cluster_fix_ports.tcl)
    lappend unrouted [$net getName]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ============================================================================
# Slew: nets split by location
# ============================================================================

# The worst slew at a pin, in ps
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "fix: no instance pin for [get_full_name $pin]" }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# k-means on the pins' locations, started from the pins sorted along the longer side
proc split_groups {pins k} {
  set points [lmap pin $pins { concat [list $pin] [pin_location $pin] }]
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set n [llength $points]
  set centres {}
  for {set g 0} {$g < $k} {incr g} {
    set p [lindex $points [expr {int(($g + 0.5) * $n / $k)}]]
    lappend centres [lrange $p 1 2]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lrepeat $k {}]
    foreach p $points {
      lassign $p pin x y
      set best 0
      set best_d Inf
      for {set g 0} {$g < $k} {incr g} {
        lassign [lindex $centres $g] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} { set best $g; set best_d $d }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set centres [lmap group $groups {
      if {[llength $group] == 0} { error "fix: an empty group in the split" }
      list [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / double([llength $group])}] \
           [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 2 }]] / double([llength $group])}]
    }]
  }
  return [list $groups $centres]
}

set split_nets {}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] < 2} continue
  set worst 0.0
  foreach pin $loads {
    if {[pin_slew $pin] > $worst} { set worst [pin_slew $pin] }
  }
  if {$worst <= $slew_limit - $slew_margin} continue
  lappend split_nets [list $net $loads $worst]
}

set added {}
set fix_index 0
foreach entry $split_nets {
  lassign $entry net loads worst
  set name [get_full_name $net]
  set k [expr {int(ceil([llength $loads] / double($group_size)))}]
  if {$k < 2} {
    error "fix: $name has [llength $loads] loads and a slew of [format %.1f $worst] ps: not a net to split"
  }
  lassign [split_groups $loads $k] groups centres
  note [format "split %s: %d loads, worst slew %.1f ps at the fast corner, into %d groups" $name [llength $loads] $worst $k]
  for {set g 0} {$g < $k} {incr g} {
    set pins [lmap p [lindex $groups $g] { lindex $p 0 }]
    lassign [lindex $centres $g] cx cy
    incr fix_index
    set buffer fix_split_$fix_index
    insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $buffer -net_name fix_split_net_$fix_index
    note [format "  %s (%s) at %.1f %.1f um drives %d loads" $buffer $split_cell [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $pins]]
  }
}

# ============================================================================
# Hold: delay buffers in front of port-path endpoints
# ============================================================================

# An endpoint is padded where its worst path starts at a port, or where it is captured by a
# clock of FIX_HOLD_SLOW_PERIOD (ps) or more, whose setup a few tens of ps cannot touch (the
# ring clock's 10 ns: the tiles' ring resets, run 38). Other register paths are listed only.
# Such an endpoint on a tile's pin takes FIX_HOLD_SLOW_MARGIN: the route of the port chains
# along the channel between the tile rows took 13 ps from the ring resets of u_tile_0_1 and
# u_tile_1_1, whose clock trunks run there (run 38b).
set slow_period [expr {[info exists ::env(FIX_HOLD_SLOW_PERIOD)] ? $::env(FIX_HOLD_SLOW_PERIOD) : 5000.0}]
set slow_margin [expr {[info exists ::env(FIX_HOLD_SLOW_MARGIN)] ? $::env(FIX_HOLD_SLOW_MARGIN) : 25.0}]
proc hold_short {margin} {
  global slow_period slow_margin
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max [expr {max($margin, $slow_margin)}]] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set name  [get_full_name $start]
    set port  [expr {[llength [get_ports -quiet $name]] > 0 && [llength [get_pins -quiet $name]] == 0}]
    set clock [get_property $path endpoint_clock]
    set slow  [expr {$clock ne "" && [get_property $clock period] >= $slow_period}]
    set tile  [[[[sta::sta_to_db_pin [get_pins [get_full_name $end]]] getInst] getMaster] isBlock]
    if {[get_property $path slack] >= ($slow && $tile ? $slow_margin : $margin)} continue
    lappend short [list [get_full_name $end] [get_property $path slack] [expr {$port || $slow}] $name]
  }
  return $short
}

for {set round 1} {1} {incr round} {
  set short [hold_short $hold_margin]
  set todo {}
  foreach entry $short {
    lassign $entry end slack from_port start
    if {!$from_port} {
      # A register path of the fast clock under the margin is listed once, and left as it is.
      if {$round == 1} {
        note [format "hold: %s %.1f ps from %s, a register path: left as it is" $end $slack $start]
      }
      continue
    }
    lappend todo $entry
  }
  if {[llength $todo] == 0} break
  if {$round > $max_rounds} { error "fix: hold still short after $max_rounds rounds at [llength $todo] endpoints" }
  foreach entry $todo {
    lassign $entry end slack from_port start
    incr fix_index
    set pin [get_pins $end]
    # The buffer goes beside the net's driver, or beside the endpoint's pin where a port drives
    # it; legalization finds it a site.
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set location [pin_location $driver]
    } else {
      set location [pin_location $pin]
    }
    set buffer fix_hold_$fix_index
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name $buffer -net_name fix_hold_net_$fix_index
    note [format "hold round %d: %s %.1f ps from %s: %s added" $round $end $slack $start $buffer]
  }
}

# ============================================================================
# Legal placement of the new cells
# ============================================================================

foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

dict for {name entry} $before {
  lassign $entry location orient master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "fix: $name was removed" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "fix: $name moved" }
  if {[$inst getMaster] ne $master} { error "fix: $name changed its cell" }
}

# ============================================================================
# Nets to route
# ============================================================================

set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend open $name
  }
}
foreach name $unrouted {
  if {$name ni $open} { lappend open $name }
}
global_route -end_incremental
global_connect

set lost {}
foreach name $wired {
  if {$name in $open} continue
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend lost $name }
}
if {[llength $lost]} { error "fix: [llength $lost] nets that no edit touched lost their wires: [lrange $lost 0 9]" }

note [format "cells added %d, nets to route %d" [llength $added] [llength $open]]
foreach inst $added {
  set loc [$inst getLocation]
  note [format "  %-16s %-22s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]]
}
close $report

set file [open $output/2_open_nets.txt w]
foreach name [lsort $open] { puts $file $name }
close $file
write_db $output/2_edit.odb
