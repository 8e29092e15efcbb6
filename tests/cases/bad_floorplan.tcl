# ============================================================================
# bad_floorplan.tcl : placed tile with a turned macro, lost lane, stray pin
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# bank A's north macro turned R180, pins facing west and upside down
foreach inst [$block getInsts] {
  if {[string match u_bank/*a0*/u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

# the buffer lanes removed
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# the west link's valid moved to the north edge
set die [$block getDieArea]
set bterm [$block findBTerm w_in_valid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$block getTech] findLayer M5] 20004 [expr {[$die yMax] - 192}] 20028 [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(CHECK_OUTPUT)
