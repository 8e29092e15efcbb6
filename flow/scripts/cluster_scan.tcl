# ============================================================================
# cluster_scan.tcl : scan flops and chains of the cluster top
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

set block [ord::get_db_block]

# ============================================================================
# Replace and stitch
# ============================================================================

# Chain k of tile t runs through the tile's own scan ports as cluster chain 10t+k, and the top's
# flops are appended to the chains of their clock.
source [file join [file dirname [info script]] scan_replace.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Before stitching, each scan_out port was driven by a tile pin, and placement buffered that
# route across the die. The last top flop of the chain now drives it from elsewhere, so those
# buffers are removed, the port buffer aside, and repair_design buffers the new route.
set stale {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $net]
  set first 1
  while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    if {!$first} { lappend stale [[$driver getInst] getName] }
    set first 0
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
  }
}
puts "cluster_scan: [llength $stale] buffers removed from scan_out routes"
if {[llength $stale] > 0} {
  remove_buffers {*}$stale
}

# ============================================================================
# Scan enable tree
# ============================================================================

# The scan enable now reaches every flop and clock gate. Left to repair_design it becomes a
# chain of about 18 buffers along its Steiner tree, 1.7 ns long, so a tree is built here: a
# buffer for each small square of loads, then one for each large square of those buffers.
proc fanout_tree {net cell size prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set unit   [expr {$size * [$block getDbUnitsPerMicron]}]
  set bins   [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    dict lappend bins [list [expr {int($x / $unit)}] [expr {int($y / $unit)}]] $iterm
  }
  set count 0
  dict for {key iterms} $bins {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    incr count
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${count}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
  }
  puts [format "cluster_scan: %-24s %4d buffers over %5.1f um squares" $prefix $count $size]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads      [$enable_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
fanout_tree $enable_net BUFx12_ASAP7_75t_R 8.0 scan_enable_leaf
fanout_tree $enable_net BUFx12_ASAP7_75t_R 60.0 scan_enable_branch

# ============================================================================
# Legal placement and repair
# ============================================================================

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Outputs
# ============================================================================

set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} { incr flops }
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} { incr cells }
}
puts [format "cluster_scan: %d cells, %d scan flops" $cells $flops]

write_db      $::env(FLOW_OUTPUT)
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
