# ============================================================================
# pin_map.tcl : pin map tables of a routed database, by edge
# ============================================================================

proc fail {message} {
  puts "pin_map: FAIL $message"
  exit 1
}

if {![info exists ::env(PIN_DB)] || $::env(PIN_DB) eq ""} { fail "PIN_DB is not set" }
if {![file readable $::env(PIN_DB)]} { fail "cannot read $::env(PIN_DB)" }

set db [odb::dbDatabase_create]
odb::read_db $db $::env(PIN_DB)
set chip [$db getChip]
if {$chip eq "NULL" || $chip eq ""} { fail "no design in $::env(PIN_DB)" }
set block [$chip getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc um {value} { return [expr {$value / double($::dbu)}] }

# ============================================================================
# Pins
# ============================================================================

# A signal pin belongs to the edge that its shape touches. Positions run from south to north on
# the west and east edges and from west to east on the north and south edges.
set signals {}
set supplies {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set type [[$port getNet] getSigType]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {$type in {POWER GROUND}} {
        lappend supplies [list $name $layer $x0 $y0 $x1 $y1]
        continue
      }
      if {$x0 <= 0.0} {
        set edge West
        set position [expr {($y0 + $y1) / 2.0}]
      } elseif {$x1 >= $width} {
        set edge East
        set position [expr {($y0 + $y1) / 2.0}]
      } elseif {$y1 >= $height} {
        set edge North
        set position [expr {($x0 + $x1) / 2.0}]
      } elseif {$y0 <= 0.0} {
        set edge South
        set position [expr {($x0 + $x1) / 2.0}]
      } else {
        fail "pin $name lies inside the die at ($x0, $y0)"
      }
      set bit ""
      regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
      lappend signals [list $edge $layer $position $name [$port getIoType] $bit]
    }
  }
}
if {[llength $signals] == 0} { fail "no signal pins in $::env(PIN_DB)" }

# ============================================================================
# Tables
# ============================================================================

proc table {header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set rule [join $rule "  "]
  puts $rule
  set line {}
  foreach cell $header width $widths { lappend line [format "%-*s" $width $cell] }
  puts [string trimright [join $line "  "]]
  puts $rule
  foreach row $rows {
    set line {}
    foreach cell $row width $widths { lappend line [format "%-*s" $width $cell] }
    puts [string trimright [join $line "  "]]
  }
  puts $rule
}

# Neighbouring pins of one bus on one edge and layer make one row.
set rows {}
foreach edge {West East North South} {
  set pins [lsort -real -index 2 [lsearch -all -inline -index 0 $signals $edge]]
  set group {}
  foreach pin [concat $pins [list {}]] {
    if {[llength $group] > 0 &&
        ($pin eq {} || [lindex $pin 3] ne [lindex $group 0 3] || [lindex $pin 1] ne [lindex $group 0 1])} {
      set first [lindex $group 0 2]
      set last  [lindex $group end 2]
      set count [llength $group]
      set pitch [expr {$count > 1 ? [format %.3f [expr {($last - $first) / ($count - 1)}]] : ""}]
      set direction [string tolower [lindex $group 0 4]]
      set label "``[lindex $group 0 3]``"
      if {[lindex $group 0 5] ne ""} {
        set label "``[lindex $group 0 3]\[[lindex $group 0 5]:[lindex $group end 5]\]``"
      }
      lappend rows [list $edge [lindex $group 0 1] $label $direction $count \
                      [format %.3f $first] [format %.3f $last] $pitch]
      set group {}
    }
    if {$pin ne {}} { lappend group $pin }
  }
}
puts [format "pin_map: die %.2f x %.2f um" $width $height]
puts ""
table {Edge Layer Pins Direction Count "From, um" "To, um" "Pitch, um"} $rows

# Supply straps are grouped by net and layer, with their centre lines across the die.
set rows {}
foreach net [lsort -unique [lmap strap $supplies {lindex $strap 0}]] {
  foreach layer [lsort -unique [lmap strap $supplies {lindex $strap 1}]] {
    set centres {}
    set widths {}
    set direction ""
    foreach strap $supplies {
      lassign $strap name strap_layer x0 y0 x1 y1
      if {$name ne $net || $strap_layer ne $layer} continue
      if {$x1 - $x0 >= $y1 - $y0} {
        set direction horizontal
        lappend centres [expr {($y0 + $y1) / 2.0}]
        lappend widths [expr {$y1 - $y0}]
      } else {
        set direction vertical
        lappend centres [expr {($x0 + $x1) / 2.0}]
        lappend widths [expr {$x1 - $x0}]
      }
    }
    if {[llength $centres] == 0} continue
    set centres [lsort -real $centres]
    set count [llength $centres]
    set pitch [expr {$count > 1 ? [format %.2f [expr {([lindex $centres end] - [lindex $centres 0]) / ($count - 1)}]] : ""}]
    lappend rows [list $net $layer $direction $count [format %.3f [lindex [lsort -real $widths] 0]] \
                    $pitch [format %.2f [lindex $centres 0]] [format %.2f [lindex $centres end]]]
  }
}
puts ""
table {Net Layer Straps Count "Width, um" "Pitch, um" "First, um" "Last, um"} $rows
