# ============================================================================
# clock_gates.tcl : clock-gate cloning and register arrivals
# ============================================================================

# Sinks of a net: the loads that are not the tree's own buffers or inverters.
proc clock_gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# Splits a list of {iterm x y} along its longer side until each group spans at most limit
# (database units) or holds fewer than 2 * least sinks.
proc clock_gate_groups {points limit least} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $points] < 2 * $least} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [clock_gate_groups [lrange $points 0 [expr {$half - 1}]] $limit $least] \
                 [clock_gate_groups [lrange $points $half end] $limit $least]]
}

# Each clock gate whose registers span more than span_um is cloned, one clone for each group
# of its registers, placed at the group's centre, with the same clock, enable and test enable.
# The tree builder then sees small gated branches instead of one that crosses the tile.
proc clone_clock_gates {span_um least} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {round($span_um * $dbu)}]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gclk [$inst findITerm GCLK]
    set net  [$gclk getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [clock_gate_sinks $net] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if {[llength $points] < 2} continue
    set groups [clock_gate_groups $points $limit $least]
    if {[llength $groups] < 2} continue
    incr gates
    # The first group stays on the original gate, which moves to its centre.
    set index 0
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      if {$index == 0} {
        $inst setLocation $cx $cy
        incr index
        continue
      }
      set name "[$inst getName]_clone$index"
      if {[$block findInst $name] ne "NULL"} { error "clone_clock_gates: $name exists" }
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source eq "NULL"} { error "clone_clock_gates: [$inst getName]/$pin is open" }
        [$clone findITerm $pin] connect $source
      }
      set out [odb::dbNet_create $block "${name}_gclk"]
      $out setSigType CLOCK
      [$clone findITerm GCLK] connect $out
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $out
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
      incr index
    }
  }
  puts "clone_clock_gates: $gates gates spanning more than $span_um um, $clones clones added"
}

# True when a clock gate lies between the register and the root, across the tree's buffers.
proc clock_gated {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    if {![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# Clock arrival at the registers of each clock at one corner: spread of all, of gated and of
# free registers, each with its range.
proc report_register_arrivals {corner} {
  foreach clock [all_clocks] {
    set all {}
    set gated {}
    set free {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
      set cell [[$pin instance] cell]
      if {[string match fakeram* [get_name $cell]]} continue
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || abs($late) > 1e6} continue
      set value [expr {$late * 1.0}]
      lappend all $value
      if {[clock_gated [sta::sta_to_db_inst [$pin instance]]]} {
        lappend gated $value
      } else {
        lappend free $value
      }
    }
    foreach {kind times} [list all $all gated $gated free $free] {
      if {[llength $times] == 0} continue
      puts [format "arrivals: %-5s %-9s %-5s %5d registers %7.1f .. %7.1f ps  spread %6.1f ps" $corner \
        [get_name $clock] $kind [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
}
