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

# Extraction rewrites every wire of the database it reads and drops the router's patches, and
# the reroute then found thousands of nets open (run 12). The input is extracted in a session
# of its own, so that this one keeps the wires as routed.
set spef $reports/${stage}_before.spef
exec openroad -no_init -no_splash -exit -log $reports/${stage}_extract.log << "
  read_db $::env(FLOW_INPUT)
  extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
  write_spef $spef
" 2>@1
foreach corner $::corners {
  read_spef -corner $corner $spef
}
report_stage ${stage}_before $reports/${stage}_before.rpt

# ============================================================================
# Database before the edits
# ============================================================================

# Threshold flavours of a cell share one layout, so a swap between them keeps the wires.
proc footprint {master} {
  regsub {_(R|L|SL)$} [$master getName] {} name
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getMaster]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# ============================================================================
# Edits and repair
# ============================================================================

set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -start_incremental

# A level's own edits, such as the top's clock balance or the tile's scan-input buffers
if {[info exists ::env(FLOW_ECO_HOOK)]} { source $::env(FLOW_ECO_HOOK) }

# Ports named in FLOW_SETUP_LOW (the top's scan enable) are held low for the setup repair only.
set held {}
if {[info exists ::env(FLOW_SETUP_LOW)]} { set held [get_ports $::env(FLOW_SETUP_LOW)] }
if {[llength $held]} { set_case_analysis 0 $held }
# Rebuffering reads the global routes, which no longer match the detailed wires (RSZ-0074), so
# setup is repaired by sizing and threshold swaps only.
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -sequence "sizeup,vt_swap" -skip_last_gasp
if {[llength $held]} { unset_case_analysis $held }

# New nets have no parasitics until they are routed (EST-0027), so hold on them is repaired
# with their wires left out, which errs on the safe side.
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

# ============================================================================
# Legal placement of new and resized cells
# ============================================================================

set added   {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend added $inst
    continue
  }
  set master [lindex [dict get $before_insts $name] 2]
  if {[footprint $master] ne [footprint [$inst getMaster]]} {
    lappend resized $inst
  } elseif {$master ne [$inst getMaster]} {
    lappend swapped $inst
  }
}

# Every other cell is locked, so that the legalizer moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || $inst in $resized} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  lassign [dict get $before_insts $name] location orient
  if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
  if {$inst ni $resized} { error "eco: [$inst getName] moved, but was neither added nor resized" }
  lappend moved $inst
}

# ============================================================================
# Nets to route again
# ============================================================================

set touched {}
foreach inst [concat $added $resized] {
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
set touched [lsort -unique $touched]
set rerouted {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend rerouted [$net getName]
  }
}

set edits [open $reports/${stage}_edits.rpt w]
puts $edits [format "%-22s %d" cells_added [llength $added]]
puts $edits [format "%-22s %d" cells_resized [llength $resized]]
puts $edits [format "%-22s %d" threshold_swaps [llength $swapped]]
puts $edits [format "%-22s %d" cells_moved [llength $moved]]
puts $edits [format "%-22s %d" nets_touched [llength $touched]]
puts $edits [format "%-22s %d" wires_destroyed [llength $rerouted]]
foreach inst $added {
  puts $edits [format "added    %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}
foreach inst $resized {
  set master [lindex [dict get $before_insts [$inst getName]] 2]
  puts $edits [format "resized  %-40s %s -> %s" [$inst getName] [$master getName] [[$inst getMaster] getName]]
}
foreach inst $swapped {
  set master [lindex [dict get $before_insts [$inst getName]] 2]
  puts $edits [format "swapped  %-40s %s -> %s" [$inst getName] [$master getName] [[$inst getMaster] getName]]
}
close $edits
puts [exec cat $reports/${stage}_edits.rpt]

global_route -end_incremental
global_connect

# ============================================================================
# Detailed routing
# ============================================================================

# The router can stop on a pin with no access point (DRT-1231) on a net that the repair did not
# touch. Such nets lose their wires as well, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {\S+} $line] {
      set iterm [$block findITerm [string trim $word {.,:()}]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend blocked [$iterm getNet] }
    }
  }
  if {[llength $blocked] == 0} { error "eco: DRT-1231 names no pin of the block" }
  foreach net [lsort -unique $blocked] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: [$net getName] loses its wires after DRT-1231"
  }
}

check_antennas -report_file $reports/${stage}_antennas.rpt
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
set markers [regexp -all {violation type} [exec cat $reports/${stage}_drc.rpt]]
if {$markers > 0} { error "eco: $markers DRC markers after the detailed route" }

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || $inst in $moved} continue
  if {[$inst getLocation] ne [lindex [dict get $before_insts $name] 0]} { error "eco: $name moved in the route" }
}

write_db $::env(FLOW_OUTPUT)

# ============================================================================
# Timing on the new wires
# ============================================================================

# Extraction follows the write, for the reason given above.
extract_parasitics -ext_model_file $::env(FLOW_KIT)/rcx_patterns.rules
write_spef $reports/${stage}.spef
foreach corner $::corners {
  read_spef -corner $corner $reports/${stage}.spef
}
report_stage $stage $reports/${stage}.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
