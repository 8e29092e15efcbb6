# ============================================================================
# route_check.tcl : the router's own check around the nets that a stage routed
# ============================================================================

# The detailed router does not hold a net that it routes to corner spacing against the convex
# corners of frozen nets (run 38: 25 markers that only sign-off's routing check saw). Here every
# net is a regular one again, as in the finished database, and the router's checker runs over
# boxes around the routed nets' pins, 2 um wider. Inputs: CHECK_DB, CHECK_NETS (the routed nets,
# a name a line), CHECK_REPORT (the checker's report). CHECK_MARKERS receives the markers that
# name two nets, one of them routed here, a marker a line: layer, box in database units, then
# for each net its name, 1 if routed here, and 1 if a clock net. Markers that name no routed net stand as they were in the base
# (run 36's database gave three such corner-spacing markers and 35 others in these boxes, where
# sign-off's routing check and the kit's deck passed it), and markers of one net only are pin
# shapes of cells that the box cuts; both are counted in the report but not returned.

proc read_names {path} {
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
    foreach candidate [list [string map {[ \\[ ] \\]} $name] [string map {/ \\/} $name] \
                         [string map {/ \\/ [ \\[ ] \\]} $name] "[file dirname $name]/[string map {[ \\[ ] \\]} $leaf]"] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} break
    }
  }
  if {$net eq "NULL"} { error "route_check: no net $name" }
  return $net
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed [dict create]
set boxes {}
set grow [expr {2 * $dbu}]
foreach name [read_names $::env(CHECK_NETS)] {
  set net [find_net $block $name]
  dict set routed [string map {\\ ""} [$net getName]] 1
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] == 0} continue
  set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
  foreach term $terms {
    set box [$term getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend boxes [list [expr {int($x1) - $grow}] [expr {int($y1) - $grow}] [expr {int($x2) + $grow}] [expr {int($y2) + $grow}]]
}
if {[llength $boxes] == 0} { error "route_check: no routed net to check" }

# Overlapping boxes are merged, so that no marker is counted twice.
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set joined 0
    for {set i 0} {$i < [llength $out]} {incr i} {
      lassign [lindex $out $i] a1 b1 a2 b2
      if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
        lset out $i [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} { lappend out $box }
  }
  set boxes $out
}

set text ""
set index 0
foreach box $boxes {
  incr index
  set part $::env(CHECK_REPORT).box$index
  file delete -force $part
  drt::check_drc -box $box -output_file $part -marker_name route_check$index
  if {![file exists $part]} { error "route_check: the checker wrote no report for box $index" }
  set file [open $part]
  append text [read $file] \n
  close $file
  file delete $part
}
set file [open $::env(CHECK_REPORT) w]
puts -nonewline $file $text
close $file

set total [regexp -all {violation type:} $text]
set found 0
set kept {}
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer ([A-Za-z]+[0-9]+)}
foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
  incr found
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} { lappend nets [string map {\\ ""} $name] }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] < 2} continue
  set mine [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
  if {[llength $mine] == 0} continue
  set named [lmap name $nets { list $name [dict exists $routed $name] \
                                 [expr {[[find_net $block $name] getSigType] eq "CLOCK"}] }]
  lappend kept [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] {*}$named]
  puts "route_check: $type on $layer at $x1 $y1: [join $nets { and }]"
}
if {$found != $total} { error "route_check: $total markers in the report, $found read" }
set file [open $::env(CHECK_MARKERS) w]
foreach marker $kept { puts $file $marker }
close $file
puts "route_check: [llength $boxes] boxes, $total markers, [llength $kept] between two nets beside a routed one"
