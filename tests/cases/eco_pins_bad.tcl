# ============================================================================
# eco_pins_bad.tcl : ECO database with egress pins out of place, a wire gone
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc pin_box {block name} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc set_pin_box {block name layer x1 y1 x2 y2} {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
}

# m_axis_tdata[0] back at the middle of the east edge
lassign [pin_box $block {m_axis_tdata[0]}] - layer x1 y1 x2 y2
set middle [expr {[$die dy] / 2 - ($y2 - $y1) / 2}]
set_pin_box $block {m_axis_tdata[0]} $layer $x1 $middle $x2 [expr {$middle + $y2 - $y1}]

# m_axis_tdata[1] and m_axis_tdata[2] trade places
lassign [pin_box $block {m_axis_tdata[1]}] - layer x1 first_y1 x2 first_y2
lassign [pin_box $block {m_axis_tdata[2]}] - - - second_y1 - second_y2
set_pin_box $block {m_axis_tdata[1]} $layer $x1 $second_y1 $x2 $second_y2
set_pin_box $block {m_axis_tdata[2]} $layer $x1 $first_y1 $x2 $first_y2

# the wire of the net into m_axis_tvalid's buffer gone
set net [[$block findBTerm m_axis_tvalid] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
foreach iterm [$buffer getITerms] {
  set other [$iterm getNet]
  if {$other ne "NULL" && $other ne $net && ![$other isSpecial] && [$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
    break
  }
}

write_db $::env(CHECK_OUTPUT)
