# ============================================================================
# check_floorplan.tcl : placed tile against its floorplan and scan targets
# ============================================================================

set utilization_target  54.0
set utilization_margin   2.0
set halo_min             2.0
set orientations         {R0 MY}
set routing_layers       {M2 M6}
set chain_limit          600

set pin_sides {
  west  {w_in_* clk ring_clk rst_n ring_rst_n ring_in_* bar_arrive bar_release scan_en scan_in*}
  east  {e_out_* ring_out_* scan_out*}
  north {n_in_* n_out_*}
  south {s_in_* s_out_*}
}
set facing_pins {
  y {w_in_flit e_out_flit  w_in_valid e_out_valid  w_in_credit e_out_credit
     ring_in_data ring_out_data  ring_in_valid ring_out_valid}
  x {n_in_flit s_out_flit  n_in_valid s_out_valid  n_in_credit s_out_credit
     n_out_flit s_in_flit  n_out_valid s_in_valid  n_out_credit s_in_credit}
}

set failures 0
proc verdict {item count detail} {
  global failures
  if {$count == 0} {
    puts [format "PASS  %-20s %s" $item $detail]
  } else {
    puts [format "FAIL  %-20s %s" $item $detail]
    incr failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ============================================================================
# Utilization
# ============================================================================

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $utilization_target) > $utilization_margin}] \
  [format "%.1f%% of the core, target %.0f%% +/- %.0f" $utilization $utilization_target $utilization_margin]

# ============================================================================
# Macros
# ============================================================================

set wrong 0
foreach inst $macros {
  if {[$inst getOrient] ni $orientations} {
    puts "      [$inst getName] is [$inst getOrient]"
    incr wrong
  }
}
verdict macro_orientation $wrong "[llength $macros] macros, allowed $orientations"

# No row may come within the halo, and a half-free lane must lie beside the pin edge.
set halo [expr {round($halo_min * $dbu)}]
set missing 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$r xMax] &&
        [$r yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$r yMax]} {
      puts "      row [$row getName] within $halo_min um of [$inst getName]"
      incr missing
      break
    }
  }
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set lane 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$blockage getMaxDensity] >= 100.0} continue
    if {abs([$b xMin] - $pin_edge) <= 2 * $halo || abs([$b xMax] - $pin_edge) <= 2 * $halo} {
      if {[$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax]} { set lane 1 }
    }
  }
  if {!$lane} {
    puts "      no partial blockage beside the pins of [$inst getName]"
    incr missing
  }
}
verdict keep_outs $missing "halo of $halo_min um and a buffer lane for each macro"

# ============================================================================
# Pins
# ============================================================================

proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc centre_of {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set misplaced 0
set layers_outside 0
set low  [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    puts "      $name has no pin"
    incr misplaced
    continue
  }
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  set actual [edge_of $bterm]
  if {$expected eq "" || $actual ne $expected} {
    puts "      $name is on the $actual edge, expected [expr {$expected eq {} ? {none} : $expected}]"
    incr misplaced
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} { incr layers_outside }
    }
  }
}
foreach {axis pairs} $facing_pins {
  foreach {first second} $pairs {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp "^$first\(\\\[\\d+\\\]\)?$" $name -> index]} continue
      set partner [$block findBTerm "$second$index"]
      if {$partner eq "NULL" || [centre_of $bterm $axis] != [centre_of $partner $axis]} {
        puts "      $name and $second$index are not at the same $axis"
        incr misplaced
      }
    }
  }
}
verdict pin_sides $misplaced "[llength [$block getBTerms]] ports, facing links aligned"

# ============================================================================
# Routing layers
# ============================================================================

set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set wires_outside 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && ([$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high)} { incr wires_outside }
  }
}
set bad_layers [expr {$layers_outside + $wires_outside + ($min_layer != $low) + ($max_layer != $high)}]
verdict routing_layers $bad_layers \
  "flow sets levels $min_layer to $max_layer, $layers_outside pin shapes and $wires_outside wires outside $routing_layers"

# ============================================================================
# Scan chains
# ============================================================================

# A chain runs from a scan_in port through SI and the flop's output, across buffers and
# inverters, to a scan_out port.
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_flops [$output getNet]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set length 0
  set next [next_flops [$bterm getNet]]
  while {[llength $next] == 1 && $length <= $scan_flops} {
    incr length
    set flop [lindex $next 0]
    set next {}
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next {*}[next_flops [$iterm getNet]] }
    }
  }
  if {$length > 0} { lappend chains [$bterm getName] $length }
}
set stitched [tcl::mathop::+ 0 {*}[dict values $chains]]
if {$scan_flops == 0 || $stitched == 0} {
  verdict chains 1 "not stitched yet: $scan_flops scan flops, no chain from a scan_in port"
} else {
  set long 0
  dict for {port length} $chains {
    if {$length > $chain_limit} {
      puts "      chain from $port holds $length flops"
      incr long
    }
  }
  set left [expr {$scan_flops - $stitched}]
  verdict chains [expr {$long + ($left != 0)}] \
    "[dict size $chains] chains, longest [tcl::mathfunc::max {*}[dict values $chains]] of $chain_limit, $left scan flops off every chain"
}

exit [expr {$failures > 0}]
