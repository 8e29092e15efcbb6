# ============================================================================
# check_channels.tcl : channel widths between the placed tiles
# ============================================================================

set limit 12.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tiles by row and column
# ============================================================================

set tiles [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "FAIL  [$inst getName] is not placed"
    exit 1
  }
  dict set tiles $row $column [$inst getBBox]
}
if {[dict size $tiles] < 2} {
  puts "FAIL  fewer than two rows of tiles in $::env(CHECK_DB)"
  exit 1
}

# ============================================================================
# Channels
# ============================================================================

# Vertical channels lie between neighbours in a row, the horizontal one between the rows in
# each column. Row 0 is the north row.
set rows [lsort -integer [dict keys $tiles]]
set channels {}
foreach row $rows {
  set columns [lsort -integer [dict keys [dict get $tiles $row]]]
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set width [expr {([[dict get $tiles $row $east] xMin] - [[dict get $tiles $row $west] xMax]) / double($dbu)}]
    lappend channels [list "u_tile_${row}_$west u_tile_${row}_$east" $width]
  }
}
foreach north [lrange $rows 0 end-1] south [lrange $rows 1 end] {
  foreach column [lsort -integer [dict keys [dict get $tiles $north]]] {
    if {![dict exists $tiles $south $column]} continue
    set width [expr {([[dict get $tiles $north $column] yMin] - [[dict get $tiles $south $column] yMax]) / double($dbu)}]
    lappend channels [list "u_tile_${north}_$column u_tile_${south}_$column" $width]
  }
}

set failures 0
puts [format "%-6s %-28s %9s" result channel width_um]
foreach channel $channels {
  lassign $channel between width
  set verdict [expr {$width > $limit + 1e-6 || $width <= 0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%-6s %-28s %9.3f" $verdict $between $width]
}
puts [format "check_channels: %d channels, widest %.3f um, limit %.1f um" [llength $channels] \
  [tcl::mathfunc::max {*}[lmap channel $channels { lindex $channel 1 }]] $limit]
if {$failures > 0} {
  puts "check_channels: FAIL $failures"
  exit 1
}
puts "check_channels: PASS"
