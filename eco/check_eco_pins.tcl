# ============================================================================
# check_eco_pins.tcl : egress pins of the ECO revision against the base
# ============================================================================

proc pin_shapes {block pattern} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] $boxes
  }
  return $shapes
}

proc edge {die box} {
  lassign $box layer x1 y1 x2 y2
  if {$x2 == [$die xMax]} { return east }
  if {$x1 == [$die xMin]} { return west }
  if {$y2 == [$die yMax]} { return north }
  if {$y1 == [$die yMin]} { return south }
  return inside
}

# Names in the order of their pins along the edge
proc order {shapes} {
  set entries {}
  dict for {name boxes} $shapes { lappend entries [list $name [lindex $boxes 0 2]] }
  return [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }]
}

set base [odb::dbDatabase_create]
odb::read_db $base $::env(CHECK_BASE)
set base_block [[$base getChip] getBlock]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set failures 0
proc result {ok item text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# ============================================================================
# Egress pins
# ============================================================================

set before [pin_shapes $base_block m_axis_*]
set after  [pin_shapes $block m_axis_*]
result [expr {[dict size $after] > 0 && [lsort [dict keys $before]] eq [lsort [dict keys $after]]}] ports \
  "[dict size $after] egress ports, [dict size $before] in the base"

set third [expr {[$die yMin] + 2 * [$die dy] / 3}]
set outside {}
set layers {}
foreach name [dict keys $after] {
  set boxes [dict get $after $name]
  if {[llength $boxes] != 1} {
    lappend outside $name
    continue
  }
  set box [lindex $boxes 0]
  lappend layers [lindex $box 0]
  if {[edge $die $box] ne "east" || [lindex $box 2] < $third} { lappend outside $name }
}
result [expr {[llength $outside] == 0}] north_third \
  "[llength $outside] pins outside the north third of the east edge [lrange $outside 0 4]"

set base_layers [lsort -unique [lmap name [dict keys $before] { lindex [dict get $before $name] 0 0 }]]
result [expr {[lsort -unique $layers] eq $base_layers}] layer "[lsort -unique $layers], [join $base_layers] in the base"

result [expr {[order $after] eq [order $before]}] order "egress pins in the base's order along the edge"

proc pitches {shapes} {
  set ys [lsort -integer [lmap name [dict keys $shapes] { lindex [dict get $shapes $name] 0 2 }]]
  return [lsort -unique [lmap low [lrange $ys 0 end-1] high [lrange $ys 1 end] { expr {$high - $low} }]]
}
result [expr {[pitches $after] eq [pitches $before]}] pitch "[pitches $after] dbu, [pitches $before] in the base"

# ============================================================================
# Other pins
# ============================================================================

set others_before [pin_shapes $base_block *]
set others_after  [pin_shapes $block *]
set changed {}
dict for {name boxes} $others_before {
  if {[string match m_axis_* $name]} continue
  if {![dict exists $others_after $name] || [dict get $others_after $name] ne $boxes} { lappend changed $name }
}
result [expr {[llength $changed] == 0}] other_pins "[llength $changed] other pins changed [lrange $changed 0 4]"

# ============================================================================
# Wires of other nets
# ============================================================================

# A wire is compared by its encoding, entry by entry.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set key {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend key [$wire getOpcode $i] [$wire getData $i]
  }
  return $key
}
# Nets that the ECO routed (CHECK_ROUTED, a name a line) may differ. The route's list gives
# names without the database's escapes (u_ingress/in_data[1] for u_ingress/in_data\[1\]), so
# names are compared without them.
set routed {}
set file [open $::env(CHECK_ROUTED)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { dict set routed [string map {\\ ""} [string trim $line]] 1 }
}
close $file
set rewired {}
foreach net [$base_block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed [string map {\\ ""} $name]]} continue
  set other [$block findNet $name]
  if {$other eq "NULL" || [wire_key $other] ne [wire_key $net]} { lappend rewired $name }
}
result [expr {[llength $rewired] == 0}] other_wires \
  "[llength $rewired] other nets with changed wires [lrange $rewired 0 4], [dict size $routed] routed by the ECO"

if {$failures} {
  puts "check_eco_pins: FAIL $failures"
  exit 1
}
puts "check_eco_pins: PASS"
