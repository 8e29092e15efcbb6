# ============================================================================
# channel_wide.tcl : placed cluster with one channel widened by 0.8 um
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tile  [$block findInst u_tile_0_3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 800}] $y
write_db $::env(CHECK_OUTPUT)
