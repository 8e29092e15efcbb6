# ============================================================================
# cluster_fix_ports.tcl : repeater chains of the far port paths, rebuilt
# ============================================================================

# The scan inputs enter on the west edge and run up to 580 um to the far tiles' pins. Placement's
# repair strung them over the tiles, where no repeater can stand, and they took 1.0 to 1.35 ps a
# micron at the slow corner (scan_in[35]: 542 ps over 535 um, run 36), which the flat timing of
# both levels missed by 31.9 ps: in the flat view the port budget counts from the mean clock
# arrival over every register, the tiles' included, which lies about 100 ps later than the top's
# registers alone (sign-off's hierarchical view gave the same path +73 ps).
#
# Here an input port whose only load, behind a chain of single-load buffers, is one tile pin,
# whose path misses FIX_PORT_SLACK (ps) of setup at the slow corner and runs over FIX_PORT_REACH
# (um), loses that chain. A new one runs along the channel between the tile rows and up the
# channel beside the tile, a repeater every FIX_PORT_STEP (um), where cells can stand. The
# slow corner is loaded alone, with the SPEF read ahead of the SDC, as sign-off reads them. The
# nets touched lose their wires; the fix stage that follows (cluster_fix.tcl) routes them with
# its own.

source [file join [file dirname [info script]] libraries.tcl]
if {$corners ne "slow"} { error "fix_ports: load the slow corner alone (FLOW_CORNERS=slow)" }
read_db $::env(FLOW_INPUT)
read_spef -corner slow $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_propagated_clock [all_clocks]
# The scan enable is low in the functional mode, where the 850 MHz budgets apply.
set_case_analysis 0 [get_ports scan_en]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output $::env(FIX_OUTPUT)
file mkdir $output

# FIX_PORTS = 0 leaves every chain as it is. Run 38c rebuilt twelve chains along the channel
# between the tile rows, where the clock trunk of the top's registers runs: its coupling took
# the trunk buffer wire3397 from 37 to 68 ps at SS, and the flat skew across the cluster from
# 84.5 to 106.0 ps (limit 100 ps), though the flat setup passed (+8.6 ps). The chains need a
# route of their own away from the trunks (the strips north and south of the tile rows) before
# the step is used again.
if {[info exists ::env(FIX_PORTS)] && !$::env(FIX_PORTS)} {
  set report [open $output/1_ports.rpt w]
  puts $report "no chain rebuilt (FIX_PORTS = 0)"
  close $report
  write_db $output/1_ports.odb
  exit
}
set slack_bound [expr {[info exists ::env(FIX_PORT_SLACK)] ? $::env(FIX_PORT_SLACK) : 150.0}]
set reach       [expr {[info exists ::env(FIX_PORT_REACH)] ? $::env(FIX_PORT_REACH) : 300.0}]
set step        [expr {[info exists ::env(FIX_PORT_STEP)] ? $::env(FIX_PORT_STEP) : 75.0}]
set cell        [expr {[info exists ::env(FIX_PORT_CELL)] ? $::env(FIX_PORT_CELL) : "BUFx12f_ASAP7_75t_SL"}]

set report [open $output/1_ports.rpt w]
proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "fix_ports: $text"
}

# ============================================================================
# Channels
# ============================================================================

# The tiles stand in two rows; the channel between them runs the die's width, and a channel
# between neighbours in a row runs up beside each tile.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tiles $inst }
}
set lows {}
set highs {}
foreach tile $tiles {
  set box [$tile getBBox]
  lappend lows [$box yMin]
  lappend highs [$box yMax]
}
set row_tops    [lsort -integer -unique $highs]
set row_bottoms [lsort -integer -unique $lows]
if {[llength $row_tops] != 2 || [llength $row_bottoms] != 2} { error "fix_ports: the tiles are not in two rows" }
set channel_y [expr {([lindex $row_tops 0] + [lindex $row_bottoms 1]) / 2}]
note [format "channel between the rows at y %.2f um" [expr {$channel_y / double($dbu)}]]

# The x of the channel west of a tile: halfway to its western neighbour, or to the die's edge
proc west_channel {tile} {
  global tiles block
  set box [$tile getBBox]
  set edge [[$block getDieArea] xMin]
  foreach other $tiles {
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} continue
    if {[$obox xMax] <= [$box xMin] && [$obox xMax] > $edge} { set edge [$obox xMax] }
  }
  return [expr {($edge + [$box xMin]) / 2}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Ports to rebuild
# ============================================================================

# The chain from a port: its buffers and the tile pin at its end, or empty where the port's net
# branches or ends elsewhere.
proc port_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set iterms [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $iterms] != 1} { return {} }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [list $chain $iterm] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
    lappend chain $inst
    set next ""
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { set next [$out getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return {} }
    set net $next
  }
}

set candidates {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set found [port_chain $bterm]
  if {$found eq ""} continue
  lassign $found chain pin
  set port [get_ports [$bterm getName]]
  set path [find_timing_paths -from $port -path_delay max]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  lassign [centre [$bterm getBBox]] px py
  lassign [centre [$pin getBBox]] tx ty
  set length [expr {(abs($px - $tx) + abs($py - $ty)) / double($dbu)}]
  if {$slack >= $slack_bound || $length <= $reach} continue
  lappend candidates [list $bterm $chain $pin $slack $length]
}
note [format "%d ports under %.0f ps of setup slack over %.0f um" [llength $candidates] $slack_bound $reach]

# ============================================================================
# New chains
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set index 0
set removed 0
set added 0
foreach entry $candidates {
  lassign $entry bterm chain pin slack length
  set name [$bterm getName]
  set port_net [$bterm getNet]
  set tile [$pin getInst]
  lassign [centre [$bterm getBBox]] px py
  lassign [centre [$pin getBBox]] tx ty
  set vx [west_channel $tile]
  if {$tx - $vx > 20 * $dbu} { error "fix_ports: $name reaches [$tile getName] away from its west edge" }

  # The tile pin moves onto the port's net, and the old chain goes with its nets.
  set pin_name "[$tile getName]/[[$pin getMTerm] getName]"
  set last_net [get_nets -of_objects [get_pins $pin_name]]
  disconnect_pin $last_net [get_pins $pin_name]
  connect_pin [get_nets [$port_net getName]] [get_pins $pin_name]
  set old_nets {}
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
    }
  }
  foreach inst $chain {
    delete_instance [get_cells [$inst getName]]
    incr removed
  }
  foreach net_name $old_nets {
    delete_net [get_nets $net_name]
  }
  set wire [$port_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }

  # The route: down or up to the channel between the rows, east along it, then up or down the
  # channel west of the tile to the pin's height.
  set corners_xy [list [list $px $py] [list $px $channel_y] [list $vx $channel_y] [list $vx $ty] [list $tx $ty]]
  set total 0.0
  for {set i 1} {$i < [llength $corners_xy]} {incr i} {
    lassign [lindex $corners_xy [expr {$i - 1}]] x1 y1
    lassign [lindex $corners_xy $i] x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  # Repeaters at 2 um from the port, then every step, the last at the pin's height in the channel
  set stops [list [expr {2.0 * $dbu}]]
  for {set d [expr {2.0 * $dbu + $step * $dbu}]} {$d < $total - ($tx - $vx) - 5.0 * $dbu} {set d [expr {$d + $step * $dbu}]} {
    lappend stops $d
  }
  set final_stop [expr {$total - ($tx - $vx)}]
  if {$final_stop - [lindex $stops end] > 10.0 * $dbu} { lappend stops $final_stop }
  set points {}
  foreach d $stops {
    set left $d
    for {set i 1} {$i < [llength $corners_xy]} {incr i} {
      lassign [lindex $corners_xy [expr {$i - 1}]] x1 y1
      lassign [lindex $corners_xy $i] x2 y2
      set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$left <= $span || $i == [llength $corners_xy] - 1} {
        set f [expr {$span > 0 ? min(1.0, $left / double($span)) : 0.0}]
        lappend points [list [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
        break
      }
      set left [expr {$left - $span}]
    }
  }

  # Inserted from the pin back to the port, each buffer driving the one after it
  set load [get_pins $pin_name]
  set names {}
  foreach point [lreverse $points] {
    incr index
    lassign $point x y
    set buffer fix_port_${index}_
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name fix_port_net_${index}_
    set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    lappend names [get_full_name $inst]
    set load [get_pins -of_objects $inst -filter "direction == input"]
    incr added
  }
  note [format "%s: %.1f ps at %s over %.0f um; %d buffers removed, %d repeaters over %.0f um" $name $slack \
    $pin_name $length [llength $chain] [llength $points] [expr {$total / double($dbu)}]]
}

# ============================================================================
# Legal placement
# ============================================================================

set new_insts {}
foreach inst [$block getInsts] {
  if {[string match fix_port_* [$inst getName]]} { lappend new_insts $inst }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental

note [format "cells removed %d, added %d" $removed $added]

# The new chains' timing on placement estimates, which stand in until they are routed
estimate_parasitics -placement
foreach entry $candidates {
  lassign $entry bterm chain pin slack length
  set path [find_timing_paths -from [get_ports [$bterm getName]] -path_delay max]
  note [format "  %-14s setup %7.1f ps before (routed), %7.1f ps after (placement estimate)" [$bterm getName] $slack \
    [get_property $path slack]]
}
close $report
write_db $output/1_ports.odb
