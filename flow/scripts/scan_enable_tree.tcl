# ============================================================================
# scan_enable_tree.tcl : buffer tree of the stitched scan enable
# ============================================================================

# The enable reaches every scan flop and clock gate. The loads are binned on a grid, each bin
# gets a buffer at its centre, and the buffers are binned again on a coarser grid up to one
# root beside the port.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc scan_enable_level {block net bin master prefix} {
  set size [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    dict lappend bins "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
  }

  set count 0
  dict for {key loads} $bins {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
    set output [odb::dbNet_create $block "${prefix}_net_$count"]
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr count
  }
  puts [format "scan_enable_tree: %-20s %4d buffers on a %.0f um grid" $prefix $count $bin]
}

set scan_enable [[$block findBTerm scan_en] getNet]
scan_enable_level $block $scan_enable 6.0   [$db findMaster BUFx4_ASAP7_75t_L]  scan_en_leaf
scan_enable_level $block $scan_enable 36.0  [$db findMaster BUFx12_ASAP7_75t_L] scan_en_branch
scan_enable_level $block $scan_enable 400.0 [$db findMaster BUFx12_ASAP7_75t_L] scan_en_root
