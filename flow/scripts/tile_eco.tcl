# ============================================================================
# tile_eco.tcl : buffers on the tile's scan inputs
# ============================================================================

# The chains are stitched after the ports are buffered, so a scan input can reach its first flop
# with no buffer between. Such an input gets a buffer at the core edge beside its pin. The
# buffer drives the whole net to the first flop: a BUFx2 there took 94 ps with 200 ps of slew
# on scan_in[7] (33 fF), and the top's scan path into the tile missed setup by 15 ps (run 33b).
set core          [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
  set net   [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set pin [$port getBBox]
  set x   [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y   [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "tile_eco: [$port getName] drives [$buffer getName] ([llength $loads] loads behind it)"
}
