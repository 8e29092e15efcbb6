# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)

# ============================================================================
# Net walking
# ============================================================================

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Clock root port of a clock pin. Buffers are crossed and clock gates belong to their master.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net behind any buffers.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_is_buffer $inst]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Driver of a net ahead of any buffers.
proc scan_source {net} {
  set driver [scan_driver $net]
  while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match */u_sync_*/* [$inst getName]]} {
    if {[string match SDF* $master]} { error "scan_stitch: synchronizer [$inst getName] is a scan flop" }
    lappend synchronizers [$inst getName]
    continue
  }
  # Synthesis ties the clock gates' test enable low
  if {[string match ICG* $master]} {
    set test [$inst findITerm SE]
    set tie [$test getNet]
    $test disconnect
    $test connect $scan_enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [scan_driver $tie]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie
      }
    }
    continue
  }
  if {[regexp {^DFF} $master]} { error "scan_stitch: [$inst getName] is not a scan flop" }
  if {![string match SDF* $master]} continue
  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { error "scan_stitch: no clock port found behind [$inst getName]/CLK" }
  dict lappend domain_flops $domain $inst
}

# ============================================================================
# Chain slots
# ============================================================================

# A chain either starts at its scan_in port or passes the hardened block's chain of the same
# port and continues from the block's scan_out pin. The block's chains come from its own report.
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  set file [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [regexp -all -inline {\S+} $line] chain domain length wire first last
    dict set block_chains $chain [list $domain $length $first $last]
  }
  close $file
}

# Clock of each chain that passes no hardened block, by scan_in index
set port_domains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set in_net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail    [scan_source $out_net]
  if {$tail eq "NULL"} { error "scan_stitch: scan_out\[$chain\] has no driver" }
  set tail_inst [$tail getInst]

  if {[[$tail_inst getMaster] isBlock]} {
    if {![regexp {^scan_out\[(\d+)\]$} [[$tail getMTerm] getName] -> index]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tail_inst getName]/[[$tail getMTerm] getName]"
    }
    set entry ""
    foreach sink [scan_sinks $in_net] {
      if {[$sink getInst] eq $tail_inst && [[$sink getMTerm] getName] eq "scan_in\[$index\]"} {
        set entry $sink
      }
    }
    if {$entry eq ""} {
      error "scan_stitch: scan_in\[$chain\] does not reach [$tail_inst getName]/scan_in\[$index\]"
    }
    if {![dict exists $block_chains $index]} { error "scan_stitch: block chain $index is not in the report" }
    lassign [dict get $block_chains $index] domain length first last
    set prefix [$tail_inst getName]
    lappend chains [dict create chain $chain domain $domain base $length start $tail \
      first $prefix/$first last $prefix/$last in $in_net out $out_net]
  } else {
    if {![string match TIE* [[$tail_inst getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tail_inst getName]"
    }
    set domain [lindex $port_domains $chain]
    if {$domain eq ""} { error "scan_stitch: SCAN_CHAINS gives no clock for chain $chain" }
    lappend chains [dict create chain $chain domain $domain base 0 start "" \
      first "" last "" in $in_net out $out_net]
  }
}

# ============================================================================
# Order by location
# ============================================================================

proc scan_middle {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Serpentine over horizontal bands sized to the flop density, so that neighbours in the
# order are neighbours on the die.
proc scan_key {point core band} {
  lassign $point x y
  set row [expr {($y - [$core yMin]) / $band}]
  set across [expr {$row % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
  expr {$row * 1000000000 + $across}
}

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy]}]
set flop_count [llength [concat {*}[dict values $domain_flops]]]
set band       [expr {max(270, int(sqrt(2.0 * $core_area / max(1, $flop_count))))}]

# ============================================================================
# Stitch
# ============================================================================

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report_rows {}
dict for {domain flops} $domain_flops {
  set slots {}
  foreach slot $chains {
    if {[dict get $slot domain] eq $domain} { lappend slots $slot }
  }
  if {[llength $slots] == 0} { error "scan_stitch: no chain for clock $domain" }

  # Flops go one at a time to the shortest chain, which balances the domain.
  set counts [lrepeat [llength $slots] 0]
  foreach flop $flops {
    set best 0
    for {set i 1} {$i < [llength $slots]} {incr i} {
      if {[dict get [lindex $slots $i] base] + [lindex $counts $i] <
          [dict get [lindex $slots $best] base] + [lindex $counts $best]} { set best $i }
    }
    lset counts $best [expr {[lindex $counts $best] + 1}]
  }

  set keyed {}
  foreach flop $flops {
    lappend keyed [list $flop [scan_key [scan_middle [$flop getBBox]] $core $band]]
  }
  set ordered [lmap pair [lsort -integer -index 1 $keyed] { lindex $pair 0 }]

  # Chains take their segments in the order of their start points.
  set starts {}
  for {set i 0} {$i < [llength $slots]} {incr i} {
    set slot [lindex $slots $i]
    if {[dict get $slot start] eq ""} {
      set point [scan_middle [[lindex [[dict get $slot in] getBTerms] 0] getBBox]]
    } else {
      set point [scan_middle [[dict get $slot start] getBBox]]
    }
    lappend starts [list $i [scan_key $point $core $band] $point]
  }

  set position 0
  foreach start [lsort -integer -index 1 $starts] {
    lassign $start i key point
    set slot    [lindex $slots $i]
    set count   [lindex $counts $i]
    set segment [lrange $ordered $position [expr {$position + $count - 1}]]
    incr position $count
    set chain   [dict get $slot chain]
    set length  [expr {[dict get $slot base] + $count}]
    if {$length > $max_length} { error "scan_stitch: chain $chain holds $length flops, over $max_length" }
    if {$count == 0 && [dict get $slot start] eq ""} { error "scan_stitch: chain $chain is empty" }

    # The segment runs from the end nearer its start point.
    if {$count > 1 && [scan_distance $point [scan_middle [[lindex $segment end] getBBox]]] <
                      [scan_distance $point [scan_middle [[lindex $segment 0] getBBox]]]} {
      set segment [lreverse $segment]
    }

    set wire 0
    if {$count > 0} {
      set tail     [scan_source [dict get $slot out]]
      set tail_net [$tail getNet]
      if {[dict get $slot start] eq ""} {
        set previous [dict get $slot in]
        odb::dbInst_destroy [$tail getInst]
      } else {
        set previous [odb::dbNet_create $block "scan_block_out_$chain"]
        $tail disconnect
        $tail connect $previous
      }

      set last_point $point
      foreach flop $segment {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_[$flop getName]"]
          $output connect $previous
        }
        set here [scan_middle [$flop getBBox]]
        set wire [expr {$wire + [scan_distance $last_point $here]}]
        set last_point $here
      }

      # The net that the tie or the block pin drove keeps its name and loads, and a buffer
      # beside the last flop drives it now.
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      $buffer setOrigin {*}[[lindex $segment end] getOrigin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $tail_net
      set port_point [scan_middle [[lindex [[dict get $slot out] getBTerms] 0] getBBox]]
      set wire [expr {$wire + [scan_distance $last_point $port_point]}]
    }

    set first [dict get $slot first]
    set last  [dict get $slot last]
    if {$first eq ""} { set first [[lindex $segment 0] getName] }
    if {$count > 0} { set last [[lindex $segment end] getName] }
    if {$last in $synchronizers} { error "scan_stitch: chain $chain ends on synchronizer $last" }
    lappend report_rows [list $chain $domain $length [expr {$wire / double($dbu)}] $first $last]
  }
}

# ============================================================================
# Report
# ============================================================================

set report_rows [lsort -integer -index 0 $report_rows]
if {[llength $report_rows] != [llength $chains]} {
  error "scan_stitch: [llength $report_rows] of [llength $chains] chains stitched"
}
set report [open $::env(SCAN_REPORT) w]
puts $report [format "# %-5s %-9s %6s %9s  %-50s %s" chain domain length wire_um first last]
foreach row $report_rows {
  puts $report [format "  %-5d %-9s %6d %9.1f  %-50s %s" {*}$row]
}
close $report

dict for {domain flops} $domain_flops {
  puts [format "scan_stitch: %-9s %6d own flops" $domain [llength $flops]]
}
puts [exec cat $::env(SCAN_REPORT)]
