# ============================================================================
# cluster_vt_balance.tcl : clock balance and setup of the routed top by threshold swaps
# ============================================================================

# Runs in sta on both levels' netlists and parasitics at one corner (flat_load.tcl), and
# writes a list of threshold swaps of top cells, one "instance master" a line (VT_SWAPS), which
# cluster_vt_apply.tcl makes in the routed database. A swap between threshold flavours keeps
# the cell's layout, pins and wires, so the route stays as it is: the flat skew and the setup
# misses of run 29 are worked on without the frozen-net reroute whose markers kept runs 31 and
# 32 out of the chain.
#
# Clock: a swap can only speed a cell up, so every sink (a top register's clock pin, or a tile,
# which spans its earliest and latest register) is brought to within VT_TARGET ps of the
# earliest one. Walking each tree from its port, a cell whose subtree holds a sink later than
# that window is made one flavour faster (R to L, L to SL) where no sink below it then comes
# earlier than the earliest sink of the clock; otherwise its children are tried. Passes repeat
# until the window holds or a pass makes no swap; the stage fails when the window is not met.
# Run 49 stopped at a fixed 12 passes with clk at 109.6 ps against 85 and gave no error.
#
# Port registers: where VT_PORTS_<clock> names a clock's data ports, the top registers on their
# paths are also brought to within VT_PORT_WINDOW_<clock> ps above their own mean arrival, which
# sign-off's clock check holds to 5% of the period on either side (58.8 ps at clk). Run 49's
# u_ingress/fifo[436] sat 60.5 ps above that mean. A swap cannot move the early side; a port
# register further below the mean than the window is a miss too.
#
# Slew: first, the driver of each top pin whose slew is over VT_SLEW is made one flavour
# faster, a pass at a time.
#
# Setup: the top cells on each path whose setup slack is under VT_SETUP_MARGIN are then made
# one flavour faster, a pass at a time, until no path is left or no cell to swap: the flat
# slack and sign-off's, whose port budgets count from the tile views, differ by tens of ps.
# Up to 3,000 endpoints are read, since the tiles' own paths under the margin come first.
#
# Nothing inside a tile is touched. Registers behind a clock gate whose enable is tied off see
# no edge and are left out, as the flat skew check leaves them out.

source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

foreach name {VT_TARGET VT_SWAPS VT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "$name is not set" }
}
set target $::env(VT_TARGET)
set guard  2.0
set report [open $::env(VT_REPORT) w]
proc note {text} {
  puts "vt_balance: $text"
  puts $::report $text
  flush $::report
}

# ============================================================================
# Cells and flavours
# ============================================================================

proc full_name {object} {
  # sta escapes the hierarchy divider inside a flat instance name of the top
  string map {\\/ /} [get_full_name $object]
}
proc in_tile {name} { string match u_tile_* $name }

proc faster {ref} {
  if {[regexp {^(.*)_R$} $ref -> stem]} { return ${stem}_L }
  if {[regexp {^(.*)_L$} $ref -> stem]} { return ${stem}_SL }
  return ""
}

set original [dict create]
proc swap {inst ref} {
  set cells [get_lib_cells */$ref]
  if {[llength $cells] == 0} { return 0 }
  set name [full_name $inst]
  if {![dict exists $::original $name]} { dict set ::original $name [list [get_property $inst ref_name] $inst] }
  replace_cell $inst [lindex $cells 0]
  return 1
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} { return "" }
  expr {($early + $late) / 2.0}
}

# VT_STEPS names the steps to run (slew, clock, setup; all three by default). VT_PRESWAPS, a
# list written by an earlier run at another corner, is made first and kept in the list written.
set steps {slew clock setup}
if {[info exists ::env(VT_STEPS)] && $::env(VT_STEPS) ne ""} { set steps $::env(VT_STEPS) }
note "corner $::env(FLAT_CORNER), steps: $steps"
if {[info exists ::env(VT_PRESWAPS)] && $::env(VT_PRESWAPS) ne ""} {
  set by_name [dict create]
  foreach inst [get_cells *] { dict set by_name [full_name $inst] $inst }
  set file [open $::env(VT_PRESWAPS)]
  set made 0
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 2} { flat_fail "unparsed line in $::env(VT_PRESWAPS): $line" }
    lassign $line name ref
    if {![dict exists $by_name $name]} { flat_fail "no top instance $name" }
    if {![swap [dict get $by_name $name] $ref]} { flat_fail "no cell $ref" }
    incr made
  }
  close $file
  note "$made swaps of $::env(VT_PRESWAPS) made first"
}

# ============================================================================
# Trees
# ============================================================================

# Node: a top cell of the tree (buffer, inverter or clock gate). Each node gets its children
# and the sink pins below it; a tile's sinks are its earliest and its latest register, found
# once, since a swap in the top moves a tile's registers together.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

proc tile_extremes {clock} {
  global extremes
  set extremes [dict create]
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set name [full_name $pin]
    if {![in_tile $name]} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set tile [lindex [split $name /] 0]
    if {![dict exists $extremes $tile]} {
      dict set extremes $tile [list $time $pin $time $pin]
      continue
    }
    lassign [dict get $extremes $tile] low low_pin high high_pin
    if {$time < $low}  { set low $time;  set low_pin $pin }
    if {$time > $high} { set high $time; set high_pin $pin }
    dict set extremes $tile [list $low $low_pin $high $high_pin]
  }
}

proc walk {net node clock} {
  global children sinks extremes registers
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set name [full_name $pin]
    if {[in_tile $name]} {
      set tile [lindex [split $name /] 0]
      if {![dict exists $extremes $tile]} continue
      lassign [dict get $extremes $tile] - low_pin - high_pin
      dict lappend sinks $node $low_pin $high_pin
      continue
    }
    set inst [$pin instance]
    set ref  [get_property $inst ref_name]
    if {[dict exists $registers $name]} {
      if {[arrival $pin] ne ""} { dict lappend sinks $node $pin }
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} $ref]} {
      note "walk: $clock reaches [full_name $inst] ($ref), which is neither register, tile nor tree cell; left out"
      continue
    }
    set child [full_name $inst]
    dict lappend children $node $child
    set ::cell_of($child) $inst
    dict set ::tree_cells $child 1
    foreach out [get_pins -of_objects $inst -filter "direction==output"] {
      set onet [get_nets -of_objects $out]
      if {[llength $onet]} { walk $onet $child $clock }
    }
  }
}

# Sinks of a subtree, gathered once
proc gather {node} {
  global children sinks below
  set pins {}
  if {[dict exists $sinks $node]} { set pins [dict get $sinks $node] }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] { lappend pins {*}[gather $child] }
  }
  set below($node) $pins
  return $pins
}

proc span {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} continue
    set low  [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  list $low $high
}

# ============================================================================
# Slew
# ============================================================================

# A top pin whose slew is over VT_SLEW ps gets a faster driver, a flavour a pass. Clock drivers
# are among them, so this comes before the balance, which then sees their new delays.
proc slow_pins {limit} {
  set found {}
  foreach pin [get_pins -filter "direction==input" *] {
    set name [full_name $pin]
    if {[in_tile $name]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} { lappend found [list $pin $slew] }
  }
  return $found
}
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {![in_tile [full_name $driver]]} { return [$driver instance] }
  }
  return ""
}

set swaps_slew 0
if {"slew" in $steps} {
  if {![info exists ::env(VT_SLEW)] || $::env(VT_SLEW) eq ""} { flat_fail "VT_SLEW is not set" }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set slow [slow_pins $::env(VT_SLEW)]
    set worst 0.0
    foreach entry $slow { set worst [expr {max($worst, [lindex $entry 1])}] }
    note [format "slew pass %d: %d top pins over %s ps, worst %.1f ps" $pass [llength $slow] $::env(VT_SLEW) $worst]
    set made 0
    set seen [dict create]
    foreach entry $slow {
      set inst [net_driver [lindex $entry 0]]
      if {$inst eq ""} continue
      set name [full_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set next [faster [get_property $inst ref_name]]
      if {$next ne "" && [swap $inst $next]} { incr made }
    }
    note [format "slew pass %d: %d drivers swapped" $pass $made]
    incr swaps_slew $made
    if {$made == 0} break
  }
  set slow [slow_pins $::env(VT_SLEW)]
  note [format "after the slew swaps: %d top pins over %s ps" [llength $slow] $::env(VT_SLEW)]
  foreach entry [lrange [lsort -real -decreasing -index 1 $slow] 0 19] {
    note [format "  %-50s %6.1f ps" [full_name [lindex $entry 0]] [lindex $entry 1]]
  }
}

# ============================================================================
# Clock balance
# ============================================================================

# The clock pins of the top registers that a data port of the clock reaches, or that reach one,
# through logic only (get_fanout and get_fanin stop at registers)
proc port_registers {clock} {
  set found [dict create]
  set name VT_PORTS_$clock
  if {![info exists ::env($name)] || $::env($name) eq ""} { return $found }
  set ports [get_ports -quiet $::env($name)]
  if {[llength $ports] == 0} { flat_fail "$name names no port" }
  set inputs  [lmap port $ports { expr {[get_property $port direction] eq "input"  ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  set pins {}
  if {[llength $inputs]}  { lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat] }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[in_tile [full_name $inst]]} continue
    foreach candidate [get_pins -of_objects $inst -filter "direction==input"] {
      if {[get_property $candidate is_clock] && [dict exists $::registers [full_name $candidate]]} {
        dict set found [full_name $candidate] 1
      }
    }
  }
  return $found
}
proc port_spread {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {"" "" ""} }
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc port_text {mean low high} {
  if {$mean eq ""} { return "none" }
  format "mean %.1f ps, %.1f below and %.1f above" $mean [expr {$mean - $low}] [expr {$high - $mean}]
}

set swaps_clock 0
set tree_cells [dict create]
set balance_misses {}
set max_passes 60
foreach clock [expr {"clock" in $steps ? {clk ring_clk} : {}}] {
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    dict set registers [full_name $pin] 1
  }
  tile_extremes $clock
  set children [dict create]
  set sinks    [dict create]
  walk [get_nets $clock] root $clock
  set all [gather root]
  note [format "%-9s tree of %d cells, %d sink pins (%d tiles)" $clock [array size cell_of] [llength $all] \
    [dict size $extremes]]

  # The top registers on port paths, by their clock pins, and the sinks of each subtree among them
  set port_pins [port_registers $clock]
  set ports_all {}
  foreach pin $all { if {[dict exists $port_pins [full_name $pin]]} { lappend ports_all $pin } }
  foreach node [array names below] {
    set port_below($node) [lmap pin $below($node) { expr {[dict exists $port_pins [full_name $pin]] ? $pin : [continue]} }]
  }
  set port_window 1e9
  if {[info exists ::env(VT_PORT_WINDOW_$clock)] && $::env(VT_PORT_WINDOW_$clock) ne ""} {
    set port_window $::env(VT_PORT_WINDOW_$clock)
  }
  note [format "%-9s %d top registers on port paths among the sinks, window %s ps" $clock [llength $ports_all] \
    [expr {$port_window < 1e9 ? $port_window : "none"}]]
  if {$port_window < 1e9 && [llength $ports_all] == 0} { flat_fail "$clock has a port window and no port register" }

  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    lassign [span $all] low high
    lassign [port_spread $ports_all] port_mean port_low port_high
    note [format "%-9s pass %2d  sinks %7.1f .. %7.1f ps, skew %6.1f ps; port registers %s" $clock $pass $low $high \
      [expr {$high - $low}] [port_text $port_mean $port_low $port_high]]
    set port_late [expr {$port_mean eq "" ? 1e9 : $port_mean + $port_window}]
    if {$high - $low <= $target && $port_high <= $port_late} break
    set floor [expr {$low + $guard}]
    set late  [expr {$low + $target}]
    set made 0
    set queue [dict get $children root]
    while {[llength $queue]} {
      set queue [lassign $queue node]
      lassign [span $below($node)] node_low node_high
      lassign [span $port_below($node)] - node_port_high
      if {$node_high <= $late && $node_port_high <= $port_late} continue
      set inst $cell_of($node)
      set ref  [get_property $inst ref_name]
      set next [faster $ref]
      set kept 0
      if {$next ne "" && $node_low >= $floor && [swap $inst $next]} {
        lassign [span $below($node)] new_low new_high
        lassign [span $port_below($node)] - new_port_high
        if {$new_low >= $floor && ($new_high < $node_high ||
            ($node_port_high > $port_late && $new_port_high < $node_port_high))} {
          set kept 1
          incr made
        } else {
          replace_cell $inst [lindex [get_lib_cells */$ref] 0]
        }
      }
      if {!$kept && [dict exists $children $node]} { lappend queue {*}[dict get $children $node] }
    }
    note [format "%-9s pass %2d  %d swaps" $clock $pass $made]
    incr swaps_clock $made
    if {$made == 0} break
  }
  lassign [span $all] low high
  lassign [port_spread $ports_all] port_mean port_low port_high
  note [format "%-9s after balance: sinks %7.1f .. %7.1f ps, skew %6.1f ps (target %.0f); port registers %s (window %.0f)" \
    $clock $low $high [expr {$high - $low}] $target [port_text $port_mean $port_low $port_high] $port_window]
  if {$high - $low > $target} {
    lappend balance_misses [format "%s skew %.1f ps over the target of %.0f ps" $clock [expr {$high - $low}] $target]
  }
  if {$port_mean ne "" && $port_high > $port_mean + $port_window} {
    lappend balance_misses [format "%s port register %.1f ps above the port mean, over the window of %.0f ps" \
      $clock [expr {$port_high - $port_mean}] $port_window]
  }
  if {$port_mean ne "" && $port_low < $port_mean - $port_window} {
    lappend balance_misses [format "%s port register %.1f ps below the port mean, over the window of %.0f ps" \
      $clock [expr {$port_mean - $port_low}] $port_window]
  }
  foreach node [array names cell_of] {
    if {![info exists clock_floor($node)]} { set clock_floor($node) [expr {$low + $guard}] }
  }
}

# ============================================================================
# Hold
# ============================================================================

# At the fast corner, a register that misses hold is clocked late against the register that
# launches its data. The top tree cells above the capturing register that do not also clock the
# launching one are made one flavour faster, leaf first. A swap is kept when the endpoint's
# slack rises, no sink below the cell comes before the clock's earliest, and the least hold
# slack of the paths launched by the registers below the cell stays at or above the lesser of
# the margin and what it was. The slow corner's setup is judged again by a later run. Clock
# gates are left as they are: after an ICGx1 had been swapped, the next timing update ended
# sta with a segmentation fault (run 36).
proc tree_path {pin} {
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} break
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {![in_tile [full_name $candidate]]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver instance]
    set name [full_name $inst]
    if {![dict exists $::tree_cells $name]} break
    lappend cells $name
    set pin ""
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      if {[get_property $input is_clock]} { set pin $input; break }
    }
    if {$pin eq ""} {
      set inputs [get_pins -of_objects $inst -filter "direction==input"]
      if {[llength $inputs] != 1} break
      set pin [lindex $inputs 0]
    }
  }
  return $cells
}

proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [$pin instance] -filter "direction==input"] {
    if {[get_property $candidate is_clock]} { return $candidate }
  }
  return ""
}

proc launched_hold {node} {
  set pins {}
  foreach pin $::below($node) {
    if {![in_tile [full_name $pin]]} { lappend pins $pin }
  }
  if {![llength $pins]} { return 1e9 }
  set worst 1e9
  foreach path [find_timing_paths -from $pins -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set swaps_hold 0
if {"hold" in $steps} {
  if {"clock" ni $steps} { flat_fail "the hold step needs the clock step's trees" }
  set hold_margin [expr {[info exists ::env(VT_HOLD_MARGIN)] && $::env(VT_HOLD_MARGIN) ne "" ? $::env(VT_HOLD_MARGIN) : 0.0}]
  set tried [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
    set skipped 0
    set worst 1e9
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    note [format "hold pass %d: %d endpoints under %.0f ps, worst %.1f ps" $pass [llength $paths] $hold_margin \
      [expr {[llength $paths] ? $worst : 0.0}]]
    if {![llength $paths]} break

    # A later path search frees the path ends of this one, so their pins and slacks are read
    # first: reading a path end after a search ended sta on an assertion (run 36). Pins keep
    # through a swap, and names with brackets do not serve as patterns.
    set failing {}
    foreach path $paths {
      lappend failing [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
    }
    set made 0
    foreach entry $failing {
      lassign $entry endpoint start slack
      set endpoint_name [full_name $endpoint]
      set start_name    [full_name $start]
      if {[in_tile $endpoint_name]} {
        if {$pass <= 4} { note [format "  %s: %.1f ps from %s, inside a tile, left" $endpoint_name $slack $start_name] }
        continue
      }
      if {[catch {register_clock_pin $endpoint} capture_clock] || $capture_clock eq ""} {
        if {$pass <= 4} { note "  [full_name $endpoint]: no clock pin found ($capture_clock)" }
        continue
      }
      if {[catch {register_clock_pin $start} launch_clock] || $launch_clock eq ""} {
        if {$pass <= 4} { note "  [full_name $endpoint]: launched from [get_full_name $start], no register" }
        continue
      }
      set shared [tree_path $launch_clock]
      set capture [tree_path $capture_clock]
      if {$pass <= 4} {
        note [format "  %s: %.1f ps, capture branch %d cells, %d shared with the launch" [full_name $endpoint] \
          $slack [llength $capture] [llength [lmap node $capture { expr {$node in $shared ? 1 : [continue]} }]]]
      }
      foreach node $capture {
        if {$node in $shared || [dict exists $tried $node]} continue
        if {![info exists below($node)]} continue
        set has_tile 0
        foreach pin $below($node) { if {[in_tile [full_name $pin]]} { set has_tile 1; break } }
        if {$has_tile} continue
        set inst $cell_of($node)
        set ref  [get_property $inst ref_name]
        set next [faster $ref]
        if {$next eq "" || [string match ICG* $ref]} continue
        set before_slack [get_property $endpoint slack_min]
        set before_launch [launched_hold $node]
        swap $inst $next
        lassign [span $below($node)] new_low -
        set after_slack [get_property $endpoint slack_min]
        set after_launch [launched_hold $node]
        set keep [expr {$after_slack > $before_slack + 0.5 && $new_low >= $clock_floor($node) &&
                        $after_launch >= min($hold_margin, $before_launch)}]
        note [format "  %-44s %s  endpoint %6.1f -> %6.1f  launched %6.1f -> %6.1f  low %6.1f floor %6.1f  %s" \
          $node $next $before_slack $after_slack $before_launch $after_launch $new_low $clock_floor($node) \
          [expr {$keep ? "kept" : "undone"}]]
        if {$keep} {
          incr made
        } else {
          replace_cell $inst [lindex [get_lib_cells */$ref] 0]
          dict set tried $node 1
        }
        if {[get_property $endpoint slack_min] >= $hold_margin} break
      }
    }
    note [format "hold pass %d: %d swaps" $pass $made]
    incr swaps_hold $made
    if {$made == 0} break
  }
}

# ============================================================================
# Setup
# ============================================================================

# The least setup slack over every path group
proc worst_setup {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set swaps_data 0
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] && $::env(VT_SETUP_MARGIN) ne "" ? $::env(VT_SETUP_MARGIN) : 0.0}]
if {"setup" in $steps} { note [format "setup before the data swaps: worst slack %.1f ps" [worst_setup]] }
for {set pass 1} {"setup" in $steps && $pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  set made 0
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set name [full_name $pin]
      if {[in_tile $name]} continue
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      set iname [full_name $inst]
      if {[dict exists $tree_cells $iname]} continue
      if {[dict exists $seen $iname]} continue
      dict set seen $iname 1
      set next [faster [get_property $inst ref_name]]
      if {$next ne "" && [swap $inst $next]} { incr made }
    }
  }
  note [format "setup pass %d: %d endpoints under %.0f ps, %d swaps, worst slack now %.1f ps" $pass [llength $paths] $setup_margin $made [worst_setup]]
  incr swaps_data $made
  if {$made == 0} break
}

# ============================================================================
# Swap list
# ============================================================================

set file [open $::env(VT_SWAPS) w]
puts $file "# Threshold swaps of top cells, written by flow/scripts/cluster_vt_balance.tcl: instance master"
set count 0
foreach name [lsort [dict keys $original]] {
  lassign [dict get $original $name] was inst
  set ref [get_property $inst ref_name]
  if {$ref eq $was} continue
  puts $file "$name $ref"
  incr count
}
close $file
note "swaps: $count cells ($swaps_slew slew, $swaps_clock clock, $swaps_hold hold and $swaps_data data swaps made, some on the same cells)"
foreach miss $balance_misses { note "MISS: $miss" }
close $report
if {[llength $balance_misses]} { flat_fail "clock balance short of its target: [join $balance_misses {; }]" }
