# ============================================================================
# bad_place.tcl : placed tile with an overlapping macro and a floating cell
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# the instruction SRAM dropped onto bank A's south macro and turned R90
foreach inst [$block getInsts] {
  if {[string match u_bank/*a1*/u_macro [$inst getName]]} { set target [$inst getLocation] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation {*}$target
    $inst setPlacementStatus FIRM
  }
}

# one register's VDD pin cut from the supply
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(CHECK_OUTPUT)
