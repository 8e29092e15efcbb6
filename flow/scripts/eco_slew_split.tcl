# ============================================================================
# eco_slew_split.tcl : nets whose wire sets a load's slew, split by location
# ============================================================================

# Sourced by eco.tcl after repair_design, with every corner of the session loaded and the
# routed parasitics read. repair_design on a routed database rebuffers from wire-load models
# (EST-0027) and sizes the driver, so a net whose own wire makes the slew at its far loads is
# left as it is. Run 48's tile: u_router/u_input_w/_0946_ (an INVx11 with 60 loads) gave 37 ps
# at its output and 322.6 ps at u_router/u_input_w/_1007_/A at FF (311 ps at SS), against the
# 320 ps Liberty limit; repair_design found the net and changed nothing.
#
# A net with a load over the limit less FLOW_ECO_SPLIT_MARGIN (ps) at any loaded corner is split
# by location into groups of at most FLOW_ECO_SPLIT_GROUP loads, each behind a buffer of its own
# at the group's centre (the top's fix stage does the same, cluster_fix.tcl). The new cells are
# legalized and their nets routed by eco.tcl with every other edit. Each split is written to
# the stage's log. A net of one load gets one buffer halfway between its driver and its load.

set split_margin [expr {double($::env(FLOW_ECO_SPLIT_MARGIN))}]
set split_limit  [expr {[info exists ::env(FLOW_ECO_SPLIT_LIMIT)] ? $::env(FLOW_ECO_SPLIT_LIMIT) : 320.0}]
set split_group  [expr {[info exists ::env(FLOW_ECO_SPLIT_GROUP)] ? $::env(FLOW_ECO_SPLIT_GROUP) : 30}]
set split_cell   [expr {[info exists ::env(FLOW_ECO_SPLIT_CELL)] ? $::env(FLOW_ECO_SPLIT_CELL) : "BUFx6f_ASAP7_75t_SL"}]
set split_dbu    [$block getDbUnitsPerMicron]

# The worst slew at a pin over the loaded corners and both edges, in ps
proc split_pin_slew {pin} {
  return [get_property $pin slew_max]
}

proc split_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "eco_slew_split: no instance pin for [get_full_name $pin]" }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# k-means on the pins' locations, started from the pins sorted along the longer side
proc split_groups {pins k} {
  set points [lmap pin $pins { concat [list $pin] [split_pin_location $pin] }]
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
      if {[llength $group] == 0} { error "eco_slew_split: an empty group in the split" }
      list [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / double([llength $group])}] \
           [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 2 }]] / double([llength $group])}]
    }]
  }
  return [list $groups $centres]
}

set split_nets {}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  set worst 0.0
  foreach pin $loads {
    set slew [split_pin_slew $pin]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $split_limit - $split_margin} continue
  lappend split_nets [list $net $loads $worst]
}
puts [format "eco_slew_split: %d nets with a load over %.1f ps" [llength $split_nets] [expr {$split_limit - $split_margin}]]

set split_index 0
foreach entry $split_nets {
  lassign $entry net loads worst
  set name [get_full_name $net]
  if {[llength $loads] == 1} {
    # One load: a buffer halfway along, between the driver's pin and the load's
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "eco_slew_split: $name has one load and no driving cell pin" }
    lassign [split_pin_location $driver] dx dy
    lassign [split_pin_location $loads] lx ly
    incr split_index
    set buffer eco_split_$split_index
    insert_buffer -buffer_cell $split_cell -load_pins $loads \
      -location [list [expr {($dx + $lx) / 2.0 / $split_dbu}] [expr {($dy + $ly) / 2.0 / $split_dbu}]] \
      -buffer_name $buffer -net_name eco_split_net_$split_index
    puts [format "eco_slew_split: %s, 1 load, worst %.1f ps: %s halfway along" $name $worst $buffer]
    continue
  }
  set k [expr {max(2, int(ceil([llength $loads] / double($split_group))))}]
  lassign [split_groups $loads $k] groups centres
  puts [format "eco_slew_split: %s, %d loads, worst %.1f ps, into %d groups" $name [llength $loads] $worst $k]
  for {set g 0} {$g < $k} {incr g} {
    set pins [lmap p [lindex $groups $g] { lindex $p 0 }]
    lassign [lindex $centres $g] cx cy
    incr split_index
    set buffer eco_split_$split_index
    # insert_buffer appends a number to the names given.
    insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins \
      -location [list [expr {$cx / $split_dbu}] [expr {$cy / $split_dbu}]] -buffer_name $buffer -net_name eco_split_net_$split_index
    puts [format "eco_slew_split:   %s (%s) at %.1f %.1f um drives %d loads" $buffer $split_cell \
            [expr {$cx / $split_dbu}] [expr {$cy / $split_dbu}] [llength $pins]]
  }
}
