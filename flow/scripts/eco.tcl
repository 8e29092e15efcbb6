# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set stage   [file rootname [file tail $::env(FLOW_OUTPUT)]]

# ============================================================================
# Routed parasitics
# ============================================================================

extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
write_spef $reports/${stage}_before.spef
foreach corner $::corners {
  read_spef -corner $corner $reports/${stage}_before.spef
}
report_stage ${stage}_before $reports/${stage}_before.rpt

# ============================================================================
# Repair
# ============================================================================

# Each instance's place and master, and each net's pins, so that the nets the repair touches
# can lose their wires and be routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -start_incremental

# A level's own edits, such as the top's clock balance against new tile views
if {[info exists ::env(FLOW_ECO_HOOK)]} { source $::env(FLOW_ECO_HOOK) }

# Ports named in FLOW_SETUP_LOW (the top's scan enable) are held low for the setup repair only.
set held {}
if {[info exists ::env(FLOW_SETUP_LOW)]} { set held [get_ports $::env(FLOW_SETUP_LOW)] }
if {[llength $held]} { set_case_analysis 0 $held }
# Rebuffering reads the global routes, which no longer match the detailed wires (RSZ-0074), so
# setup is repaired by sizing and threshold swaps only.
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap" -skip_last_gasp
if {[llength $held]} { unset_case_analysis $held }
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"

global_route -end_incremental
global_connect

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
check_antennas -report_file $reports/${stage}_antennas.rpt
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

write_db $::env(FLOW_OUTPUT)
