# ============================================================================
# cluster_clock_repair.tcl : the routed top's clock nets, first ECO round
# ============================================================================

# Sourced by eco.tcl on the routed top, with the routed parasitics read. Two faults of the built
# tree are mended here (run 29, routed parasitics at SS):
#  - buffers that drive nothing: the tree steps move registers off some leaf buffers and repair
#    buffers lose their loads, so 25 buffers without a load stood on the clock nets, and each
#    lengthened its net (wire3414 alone hung 75 um off the net of two clock gates);
#  - clock pins at the end of long nets: the inputs of clock_near_55 and clock_near_56, which
#    clock four ring master gates, had 430 ps of slew and came 130 ps after their neighbours.
# Each clock pin over the slew bound gets a relay buffer halfway from its driver, shared by the
# slow pins of that net that lie together.

set ::relay_slew  [expr {[info exists ::env(FLOW_RELAY_SLEW)] ? $::env(FLOW_RELAY_SLEW) : 200.0}]
set ::relay_reach 40.0
set ::relay_cell  BUFx12_ASAP7_75t_R

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock nets, from each clock port through buffers, inverters and clock gates
proc clock_nets {block ports} {
  set nets {}
  set queue {}
  foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  dict keys $nets
}

# ============================================================================
# Buffers without loads
# ============================================================================

# The tree builder's dummy loads (clkload*) and repair buffers whose loads went elsewhere drive
# nothing; a buffer left without loads by a removal goes in the next pass.
proc idle_buffers {block} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  return $idle
}
set idle_first [idle_buffers $block]

# ============================================================================
# Slow clock pins, read before any edit while the routed parasitics still hold
# ============================================================================

set relays {}
foreach net [clock_nets $block {clk ring_clk}] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set slow {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $idle_first} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::relay_slew} { lappend slow [list $iterm $slew] }
  }
  # Slow pins within the reach of the first one left share a relay.
  while {[llength $slow]} {
    lassign [lindex $slow 0] first
    lassign [inst_center [$first getInst]] fx fy
    set group {}
    set rest {}
    foreach entry $slow {
      lassign [inst_center [[lindex $entry 0] getInst]] x y
      if {abs($x - $fx) + abs($y - $fy) <= $::relay_reach * $dbu} { lappend group $entry } else { lappend rest $entry }
    }
    set slow $rest
    lappend relays [list $driver $group]
  }
}

# ============================================================================
# Removal
# ============================================================================

set removed 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set idle [idle_buffers $block]
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    puts "cluster_clock_repair: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}
puts "cluster_clock_repair: $removed buffers without loads removed"

# ============================================================================
# Relays
# ============================================================================

foreach relay $relays {
  lassign $relay driver group
  lassign [inst_center [$driver getInst]] dx dy
  set sx 0.0
  set sy 0.0
  set pins {}
  set text {}
  foreach entry $group {
    lassign $entry iterm slew
    lassign [inst_center [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend text [format "%s/%s %.0f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  }
  set x [expr {($dx + $sx / [llength $group]) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / [llength $group]) / 2.0 / $dbu}]
  # insert_buffer appends a number to the names given.
  set relay [insert_buffer -buffer_cell $::relay_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clock_relay -net_name clock_relay_net]
  puts [format "cluster_clock_repair: relay at (%.1f, %.1f) um for %s, driven by %s" $x $y [join $text ", "] \
    [[$driver getInst] getName]]
}
puts "cluster_clock_repair: [llength $relays] relays inserted"
