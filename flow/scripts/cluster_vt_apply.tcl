# ============================================================================
# cluster_vt_apply.tcl : threshold swaps of cluster_vt_balance.tcl in the routed top
# ============================================================================

# Each line of VT_SWAPS names a top instance and its new master, a flavour of the same cell.
# The swap keeps the layout, so the routed wires stay; any other change is refused.

read_db $::env(FLOW_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

proc footprint {name} {
  regsub {_(R|L|SL)$} $name {} stem
  return $stem
}

# sta writes names plainly, where the database escapes brackets and some dividers
# (clkbuf_0_u_ring_master\/_085_): instances are found by their names without escapes.
set plain [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $plain $name]} { error "vt_apply: two instances read $name" }
  dict set plain $name $inst
}

set file [open $::env(VT_SWAPS)]
set count 0
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 2} { error "vt_apply: unparsed line: $line" }
  lassign $line name master_name
  if {![dict exists $plain $name]} { error "vt_apply: no instance $name" }
  set inst [dict get $plain $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "vt_apply: no master $master_name" }
  set old [[$inst getMaster] getName]
  if {[footprint $old] ne [footprint $master_name]} { error "vt_apply: $name is $old, not a flavour of $master_name" }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "vt_apply: $master_name and $old differ in size"
  }
  if {![$inst swapMaster $master]} { error "vt_apply: swap of $name to $master_name refused" }
  incr count
}
close $file
if {$count == 0} { puts "vt_apply: no swap listed" }
puts "vt_apply: $count threshold swaps made"
write_db $::env(FLOW_OUTPUT)
