# ============================================================================
# route_attempts.tcl : detailed route of an ECO's nets, frozen neighbours
# ============================================================================

# Each attempt is one session of the base's flow/scripts/eco_route.tcl: every routed net but the
# open ones is frozen, and nets named by markers or by pins without access points lose their
# wires and join the next attempt. A route is taken only from the second attempt on, once the
# open nets' own wires are checked against their neighbours.
set output   $::env(ECO_OUTPUT)
set threads  $::env(ECO_THREADS)
set attempts [expr {[info exists ::env(ECO_ATTEMPTS)] ? $::env(ECO_ATTEMPTS) : 4}]
set passes   [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 6}]

proc read_names {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not $names {}]
}
proc write_names {path names} {
  set file [open $path w]
  foreach name $names { puts $file $name }
  close $file
}

set open_names [read_names $output/2_open_nets.txt]
if {[llength $open_names] == 0} { error "eco_route: no net to route" }

set input  $output/2_edit.odb
set reopen {}
set routed ""
set log [open $output/3_route_attempts.rpt w]
puts $log [format "%-8s %-6s %-8s %-8s %s" attempt nets markers reopened result]

# The attempts' route is kept with a key of the edit that it routed (the database and the open
# nets). When only the marker pairs below change, the same edit's route is taken again as it
# was, and only the pairs are routed.
set key [exec sha256sum $output/2_edit.odb $output/2_open_nets.txt]
set halo_key [expr {[info exists ::env(FLOW_ECO_HALO)] ? $::env(FLOW_ECO_HALO) : 0.2}]
set key "[join [lmap {sum name} $key { set sum }] " "] halo $halo_key"
if {[file exists $output/3_attempts.key] && [file exists $output/3_attempts.odb] &&
    [string trim [exec cat $output/3_attempts.key]] eq $key} {
  set routed $output/3_attempts.odb
  set open_names [read_names $output/3_attempts_nets.txt]
  puts $log [format "%-8s %-6d %-8s %-8s %s" kept [llength $open_names] - - "the same edit's route"]
  set attempts 0
}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set result $output/3_route$attempt.odb
  file delete -force $result
  write_names $output/3_open.txt $open_names
  write_names $output/3_reopen.txt $reopen
  set ::env(ECO_ROUTE_IN)     $input
  set ::env(ECO_ROUTE_OUT)    $result
  set ::env(ECO_ROUTE_OPEN)   $output/3_open.txt
  set ::env(ECO_ROUTE_REOPEN) $output/3_reopen.txt
  set ::env(ECO_ROUTE_NETS)   $output/3_marker_nets.txt
  set ::env(ECO_ROUTE_DRC)    $output/3_route$attempt.drc
  set ::env(ECO_ROUTE_PASSES) [expr {$attempt == $attempts ? "" : $passes}]
  exec openroad -no_init -no_splash -exit -threads $threads -log $output/3_route$attempt.log \
    flow/scripts/eco_route.tcl >@stdout 2>@stderr

  set routed_nets [expr {[llength $open_names] + [llength $reopen]}]
  set open_names [lsort -unique [concat $open_names $reopen]]
  set reopen {}
  foreach name [lsort -unique [read_names $output/3_marker_nets.txt]] {
    if {$name ni $open_names} { lappend reopen $name }
  }
  if {![file exists $result]} {
    puts $log [format "%-8d %-6d %-8s %-8d %s" $attempt $routed_nets - [llength $reopen] "pins without access points"]
    continue
  }
  set markers [regexp -all {violation type} [exec cat $output/3_route$attempt.drc]]
  set taken [expr {$markers == 0 && $attempt >= 2}]
  puts $log [format "%-8d %-6d %-8d %-8d %s" $attempt $routed_nets $markers [llength $reopen] [expr {$taken ? "taken" : "again"}]]
  flush $log
  if {$taken} {
    set routed $result
    break
  }
  set input $result
}
if {$routed eq ""} {
  close $log
  error "eco_route: markers remain after $attempts attempts"
}
if {$routed ne "$output/3_attempts.odb"} {
  file copy -force $routed $output/3_attempts.odb
  write_names $output/3_attempts_nets.txt $open_names
  write_names $output/3_attempts.key [list $key]
}

# The router does not hold its wires to corner spacing against frozen nets (runs 31 and 35), and
# only sign-off's routing check sees those markers. ECO_MARKERS lists the pairs that it named on
# an earlier route of the same base, a pair a line: the ECO's net, then the frozen net beside it.
# Both are routed once more with every other net frozen, the frozen one without its old wires.
set pairs {}
if {[info exists ::env(ECO_MARKERS)]} {
  foreach line [read_names $::env(ECO_MARKERS)] {
    if {[string match #* $line]} continue
    if {[llength $line] != 2} { error "eco_route: unparsed marker pair: $line" }
    lappend pairs $line
  }
}
if {[llength $pairs]} {
  set result $output/3_route_markers.odb
  file delete -force $result
  write_names $output/3_open.txt [lsort -unique [lmap pair $pairs { lindex $pair 0 }]]
  write_names $output/3_reopen.txt [lsort -unique [lmap pair $pairs { lindex $pair 1 }]]
  set ::env(ECO_ROUTE_IN)     $routed
  set ::env(ECO_ROUTE_OUT)    $result
  set ::env(ECO_ROUTE_OPEN)   $output/3_open.txt
  set ::env(ECO_ROUTE_REOPEN) $output/3_reopen.txt
  set ::env(ECO_ROUTE_NETS)   $output/3_marker_nets.txt
  set ::env(ECO_ROUTE_DRC)    $output/3_route_markers.drc
  set ::env(ECO_ROUTE_PASSES) ""
  exec openroad -no_init -no_splash -exit -threads $threads -log $output/3_route_markers.log \
    flow/scripts/eco_route.tcl >@stdout 2>@stderr
  if {![file exists $result]} { error "eco_route: the marker pairs' route stopped on pins without access points" }
  set markers [regexp -all {violation type} [exec cat $output/3_route_markers.drc]]
  puts $log [format "%-8s %-6d %-8d %-8s %s" pairs [expr {2 * [llength $pairs]}] $markers - \
    [expr {$markers == 0 ? "taken" : "markers left"}]]
  if {$markers} {
    close $log
    error "eco_route: the marker pairs' route ends with $markers markers"
  }
  set routed $result
  set open_names [lsort -unique [concat $open_names [lmap pair $pairs { lindex $pair 1 }]]]
}

# The router holds a net that it routes to spacing against frozen shapes, but not to corner
# spacing against a frozen net's convex corner (run 38: 25 such markers, found only by sign-off's
# routing check). Each round runs the router's own checker with every net regular again
# (route_check.tcl), around all nets routed so far. The nets that a marker names are routed once
# more, with their wires as a start and every other net frozen, so that the router now sees the
# pair from both sides; a clock net stays frozen (its tree is balanced), and a box over the
# marker then stands as an obstruction for the net beside it. Rounds end when the check finds
# no marker beside a routed net.
set rounds [expr {[info exists ::env(ECO_CHECK_ROUNDS)] ? $::env(ECO_CHECK_ROUNDS) : 4}]
set blockages $output/3_blockages.txt
file delete -force $output/3_markers_left.txt
file delete -force $blockages
close [open $blockages w]
# A marker that the check finds again, unchanged, after a round routed both of its nets with
# every other net frozen is the router's own result for that pair, as the base's full route
# leaves such corner-spacing markers between two of its own nets in the same boxes (run 48's
# tile: 11 of them in the last check, and u_bank/_1808_ against u_bank/net3860 on M3 unchanged
# through checks 2 to 5, where sign-off's routing check and DRC passed the database). When every
# marker left is of that kind, the rounds end and the markers are listed in the report and in
# 3_markers_left.txt for sign-off's routing check to judge; any other marker left after the
# last round stops the stage.
set clean 0
set previous {}
set last_nets {}
for {set round 1} {$round <= $rounds + 1} {incr round} {
  write_names $output/3_check_nets.txt $open_names
  set ::env(CHECK_DB)      $routed
  set ::env(CHECK_NETS)    $output/3_check_nets.txt
  set ::env(CHECK_REPORT)  $output/3_check$round.rpt
  set ::env(CHECK_MARKERS) $output/3_check$round.markers
  file delete -force $output/3_check$round.markers
  exec openroad -no_init -no_splash -exit -threads $threads -log $output/3_check$round.log \
    flow/scripts/route_check.tcl >@stdout 2>@stderr
  if {![file exists $output/3_check$round.markers]} { error "eco_route: check $round wrote no marker list" }
  set markers [read_names $output/3_check$round.markers]
  if {[llength $markers] == 0} {
    puts $log [format "%-8s %-6s %-8d %-8s %s" check$round - 0 - "clean"]
    set clean 1
    break
  }
  set stuck 1
  foreach marker $markers {
    if {$marker ni $previous} { set stuck 0; break }
    foreach entry [lrange $marker 5 end] {
      if {[lindex $entry 0] ni $last_nets} { set stuck 0 }
    }
  }
  if {$stuck} {
    puts $log [format "%-8s %-6s %-8d %-8s %s" check$round - [llength $markers] - \
      "unchanged after both nets were routed again: left to sign-off's routing check"]
    foreach marker $markers { puts $log "  left: $marker" }
    write_names $output/3_markers_left.txt $markers
    set clean 1
    break
  }
  set previous $markers
  if {$round > $rounds} {
    puts $log [format "%-8s %-6s %-8d %-8s %s" check$round - [llength $markers] - "markers left"]
    break
  }
  set nets {}
  set boxes 0
  set file [open $blockages a]
  foreach marker $markers {
    lassign $marker layer x1 y1 x2 y2
    set clock 0
    foreach entry [lrange $marker 5 end] {
      lassign $entry name - is_clock
      if {$is_clock} { set clock 1 } else { lappend nets $name }
    }
    if {$clock} {
      puts $file "$layer [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]"
      incr boxes
    }
  }
  close $file
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} { close $log; error "eco_route: check $round names only clock nets" }
  set last_nets $nets
  set result $output/3_round$round.odb
  file delete -force $result
  write_names $output/3_open.txt $nets
  write_names $output/3_reopen.txt {}
  set ::env(ECO_ROUTE_IN)         $routed
  set ::env(ECO_ROUTE_OUT)        $result
  set ::env(ECO_ROUTE_OPEN)       $output/3_open.txt
  set ::env(ECO_ROUTE_REOPEN)     $output/3_reopen.txt
  set ::env(ECO_ROUTE_NETS)       $output/3_marker_nets.txt
  set ::env(ECO_ROUTE_DRC)        $output/3_round$round.drc
  set ::env(ECO_ROUTE_BLOCKAGES)  $blockages
  set ::env(ECO_ROUTE_PASSES)     ""
  exec openroad -no_init -no_splash -exit -threads $threads -log $output/3_round$round.log \
    flow/scripts/eco_route.tcl >@stdout 2>@stderr
  unset ::env(ECO_ROUTE_BLOCKAGES)
  if {![file exists $result]} { close $log; error "eco_route: round $round stopped on pins without access points" }
  set left [regexp -all {violation type} [exec cat $output/3_round$round.drc]]
  puts $log [format "%-8s %-6d %-8d %-8s %s" check$round [llength $nets] [llength $markers] - \
    "$boxes boxes; the route ends with $left markers"]
  flush $log
  set routed $result
  set open_names [lsort -unique [concat $open_names $nets]]
}
close $log
puts [exec cat $output/3_route_attempts.rpt]
if {!$clean} { error "eco_route: the router's check still finds markers after $rounds rounds" }
write_names $output/3_routed_nets.txt $open_names
file copy -force $routed $output/3_route.odb
