# ============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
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

# A clock gate whose registers spread across the tile gets a deep branch of its own, which
# arrived up to 190 ps after the free registers (run 13). Each gate is cloned until every
# clone's registers lie within FLOW_GATE_SPAN um.
clone_clock_gates $::env(FLOW_GATE_SPAN) 4
detailed_placement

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
report_register_arrivals slow
if {[info exists ::env(FLOW_TREE_ONLY)]} {
  write_db $::env(FLOW_OUTPUT)
  exit
}

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
# Registers that still capture too early for their paths get a later clock (useful_skew.tcl).
if {[info exists ::env(FLOW_USEFUL_SKEW)] && $::env(FLOW_USEFUL_SKEW) > 0} {
  source [file join [file dirname [info script]] useful_skew.tcl]
  if {[useful_skew $::env(FLOW_USEFUL_SKEW) 25 10 BUFx4_ASAP7_75t_L 12 3] > 0} {
    detailed_placement
    estimate_parasitics -placement
    report_register_arrivals slow
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
  }
}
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
