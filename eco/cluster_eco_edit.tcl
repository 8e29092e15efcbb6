# ============================================================================
# cluster_eco_edit.tcl : egress pins moved north, pin paths checked
# ============================================================================

source flow/scripts/libraries.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set output $::env(ECO_OUTPUT)
file mkdir $output

# ============================================================================
# Cells of the top
# ============================================================================

# The budget of added and moved cells is counted on the routed top as it stands, without the
# tiles, taps, end caps and fill.
set top_cells 0
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] $master]
  if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
  incr top_cells
}
set cell_limit [expr {int(0.02 * $top_cells)}]
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend wired [$net getName] }
}
puts [format "eco: %d cells of the top, so at most %d added or moved" $top_cells $cell_limit]

# ============================================================================
# Egress pins
# ============================================================================

set egress {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} { lappend egress $bterm }
}
if {[llength $egress] == 0} { error "eco: no m_axis_* port" }

# Each port has one pin shape on the east edge, all on one layer at one pitch.
set shapes {}
foreach bterm $egress {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { error "eco: [$bterm getName] has [llength $bpins] pins" }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} { error "eco: [$bterm getName] has [llength $boxes] pin shapes" }
  set box [lindex $boxes 0]
  if {[$box xMax] != [$die xMax]} { error "eco: [$bterm getName] is not on the east edge" }
  lappend shapes [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[lindex $bpins 0] getPlacementStatus]]
}
set shapes [lsort -integer -index 3 $shapes]

set layer [lindex $shapes 0 1]
set pitch [expr {[lindex $shapes 1 3] - [lindex $shapes 0 3]}]
for {set i 1} {$i < [llength $shapes]} {incr i} {
  if {[lindex $shapes $i 1] ne $layer} { error "eco: egress pins on more than one layer" }
  if {[lindex $shapes $i 3] - [lindex $shapes [expr {$i - 1}] 3] != $pitch} { error "eco: egress pins not at one pitch" }
}

# The row moves north by whole tracks, so that its first pin lies on or above the line at two
# thirds of the die height; every pin keeps its layer, its place in the order and the pitch.
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] ne $layer} continue
  foreach y [$grid getGridY] { dict set tracks $y 1 }
}
set lowest [lindex $shapes 0]
set half   [expr {([lindex $lowest 5] - [lindex $lowest 3]) / 2}]
set centre [expr {[lindex $lowest 3] + $half}]
set third  [expr {[$die yMin] + 2 * [$die dy] / 3}]
set target ""
foreach y [lsort -integer [dict keys $tracks]] {
  if {$y - $half >= $third} { set target $y; break }
}
if {$target eq ""} { error "eco: no [$layer getName] track above the north third's edge" }
set shift [expr {$target - $centre}]
set top   [expr {[lindex $shapes end 5] + $shift}]
if {$top > [$die yMax]} { error "eco: the egress row does not fit in the north third" }

foreach bterm [$block getBTerms] {
  if {$bterm in $egress} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] == [$die xMax] && [$box yMax] >= $target - $half && [$box yMin] <= $top} {
        error "eco: [$bterm getName] lies in the egress row's new place"
      }
    }
  }
}

# The moved nets lose their wires. A pin taken off and put back marks the net for the
# incremental global route, as in the base's ECO routes.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set moved_nets {}
foreach entry $shapes {
  lassign $entry bterm layer x1 y1 x2 y2 status
  if {![dict exists $tracks [expr {($y1 + $y2) / 2 + $shift}]]} { error "eco: [$bterm getName] would leave its track" }
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
  $bpin setPlacementStatus $status

  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  lappend moved_nets $net
}
puts [format "eco: %d egress pins moved north by %.3f um on %s, from %.3f to %.3f um" [llength $shapes] \
  [expr {$shift / double($dbu)}] [$layer getName] [expr {($target - $half) / double($dbu)}] [expr {$top / double($dbu)}]]
write_db $output/1_pins.odb

# ============================================================================
# Pin paths at the ECO budgets
# ============================================================================

# Placement estimates stand in for the moved nets' wires, which are not routed yet. A path
# under the margin gets a stronger buffer at its pin, one drive step at a time.
set margin [expr {[info exists ::env(ECO_PIN_MARGIN)] ? $::env(ECO_PIN_MARGIN) : 25.0}]
set drives {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}

proc pin_paths {} {
  set paths {}
  foreach {name from to} {
    ingress_in   s_axis_* {}
    ingress_out  {}       s_axis_*
    egress_out   {}       m_axis_*
    egress_in    m_axis_* {}
  } {
    if {$from ne ""} {
      set ports [get_ports $from -filter "direction == input"]
      set path [find_timing_paths -from $ports -path_delay max -corner slow]
    } else {
      set ports [get_ports $to -filter "direction == output"]
      set path [find_timing_paths -to $ports -path_delay max -corner slow]
    }
    if {$path eq ""} { error "eco: no timed path for $name" }
    set slack [get_property $path slack]
    set port [expr {$from ne "" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    lappend paths [list $name [get_full_name $port] $slack]
  }
  return $paths
}

# Buffers in series from an input pin toward its register, each the only load of its net
proc port_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set iterms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $iterms] != 1} break
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set output [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set net [[lindex $output 0] getNet]
  }
  return $chain
}

proc port_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUFx* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

set resized {}
set sped    {}
set chained {}
set report [open $output/2_pin_paths.rpt w]
puts $report [format "%-6s %-12s %-20s %10s" round path port slack_ps]
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach path [pin_paths] {
    lassign $path name port slack
    puts $report [format "%-6d %-12s %-20s %10.1f" $round $name $port $slack]
    if {$slack < $margin} { lappend short $port }
  }
  flush $report
  if {[llength $short] == 0} break
  foreach port $short {
    # A pin that drives a chain of hold buffers loses most of its time in the chain, which a
    # stronger first buffer does not win back (run 51: s_axis_tdata[15], ten buffers, -65.6 ps
    # against -54.3 ps with the first at BUFx12f). Each buffer of the chain moves one threshold
    # step faster in place instead, and the fast corner's hold is checked below.
    set chain [port_chain $block $port]
    set faster {}
    foreach inst $chain {
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L)$} $name -> drive flavour]} continue
      lappend faster [list $inst ${drive}_ASAP7_75t_[dict get {R L L SL} $flavour]]
    }
    if {[llength $chain] > 1 && [llength $faster]} {
      foreach entry $faster {
        lassign $entry inst next
        $inst swapMaster [[ord::get_db] findMaster $next]
        if {$inst ni $resized} { lappend resized $inst }
        if {$inst ni $sped} { lappend sped $inst }
      }
      lappend chained $port
      puts $report "[llength $faster] buffers of the chain at $port one threshold step faster"
      continue
    }
    set inst [port_buffer $block $port]
    if {$inst eq ""} { error "eco: $port misses the margin and has no buffer of its own to size" }
    regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
    set next [lindex $drives [expr {[lsearch $drives $drive] + 1}]]
    if {$next eq ""} { error "eco: $port misses the margin with the strongest buffer" }
    set master [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
    $inst swapMaster $master
    if {$inst ni $resized} { lappend resized $inst }
    puts $report "resized [$inst getName] to [$master getName] for $port"
  }
  flush $report
}

# Faster chains give back hold time, which must stay above the margin at the fast corner.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
foreach port [lsort -unique $chained] {
  set path [find_timing_paths -from [get_ports $port] -path_delay min -corner fast]
  if {$path eq ""} { error "eco: no hold path from $port" }
  set slack [get_property $path slack]
  puts $report [format "hold   %-12s %-20s %10.1f" fast $port $slack]
  if {$slack < $hold_margin} { error "eco: $port holds only [format %.1f $slack] ps at the fast corner" }
}
close $report
puts [exec cat $output/2_pin_paths.rpt]

# ============================================================================
# Legal placement of resized buffers
# ============================================================================

# Fill gives way to larger buffers and comes back in the final stage. Every other cell is
# locked, so that the legalizer moves only the resized ones.
if {[llength $resized]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

set moved {}
dict for {name entry} $before {
  lassign $entry location orient master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: $name was removed" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    if {$inst ni $resized} { error "eco: $name moved, but was not resized" }
    lappend moved $inst
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} { incr added }
}

# ============================================================================
# Nets to route
# ============================================================================

set open $moved_nets
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $open} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend open $net
  }
}
global_route -end_incremental

# Every other net keeps its wires, or the route would lay them again among frozen ones.
set open_names [lmap net $open { $net getName }]
set lost 0
foreach name $wired {
  if {$name in $open_names} continue
  if {[[$block findNet $name] getWire] eq "NULL"} { incr lost }
}
if {$lost} { error "eco: $lost nets that the ECO left alone lost their wires" }

set names [open $output/2_open_nets.txt w]
foreach net $open { puts $names [$net getName] }
close $names

set edits [open $output/2_edits.rpt w]
puts $edits [format "%-22s %d" top_cells $top_cells]
puts $edits [format "%-22s %d" cell_limit $cell_limit]
puts $edits [format "%-22s %d" pins_moved [llength $moved_nets]]
puts $edits [format "%-22s %d" cells_added $added]
puts $edits [format "%-22s %d" cells_resized [llength $resized]]
puts $edits [format "%-22s %d" cells_moved [llength $moved]]
puts $edits [format "%-22s %d" nets_to_route [llength $open]]
foreach inst $resized {
  puts $edits [format "resized  %-30s %s -> %s" [$inst getName] \
    [[lindex [dict get $before [$inst getName]] 2] getName] [[$inst getMaster] getName]]
}
close $edits
puts [exec cat $output/2_edits.rpt]
if {$added + [llength $moved] > $cell_limit} { error "eco: more cells added or moved than the limit of $cell_limit" }

write_db $output/2_edit.odb
