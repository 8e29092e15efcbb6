# ============================================================================
# layout_shapes.tcl : cell and clock wire outlines for pictures
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_SHAPES) w]

proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

puts $out "source $::env(PICTURE_DB)"
puts $out "die [microns [$block getDieArea]]"

# ============================================================================
# Clock network
# ============================================================================

# Each clock port's net is followed through buffers, inverters and clock gates down to the
# registers and macros, which end it.
set clock_nets  [dict create]
set clock_cells [dict create]
set pending {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend pending $net }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} continue
    if {[regexp {^ICG} $master] && [[$pin getMTerm] getName] ne "CLK"} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

# ============================================================================
# Instances
# ============================================================================

set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr fill
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "block $name [$master getName] [microns [$inst getBBox]]"
  } else {
    puts $out "cell $name [dict exists $clock_cells $name] [microns [$inst getBBox]]"
  }
}

# ============================================================================
# Clock wires
# ============================================================================

set wires 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach {name net} $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      puts $out "wire $name [microns [$box getBox]]"
      incr wires
    }
  }
}

close $out
puts "layout_shapes: [dict size $clock_nets] clock nets, [dict size $clock_cells] clock cells,\
      $wires clock wire shapes, $fill fill, tap and endcap cells left out"
