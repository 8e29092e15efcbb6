# ============================================================================
# cluster_balance.tcl : top registers against the tiles' insertion delay
# ============================================================================

# A tile's registers see the clock at its pin plus the insertion delay of the tile's own tree,
# which its Liberty view gives as the clock tree path arcs of the clock pin.
proc tile_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { set start [string first "pin (\"$pin\")" $text] }
  if {$start < 0} { error "cluster_balance: $lib has no pin $pin" }
  set found {}
  foreach side {min max} {
    set at [string first "${side}_clock_tree_path" $text $start]
    if {$at < 0} { error "cluster_balance: $lib gives no ${side}_clock_tree_path for $pin" }
    if {![regexp {cell_rise\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([-0-9.e]+)} [string range $text $at end] -> value]} {
      error "cluster_balance: unparsed ${side}_clock_tree_path of $pin in $lib"
    }
    lappend found $value
  }
  return $found
}

proc read_tile_insertion {clocks} {
  global insertion
  set insertion [dict create]
  foreach clock $clocks {
    foreach corner {slow fast} {
      set lib $::env(FLOW_TILE_LIB_[string toupper $corner])
      dict set insertion $clock $corner [tile_insertion $lib $clock]
    }
    puts "cluster_balance: tile insertion of $clock (min max, ps): [dict get $insertion $clock]"
  }
}

# Tile clock pins of one clock
proc tile_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $clock]
    if {$iterm ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc pin_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  sta::time_sta_ui [dict get $times $clock $corner]
}

# {top_min top_max top_mean tile_min tile_max tile_mean} in ps at one corner. The parasitics
# in use are kept; without any, the placement estimate is made.
proc latencies {clock corner} {
  global insertion
  if {![info exists ::balance_parasitics]} { estimate_parasitics -placement }
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} { lappend top [sta::time_sta_ui [dict get $corners $corner]] }
  }
  lassign [dict get $insertion $clock $corner] early late
  set tile {}
  foreach iterm [tile_clock_pins $clock] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [pin_arrival $pin $name $corner]
    lappend tile [expr {$arrival + $early}] [expr {$arrival + $late}]
  }
  set top_mean  [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set tile_mean [expr {[tcl::mathop::+ {*}$tile] / [llength $tile]}]
  list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean \
       [tcl::mathfunc::min {*}$tile] [tcl::mathfunc::max {*}$tile] $tile_mean
}

proc report_latencies {clock} {
  foreach corner {slow fast} {
    lassign [latencies $clock $corner] top_min top_max top_mean tile_min tile_max tile_mean
    set skew [expr {max($top_max, $tile_max) - min($top_min, $tile_min)}]
    puts [format "cluster_balance: %-9s %-5s top %6.1f .. %6.1f (mean %6.1f)  tiles %6.1f .. %6.1f (mean %6.1f)  skew %6.1f ps" \
      $clock $corner $top_min $top_max $top_mean $tile_min $tile_max $tile_mean $skew]
  }
}

# ============================================================================
# Delay buffers at the root
# ============================================================================

# The root net feeds the trunk's first hop and the top's tree. Delay buffers stand between the
# root net and whichever side is early, and come off again from the side that is late.
proc side_loads {clock side} {
  set net [[ord::get_db_block] findNet ${clock}_root_net]
  if {$net eq "NULL"} { error "cluster_balance: no net ${clock}_root_net" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set trunk [string match ${clock}_trunk_* [[$iterm getInst] getName]]
    if {($side eq "trunk") == $trunk} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# The delay buffer fed by the root net on one side, if any
proc side_delay {clock side} {
  foreach pin [side_loads $clock $side] {
    set name [file dirname $pin]
    if {[string match ${clock}_delay_* $name]} { return $name }
  }
  return ""
}

# The buffer's loads go back on its input net.
proc remove_delay {name} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc gap {clock} {
  lassign [latencies $clock slow] - - top_mean - - tile_mean
  expr {$tile_mean - $top_mean}
}

proc balance_clock {clock cell {target 0.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {[gap $clock] - $target}]
  set step  20.0
  set count 0
  set added 0
  set removed 0
  while {abs($gap) > $step / 2 && $count < 40} {
    incr count
    set early [expr {$gap > 0 ? "top" : "trunk"}]
    set late  [expr {$gap > 0 ? "trunk" : "top"}]
    set delay [side_delay $clock $late]
    if {$delay ne ""} {
      remove_delay $delay
      incr removed
    } else {
      set loads [side_loads $clock $early]
      set anchor [$block findInst [file dirname [lindex $loads 0]]]
      lassign [$anchor getLocation] x y
      set index 1
      while {[$block findInst ${clock}_delay_$index] ne "NULL"} { incr index }
      set name ${clock}_delay_$index
      insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
    set new_gap [expr {[gap $clock] - $target}]
    set step [expr {abs($gap - $new_gap)}]
    set flipped [expr {($new_gap > 0) != ($gap > 0)}]
    set gap $new_gap
    if {$flipped} break
  }
  puts [format "cluster_balance: %-9s %d delay buffers added, %d removed, gap %.1f ps at the slow corner (target %.1f)" \
    $clock $added $removed [expr {$gap + $target}] $target]
}
