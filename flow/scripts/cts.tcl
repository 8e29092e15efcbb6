# ============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock trees
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# The builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops. Their
# clock pins leave the net while the trees are built and join a leaf of the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# ============================================================================
# SRAM clocks
# ============================================================================

# Nets below a clock net, across the tree's buffers, that clock flops
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # dummy loads of the tree drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[clock_leaves $output] }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} { lappend leaves $net }
  return $leaves
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set point [driver_point $leaf]
    if {$point eq ""} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of [$root getName] for [[$pin getInst] getName]" }
  $pin connect $best
  puts [format "SRAM clock: %-32s on %-28s %.1f um from its buffer" \
    [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ============================================================================
# Spread leaves
# ============================================================================

# Some gated branches reach registers across the whole tile (the west input FIFO's entries span
# 120 um), and their far pins broke the 60 ps clock slew at the typical corner (run 04). Each leaf
# net of the trees whose sinks span more than FLOW_CLOCK_SPAN um is split in two along its long
# side, with a buffer at the centre of each half, until none does.
proc split_spread_clock_nets {limit master_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set added  0
  for {set pass 0} {$pass < 4} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      # Only leaf nets count, whose loads are registers, macros, clock gates and the tree's dummy
      # loads (an inverter or buffer that drives nothing, left where it is).
      set driver ""
      set sinks {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          if {[[$inst findITerm Y] getNet] ne "NULL"} { set leaf 0 }
          continue
        }
        lappend sinks $iterm
      }
      if {!$leaf || $driver eq "" || [llength $sinks] < 2} continue
      set points {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
      set xs [lmap p $points {lindex $p 1}]
      set ys [lmap p $points {lindex $p 2}]
      set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {max($width, $height) <= $limit * $dbu} continue
      set axis [expr {$width >= $height ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set name "clock_split_$added"
        if {[$block findInst $name] ne "NULL"} { error "split_spread_clock_nets: $name exists" }
        set inst [odb::dbInst_create $block $master $name]
        set out  [odb::dbNet_create $block "${name}_net"]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        set sx 0
        set sy 0
        foreach point $group {
          lassign $point iterm x y
          $iterm disconnect
          $iterm connect $out
          incr sx $x
          incr sy $y
        }
        $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $inst setPlacementStatus PLACED
        incr added
      }
      incr split
    }
    if {$split == 0} break
  }
  puts "split_spread_clock_nets: $added buffers added"
}

split_spread_clock_nets $::env(FLOW_CLOCK_SPAN) BUFx4_ASAP7_75t_L

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets now count from the registers' mean clock arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 4_cts_tree $::env(FLOW_REPORTS)/4_cts_tree.rpt

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

# ============================================================================
# Reports
# ============================================================================

report_clock_skew -digits 1
report_stage 4_cts $::env(FLOW_REPORTS)/4_cts.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORTS)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORTS)/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/4_cts_electrical.rpt

write_db $::env(FLOW_OUTPUT)
