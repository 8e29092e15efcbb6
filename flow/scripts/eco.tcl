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
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} { lappend wired [$net getName] }
}

# ============================================================================
# Edits and repair
# ============================================================================

# FLOW_ECO_REPAIR = 0 leaves the timing repair to a later round (the top's clock rounds).
set repair [expr {![info exists ::env(FLOW_ECO_REPAIR)] || $::env(FLOW_ECO_REPAIR)}]

# Ports named in FLOW_SETUP_LOW (the top's scan enable) are held low for the setup repair only.
set held {}
if {[info exists ::env(FLOW_SETUP_LOW)]} { set held [get_ports $::env(FLOW_SETUP_LOW)] }

# Rebuffering reads the global routes, which no longer match the detailed wires (RSZ-0074), so
# setup is repaired by sizing and threshold swaps only.
set sequence [expr {[info exists ::env(FLOW_ECO_SEQUENCE)] ? $::env(FLOW_ECO_SEQUENCE) : "sizeup,vt_swap"}]
proc repair_setup {} {
  global held sequence
  if {[llength $held]} { set_case_analysis 0 $held }
  repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -sequence $sequence -skip_last_gasp
  if {[llength $held]} { unset_case_analysis $held }
}

set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -start_incremental

# A level's own edits, such as the top's clock balance or the tile's scan-input buffers
if {[info exists ::env(FLOW_ECO_HOOK)]} { source $::env(FLOW_ECO_HOOK) }

# Nets whose own wire sets a load's slew at some corner are split where FLOW_ECO_SPLIT_MARGIN
# (ps under the limit) is set (eco_slew_split.tcl). This comes first, while every net still has
# its routed parasitics: a net that repair_design has changed is timed without them (EST-0027),
# and a probe that split after it read 329 ps on a repair buffer's new net of 77 loads.
if {$repair && [info exists ::env(FLOW_ECO_SPLIT_MARGIN)]} {
  source [file join [file dirname [info script]] eco_slew_split.tcl]
}

# Slew, capacitance and fanout are repaired on the routed parasitics where FLOW_ECO_DESIGN = 1.
# FLOW_ECO_SLEW_MARGIN (percent, default 10) sets how far below the limit a pin's slew is held.
if {$repair && [info exists ::env(FLOW_ECO_DESIGN)] && $::env(FLOW_ECO_DESIGN)} {
  set slew_margin [expr {[info exists ::env(FLOW_ECO_SLEW_MARGIN)] ? $::env(FLOW_ECO_SLEW_MARGIN) : 10}]
  repair_design -slew_margin $slew_margin -cap_margin 10
}

if {$repair} {
  repair_setup

  # New nets have no parasitics until they are routed (EST-0027), so hold on them is repaired
  # with their wires left out, which errs on the safe side. FLOW_ECO_HOLD = 0 leaves hold as it
  # is, where it already passes with margin and new buffers would only add wires.
  if {![info exists ::env(FLOW_ECO_HOLD)] || $::env(FLOW_ECO_HOLD)} {
    repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
  }
}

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

# A threshold swap marks the cell's nets for the incremental global route, whose end took their
# wires, and the route then routed them again among frozen nets, which gave two corner-spacing
# markers (run 33a). A swap keeps the layout, so the wires of nets that no other edit touched
# are held aside over the end of the global route and put back after it.
# A sizing move that the repair tried and took back marks its nets too, though no cell changed
# (run 44's tile: u_bufmgr/_01393_ lost its wires so), so every wired net that no edit touched
# is held.
set held_wires {}
set touched_set [dict create]
foreach net $touched { dict set touched_set [$net getName] 1 }
foreach name $wired {
  if {[dict exists $touched_set $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  lappend held_wires [list $net $wire]
}
global_route -end_incremental
foreach entry $held_wires {
  lassign $entry net wire
  set other [$net getWire]
  if {$other ne "NULL"} { odb::dbWire_destroy $other }
  $wire attach $net
}
puts "eco: [llength $held_wires] wires of nets that no edit touched held over the global route"
global_connect

# Every net that the edits left alone keeps its wires: the route freezes them as they are.
set touched_names [lmap net $touched { $net getName }]
set lost {}
foreach name $wired {
  if {$name in $touched_names} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] eq "NULL"} { lappend lost $name }
}
if {[llength $lost]} { error "eco: [llength $lost] nets that no edit touched lost their wires: [lrange $lost 0 9]" }

# ============================================================================
# Detailed routing
# ============================================================================

# Only the nets that the edits touched are routed: every other routed net is frozen for the
# route (route_frozen.tcl) and gets its own wires back after it. Where an attempt ends with
# markers against a frozen net (a new pin beside its wire, say), that net loses its wires and
# joins the route in the next attempt; so does a net with a pin that the router found no access
# point for (DRT-1231). Early attempts stop after a few passes, since a marker against a frozen
# wire cannot be cleared by more of them. Nets beside the open ones are left routed as they are
# (route_frozen.tcl), and a route is taken only from the second attempt on, once the open nets'
# own wires mark their neighbourhood. Each attempt runs in a session of its own (eco_route.tcl).
set edited $reports/${stage}_edited.odb
write_db $edited
set open_names [lsort -unique [lmap net $touched { $net getName }]]

proc write_names {path names} {
  set file [open $path w]
  foreach name $names { puts $file $name }
  close $file
}
proc read_names {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not $names {}]
}

# FLOW_ECO_ROUTE_DIR names a folder where the route is left to route_attempts.tcl instead: the
# same attempts, then rounds of the router's own check around the routed nets (route_check.tcl),
# which see the corner-spacing markers against frozen nets that the router does not (the clean
# tile rebuild of run 44 had one such marker on a scan-input net after two clean attempts).
if {[info exists ::env(FLOW_ECO_ROUTE_DIR)]} {
  set dir $::env(FLOW_ECO_ROUTE_DIR)
  file mkdir $dir
  file copy -force $edited $dir/2_edit.odb
  write_names $dir/2_open_nets.txt $open_names
  foreach stale [glob -nocomplain $dir/3_*] { file delete -force $stale }
  set ::env(ECO_OUTPUT)  $dir
  set ::env(ECO_THREADS) [thread_count]
  set scripts [file dirname [info script]]
  exec tclsh [file join $scripts route_attempts.tcl] > $dir/3_route.log 2>@1
  puts [exec cat $dir/3_route_attempts.rpt]
  file copy -force $dir/3_route.odb $::env(FLOW_OUTPUT)
  puts "eco: [file tail $::env(FLOW_OUTPUT)] written; timing on its wires is reported by the final stage"
  # The stage is a script, not a procedure, so it ends the session here.
  exit
}

set input    $edited
set reopen   {}
set attempts 4
set routed   ""
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set output $reports/${stage}_route$attempt.odb
  file delete -force $output
  write_names $reports/${stage}_open.txt $open_names
  write_names $reports/${stage}_reopen.txt $reopen
  set ::env(ECO_ROUTE_IN)     $input
  set ::env(ECO_ROUTE_OUT)    $output
  set ::env(ECO_ROUTE_OPEN)   $reports/${stage}_open.txt
  set ::env(ECO_ROUTE_REOPEN) $reports/${stage}_reopen.txt
  set ::env(ECO_ROUTE_NETS)   $reports/${stage}_marker_nets.txt
  set ::env(ECO_ROUTE_DRC)    $reports/${stage}_drc.rpt
  set ::env(ECO_ROUTE_PASSES) [expr {$attempt == $attempts ? "" : 6}]
  exec openroad -no_init -no_splash -exit -threads [thread_count] -log $reports/${stage}_route$attempt.log \
    [file join [file dirname [info script]] eco_route.tcl] >@stdout 2>@stderr
  set named [read_names $reports/${stage}_marker_nets.txt]
  set open_names [lsort -unique [concat $open_names $reopen]]
  set reopen {}
  foreach name [lsort -unique $named] {
    if {$name ni $open_names} { lappend reopen $name }
  }
  if {![file exists $output]} {
    puts "eco: attempt $attempt stopped on pins without access points; [llength $reopen] nets join the route"
    continue
  }
  set markers [regexp -all {violation type} [exec cat $reports/${stage}_drc.rpt]]
  puts "eco: attempt $attempt ends with $markers markers; [llength $reopen] frozen nets join the route"
  # The first attempt sees only the pins of the open nets, so a clean route is taken from the
  # second on, which checks their wires against the nets beside them.
  if {$markers == 0 && $attempt >= 2} {
    set routed $output
    break
  }
  set input $output
}
if {$routed eq ""} { error "eco: markers remain after $attempts routing attempts" }
file copy -force $routed $::env(FLOW_OUTPUT)
puts "eco: [file tail $::env(FLOW_OUTPUT)] written; timing on its wires is reported by the final stage"
