# ============================================================================
# cluster_cts.tcl : clock trunks to the tiles and the top's tree
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
# A tile's timing view gives its pins no slew limit, which left its scan inputs and scan enable
# over 320 ps at the slow corner while repair_design saw nothing (run 28); the design-wide
# limit covers them.
set_max_transition 320 [current_design]
source $::env(FLOW_KIT)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# The platform estimates clock wires at 51 ohm/um, and the trunks run on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ============================================================================
# Tile clock pins
# ============================================================================

# The tiles are clocked by the trunks built below, so the tree builder sees the top's own
# registers only. Each tile pin is taken off its clock net here and joined to a trunk later.
set clocks {clk ring_clk}
set tile_pins [dict create]
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend tile_pins $clock $iterm
    }
  }
  foreach iterm [dict get $tile_pins $clock] {
    $iterm disconnect
  }
  puts [format "cluster_cts: %-9s %d tile pins" $clock [llength [dict get $tile_pins $clock]]]
}

# ============================================================================
# Tree of the top's registers
# ============================================================================

# Dummy loads are left out: the post-route balance works on the routed tree, and run 29 kept
# 157 cells that drove nothing.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# ============================================================================
# Late registers
# ============================================================================

# The tree builder can hang a few registers on a leaf far away, whose long net its repair then
# buffers (80 to 100 ps late). Each top register more than 30 ps after its clock's mean is moved
# to the nearest leaf net behind the same clock gate whose registers sit near the mean, and the
# buffers left without loads are removed. A register more than the reach away from that leaf's
# buffer would leave the leaf long (486 ps of slew on ring_clk after routing, run 26), so the
# late registers of one square join a buffer of their own beside them, fed from the leaf
# buffer's input net, and arrive about one wire later than the leaf's registers.
set leaf_reach   [um 25.0]
set leaf_square  [um 30.0]
set local_master [$db findMaster BUFx8_ASAP7_75t_R]

proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# A buffer of its own stands beside its registers, so its input wire can be long: run 29's
# clock_near_55 and clock_near_56 stood 220 um from the driver of their feed and saw 438 ps of
# slew when routed. Repeaters every 90 um, as on the trunks, carry the feed to it.
set feed_step  [um 90.0]
set feed_count 0
proc feed_chain {feed x y} {
  global block local_master feed_step feed_count
  set driver [net_driver $feed]
  if {$driver eq "NULL"} { return $feed }
  lassign [$driver getAvgXY] - from_x from_y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set hops [expr {int(ceil($distance / double($feed_step)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    incr feed_count
    set repeater [odb::dbInst_create $block $local_master clock_feed_$feed_count]
    $repeater setLocation [expr {round($from_x + ($x - $from_x) * $hop / double($hops))}] \
                          [expr {round($from_y + ($y - $from_y) * $hop / double($hops))}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_feed_${feed_count}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $output
    set feed $output
  }
  return $feed
}

set ::clock_tree_built 1
estimate_parasitics -placement
set emptied [dict create]
set local_buffers 0
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set leaves [dict create]
  set late   {}
  dict for {pin corners} $pins {
    set time  [sta::time_sta_ui [dict get $corners slow]]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$time > $mean + 30.0} {
      lappend late $iterm
    } elseif {abs($time - $mean) < 15.0} {
      dict set leaves [tree_source $net] $net 1
    }
  }

  set near   0
  set groups [dict create]
  foreach iterm $late {
    set source [tree_source [$iterm getNet]]
    if {![dict exists $leaves $source]} continue
    lassign [$iterm getAvgXY] - x y
    set best     NULL
    set distance 1e18
    foreach net [dict keys [dict get $leaves $source]] {
      lassign [[net_driver $net] getAvgXY] - leaf_x leaf_y
      set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$here < $distance} {
        set best     $net
        set distance $here
      }
    }
    dict set emptied [[$iterm getNet] getName] 1
    $iterm disconnect
    if {$distance <= $leaf_reach} {
      $iterm connect $best
      incr near
    } else {
      dict lappend groups [list [$best getName] [expr {$x / $leaf_square}] [expr {$y / $leaf_square}]] $iterm
    }
  }

  # one buffer a square, beside its registers
  dict for {key iterms} $groups {
    set leaf   [$block findNet [lindex $key 0]]
    set driver [net_driver $leaf]
    set feed   $leaf
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    incr local_buffers
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set buffer [odb::dbInst_create $block $local_master ${clock}_local_$local_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${clock}_local_${local_buffers}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [feed_chain $feed $x $y]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
  }
  puts [format "cluster_cts: %-9s mean %.1f ps, %d late registers, %d moved to a near leaf, %d behind %d buffers of their own" \
    $clock $mean [llength $late] $near [llength [concat {*}[dict values $groups]]] [dict size $groups]]
}

foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst   [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ============================================================================
# Long leaves
# ============================================================================

# The tree builder also stands some leaf buffers 45 to 80 um from all or part of their
# registers, in the channel beside them, which gave 63 register clock pins over 60 ps of slew
# at the typical corner (run 28, placement parasitics). Each register or clock gate more than
# the reach from the buffer that drives it joins, with the others of its square, a buffer of
# its own beside them, fed from that buffer's input net, so that it keeps the same number of
# stages.
set long_groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[string match *_local_* [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} continue
    dict lappend long_groups [list [$inst getName] [expr {$x / $leaf_square}] [expr {$y / $leaf_square}]] $iterm
  }
}
set long_buffers 0
dict for {key iterms} $long_groups {
  set feed [[[$block findInst [lindex $key 0]] findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  incr long_buffers
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set buffer [odb::dbInst_create $block $local_master clock_near_$long_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_near_${long_buffers}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [feed_chain $feed $x $y]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}
puts [format "cluster_cts: %d clock pins far from their leaf buffer, behind %d buffers of their own, %d feed repeaters" \
  [llength [concat {*}[dict values $long_groups]]] $long_buffers $feed_count]

# leaf buffers whose registers all moved
source [file join [file dirname [info script]] idle_buffers.tcl]
puts "cluster_cts: buffers without loads removed after the tree: [remove_idle_buffers $block]"

# ============================================================================
# Trunks
# ============================================================================

# Each trunk starts at a root buffer beside the clock pin, runs east along the horizontal
# channel to the middle of the tile columns and splits there into an H whose leaves stand in
# the vertical channels (the west strip for column 0). A leaf drives the clock pins of the two
# tiles of its column, up and down the channel.
set trunk_cell   [$db findMaster BUFx12_ASAP7_75t_R]
set trunk_step   90.0
set leaf_inset   3.0

set half_height [expr {[[$block getDieArea] yMax] / 2}]
set north_bottom {}
set south_top    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $half_height} { lappend north_bottom [$box yMin] } else { lappend south_top [$box yMax] }
}
set north_bottom [tcl::mathfunc::min {*}$north_bottom]
set south_top    [tcl::mathfunc::max {*}$south_top]
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
puts [format "cluster_cts: horizontal channel centre at y %.2f um" $channel_y]

proc trunk_buffer {name x y input} {
  global block trunk_cell
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setLocation [um $x] [um [expr {$y - 0.135}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# One node of the H over a list of columns, each {x iterms}. A node over one column is its leaf.
proc trunk_node {clock columns from_x input level} {
  global channel_y leaf_inset trunk_step
  set xs [lmap column $columns { lindex $column 0 }]
  set x  [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  if {[llength $columns] == 1} { set x [expr {$x - $leaf_inset}] }

  # repeaters along a hop longer than the step
  set hops [expr {max(1, int(ceil(abs($x - $from_x) / $trunk_step)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set at [expr {$from_x + ($x - $from_x) * $hop / double($hops)}]
    set input [trunk_buffer ${clock}_trunk_${level}_[format %.0f $x]_$hop $at $channel_y $input]
  }
  set output [trunk_buffer ${clock}_trunk_${level}_[format %.0f $x] $x $channel_y $input]

  # A leaf stood 57 um from each of its two tile pins, which then saw more than 60 ps of slew
  # at the typical corner (run 28): each pin gets a buffer of its own in the channel beside it.
  if {[llength $columns] == 1} {
    set pin 0
    foreach iterm [lindex $columns 0 1] {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
      set pin_net [trunk_buffer ${clock}_trunk_${level}_[format %.0f $x]_pin[incr pin] $x $pin_y $output]
      $iterm connect $pin_net
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  trunk_node $clock [lrange $columns 0 [expr {$half - 1}]] $x $output [expr {$level + 1}]
  trunk_node $clock [lrange $columns $half end] $x $output [expr {$level + 1}]
}

# The port net keeps only a root buffer, which feeds the trunk and the top's tree.
foreach clock $clocks {
  set port     [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set root_x   [expr {[$port_box xMax] / double($dbu) + 1.0}]
  set root_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

  set loads [$port_net getITerms]
  foreach iterm $loads { $iterm disconnect }
  set root_net [trunk_buffer ${clock}_root $root_x $root_y $port_net]
  foreach iterm $loads { $iterm connect $root_net }

  set columns [dict create]
  foreach iterm [dict get $tile_pins $clock] {
    set box [$iterm getBBox]
    dict lappend columns [expr {[$box xMin] / double($dbu)}] $iterm
  }
  set columns [lsort -real -index 0 [lmap {x iterms} $columns { list $x $iterms }]]
  trunk_node $clock $columns $root_x $root_net 0
}

# ============================================================================
# Balance
# ============================================================================

source [file join [file dirname [info script]] cluster_balance.tcl]
set ::clock_tree_built 1
read_tile_insertion $clocks
# The placement estimate puts the top's registers later and the tile pins earlier than the
# routed parasitics do (run 29 at SS: top registers 30.6 ps earlier when routed, tile clock pins
# 25.4 ps later on clk; 25.6 and 20.6 ps earlier on ring_clk). Each clock is therefore balanced
# to the gap between the tiles' and the top's mean that leaves them equal once routed.
set balance_target [dict create clk -56.0 ring_clk -5.0]
foreach clock $clocks {
  report_latencies $clock
  balance_clock $clock BUFx4_ASAP7_75t_R [dict get $balance_target $clock]
}

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
estimate_parasitics -placement
foreach clock $clocks {
  report_latencies $clock
}
write_db [file rootname $::env(FLOW_OUTPUT)]_tree.odb

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup is repaired as in the functional mode, where the scan enable is held low: it crosses
# the die in about 800 ps at the slow corner and is timed at 10 ns in the shift mode. Hold is
# repaired with the enable free, so that shift paths are covered too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
puts "cluster_cts: buffers without loads removed after repair: [remove_idle_buffers $block]"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

foreach clock $clocks {
  report_latencies $clock
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} { incr cells }
}
puts [format "cluster_cts: cells %d" $cells]
proc report_slacks {mode} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cluster_cts: %-5s %-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slacks free
set_case_analysis 0 [get_ports scan_en]
report_slacks func
set reports [file rootname $::env(FLOW_OUTPUT)]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_hold.rpt

write_db $::env(FLOW_OUTPUT)
