# ============================================================================
# scan_replace.tcl : swap flip-flops for their scan twins
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]

proc scan_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

set area_before [scan_cell_area $block]

# ============================================================================
# Synchronizers
# ============================================================================

# Flat names keep the sync_2ff instance path, so each synchronizer is the group of flops that
# share a parent ending in u_sync_*. Its stages stay plain flops. SCAN_SYNCHRONIZERS counts the
# sync_2ff instances below the level's RTL top, hardened blocks left out.
set sync_expect $::env(SCAN_SYNCHRONIZERS)
set sync_groups [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [$inst getName]
  if {[regexp {^(.*/u_sync_[^/]+)/[^/]+$} $name -> parent]} {
    dict lappend sync_groups $parent $name
  } else {
    lappend flops $inst
  }
}

foreach {parent names} $sync_groups {
  puts [format "scan_replace: synchronizer %-40s %d flops" $parent [llength $names]]
  if {[llength $names] % 2 != 0} {
    error "scan_replace: $parent holds [llength $names] flops, not whole pairs"
  }
}
if {[dict size $sync_groups] != $sync_expect} {
  error "scan_replace: [dict size $sync_groups] synchronizers found, the RTL holds $sync_expect"
}

# ============================================================================
# Swap
# ============================================================================

# SDFH has two pins more than DFFHQN, so odb refuses swapMaster (termSize). Each flop is rebuilt
# in place under its own name instead, and its pins are taken over by name.
set swapped [dict create]
foreach inst $flops {
  set old_master [$inst getMaster]
  set old_name   [$old_master getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_\w+)$} $old_name -> edge drive suffix]} {
    if {[string match SDF* $old_name]} continue
    error "scan_replace: [$inst getName] is a $old_name, which has no scan twin"
  }

  set new_master NULL
  foreach size [lsort -integer -unique [list $drive 1 2 3 4]] {
    if {$size < $drive} continue
    set new_master [$db findMaster SDF${edge}x${size}${suffix}]
    if {$new_master ne "NULL"} break
  }
  if {$new_master eq "NULL"} {
    error "scan_replace: no SDF$edge cell for $old_name"
  }

  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $new_master $name]
  $scan setOrient $orient
  $scan setOrigin {*}$origin
  $scan setPlacementStatus $status
  foreach {pin net} $pins {
    set mterm [$new_master findMTerm $pin]
    if {$mterm eq "NULL"} { error "scan_replace: [$new_master getName] lacks pin $pin" }
    [$scan getITerm $mterm] connect $net
  }
  dict incr swapped "$old_name [$new_master getName]"
}

# ============================================================================
# Report
# ============================================================================

set area_after [scan_cell_area $block]
set count 0
dict for {pair number} $swapped {
  puts [format "scan_replace: %-24s -> %-24s %6d" {*}$pair $number]
  incr count $number
}
puts [format "scan_replace: %d flops swapped, %d synchronizer flops kept" \
  $count [llength [concat {*}[dict values $sync_groups]]]]
puts [format "scan_replace: cell area %.2f -> %.2f um2 (%+.2f %%)" \
  [expr {$area_before / $dbu / $dbu}] [expr {$area_after / $dbu / $dbu}] \
  [expr {100.0 * ($area_after - $area_before) / $area_before}]]
