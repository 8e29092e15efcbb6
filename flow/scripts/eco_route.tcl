# ============================================================================
# eco_route.tcl : one routing attempt of an ECO, in a session of its own
# ============================================================================

# eco.tcl runs each attempt in a fresh session: a second detailed_route in the session of the
# first rejected the guides of nets that joined the route (DRT-0218), which the same guides
# passed in a fresh session. Inputs: ECO_ROUTE_IN (database), ECO_ROUTE_OPEN (the nets to
# route, a name a line), ECO_ROUTE_PASSES (a pass limit, or empty), ECO_ROUTE_DRC (the router's
# report), ECO_ROUTE_OUT (database). Nets in ECO_ROUTE_REOPEN (a name a line, may be absent)
# lose their wires and join the route, with new guides. ECO_ROUTE_NETS receives the nets named
# by the markers left, and the stage's routing layers come from FLOW_SIGNAL_LAYERS and
# FLOW_CLOCK_LAYERS.

source [file join [file dirname [info script]] route_frozen.tcl]

read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend names $line }
  }
  close $file
  return $names
}

# A name may come from a report that writes hierarchy and bus bits without the database's escapes.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set leaf [file tail $name]
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $escaped [string map {/ \\/} $name] [string map {/ \\/ [ \\[ ] \\]} $name] \
                         "[file dirname $name]/[string map {[ \\[ ] \\]} $leaf]"] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} break
    }
  }
  if {$net eq "NULL"} { error "eco_route: no net $name" }
  return $net
}

set open_nets {}
foreach name [read_names $::env(ECO_ROUTE_OPEN)] { lappend open_nets [find_net $block $name] }

# A net that joins the route loses its wires and is routed again globally; a pin taken off and
# put back marks it for the incremental global route.
set reopen {}
if {[info exists ::env(ECO_ROUTE_REOPEN)]} {
  foreach name [read_names $::env(ECO_ROUTE_REOPEN)] { lappend reopen [find_net $block $name] }
}
if {[llength $reopen]} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  global_route -start_incremental
  foreach net $reopen {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    if {$net ni $open_nets} { lappend open_nets $net }
    puts "eco_route: [$net getName] loses its wires and joins the route"
  }
  global_route -end_incremental
}

set locations [dict create]
foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }

# FLOW_ECO_HALO: the reach, in um, within which routed nets beside the open ones stay routed;
# a negative value freezes them all.
set halo [expr {[info exists ::env(FLOW_ECO_HALO)] ? $::env(FLOW_ECO_HALO) : 0.2}]
# ECO_ROUTE_BLOCKAGES (may be absent): boxes, a layer and four database units a line, where the
# router's own check found a routed net too close to a frozen one's corner (route_check.tcl). Each
# stands as an obstruction for this route only, to which the router keeps its spacing.
set blockages {}
if {[info exists ::env(ECO_ROUTE_BLOCKAGES)] && [file exists $::env(ECO_ROUTE_BLOCKAGES)]} {
  set tech [ord::get_db_tech]
  foreach line [read_names $::env(ECO_ROUTE_BLOCKAGES)] {
    if {[llength $line] != 5} { error "eco_route: unparsed blockage: $line" }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "eco_route: no layer $name" }
    lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  puts "eco_route: [llength $blockages] blockages at the check's markers"
}
frozen::freeze $block $open_nets $halo
set passes [expr {$::env(ECO_ROUTE_PASSES) eq "" ? {} : [list -droute_end_iter $::env(ECO_ROUTE_PASSES)]}]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$passes} message]
set log [utl::teeStringEnd]
frozen::thaw
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

set names [open $::env(ECO_ROUTE_NETS) w]
if {$failed} {
  # A pin without an access point (DRT-1231) names the nets to route in the next attempt.
  if {![string match *DRT-1231* $message]} { close $names; error $message }
  set found 0
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {\S+} $line] {
      set iterm [$block findITerm [string trim $word {.,:()}]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { puts $names [[$iterm getNet] getName]; incr found }
    }
  }
  close $names
  if {!$found} { error "eco_route: DRT-1231 names no pin of the block" }
  puts "eco_route: DRT-1231 on $found pins"
  exit 0
}

# Nets named by the markers left
set report [open $::env(ECO_ROUTE_DRC)]
set text [read $report]
close $report
set markers [regexp -all {violation type} $text]
foreach line [split $text \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} { puts $names $name }
  }
}
close $names
puts "eco_route: the route ends with $markers markers"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
    error "eco_route: $name moved in the route"
  }
}
if {$markers == 0} {
  check_antennas -report_file [file rootname $::env(ECO_ROUTE_DRC)]_antennas.rpt
  if {![design_is_routed]} { error "eco_route: the design has unrouted nets" }
}
write_db $::env(ECO_ROUTE_OUT)
