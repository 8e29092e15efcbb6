# ============================================================================
# cluster_fix.tcl : the last slew and hold misses of the routed top, by ECO
# ============================================================================

# Sign-off times one corner a session, and its port budgets count from the mean clock arrival
# at the registers of that corner. With both corners loaded, the flow's reference for the ring
# ports at the fast corner lay 25 ps later than sign-off's (scan_in[9]: flow +9.2 ps, sign-off
# -15.8 ps, run 36), so this stage loads the fast corner alone, as sign-off does, and the slow
# corner's setup is checked afterwards in a session of its own (cluster_fix_check.tcl).
#
# Edits, each written to the stage's report:
# - a net with a load over the slew limit less FIX_SLEW_MARGIN is split by location into
#   groups of at most FIX_GROUP loads, each behind a buffer of its own at the group's centre
#   (run 36: u_egress/net2281, 116 loads, 332 ps at FF under a BUFx10);
# - a net of one load over that slew gets repeaters at equal distances along its routed wire
#   (run 40: net2731 into u_tile_0_3/scan_in[5], 702 ps at SS);
# - a tile output over FIX_TILE_OUT_SLEW at the fast corner gets a buffer beside its pin (run
#   42: the far ends of four scan_out[9] wires over the limit at SS in flat timing);
# - an endpoint under FIX_HOLD_MARGIN of hold slack whose worst path starts at an input port,
#   or which a clock of 5 ns or more captures, gets delay buffers in front of its pin, one at a
#   time, until it has the margin. Port paths into the tiles cannot be slowed at their start,
#   since the tiles are frozen, and their setup has most of a period to spare (scan_in[0]:
#   +651 ps at the slow corner in the flow).
# Every other cell stays where it is; new cells are legalized with the rest locked, and only
# the nets that the edits touched lose their wires; they and the nets that the port chains left
# unrouted (cluster_fix_ports.tcl) are listed for the route. Nothing is routed here.

source [file join [file dirname [info script]] libraries.tcl]
if {$corners ne "fast"} { error "fix: load the fast corner alone (FLOW_CORNERS=fast)" }
read_db $::env(FLOW_INPUT)
# The threshold swaps keep every wire, so the routed database's extraction stands for its wires.
# The SPEF is read ahead of the SDC: the SDC picks each port budget's reference pin (the
# register nearest the mean clock arrival) as it is read, on the parasitics loaded by then.
# Read the other way round, the flow's hold at scan_in[9] read +9.2 ps where sign-off reads
# -15.8 ps (run 36); read this way it reads -15.8 ps.
read_spef -corner fast $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_KIT)/setRC.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set output  $::env(FIX_OUTPUT)
file mkdir $output
# The cells' Liberty limit, which sign-off holds every pin to
set slew_limit  [expr {[info exists ::env(FIX_SLEW_LIMIT)] ? $::env(FIX_SLEW_LIMIT) : 320.0}]
set slew_margin [expr {[info exists ::env(FIX_SLEW_MARGIN)] ? $::env(FIX_SLEW_MARGIN) : 20.0}]
set group_size  [expr {[info exists ::env(FIX_GROUP)] ? $::env(FIX_GROUP) : 40}]
set hold_margin [expr {[info exists ::env(FIX_HOLD_MARGIN)] ? $::env(FIX_HOLD_MARGIN) : 10.0}]
set hold_cell   [expr {[info exists ::env(FIX_HOLD_CELL)] ? $::env(FIX_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
set split_cell  [expr {[info exists ::env(FIX_SPLIT_CELL)] ? $::env(FIX_SPLIT_CELL) : "BUFx6f_ASAP7_75t_SL"}]
set max_rounds  6

set report [open $output/2_edits.rpt w]
proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "fix: $text"
}

# ============================================================================
# Database before the edits
# ============================================================================

set before [dict create]
set wired  {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getMaster]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    # nets of the port chains rebuilt ahead of this stage (cluster_fix_ports.tcl)
    lappend unrouted [$net getName]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ============================================================================
# Slew: nets split by location
# ============================================================================

# The worst slew at a pin, in ps
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "fix: no instance pin for [get_full_name $pin]" }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# k-means on the pins' locations, started from the pins sorted along the longer side
proc split_groups {pins k} {
  set points [lmap pin $pins { concat [list $pin] [pin_location $pin] }]
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set n [llength $points]
  set centres {}
  for {set g 0} {$g < $k} {incr g} {
    set p [lindex $points [expr {int(($g + 0.5) * $n / $k)}]]
    lappend centres [lrange $p 1 2]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lrepeat $k {}]
    foreach p $points {
      lassign $p pin x y
      set best 0
      set best_d Inf
      for {set g 0} {$g < $k} {incr g} {
        lassign [lindex $centres $g] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} { set best $g; set best_d $d }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set centres [lmap group $groups {
      if {[llength $group] == 0} { error "fix: an empty group in the split" }
      list [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / double([llength $group])}] \
           [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 2 }]] / double([llength $group])}]
    }]
  }
  return [list $groups $centres]
}

set split_nets {}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] < 2} continue
  set worst 0.0
  foreach pin $loads {
    if {[pin_slew $pin] > $worst} { set worst [pin_slew $pin] }
  }
  if {$worst <= $slew_limit - $slew_margin} continue
  lappend split_nets [list $net $loads $worst]
}

set added {}
set fix_index 0
foreach entry $split_nets {
  lassign $entry net loads worst
  set name [get_full_name $net]
  set k [expr {int(ceil([llength $loads] / double($group_size)))}]
  if {$k < 2} {
    error "fix: $name has [llength $loads] loads and a slew of [format %.1f $worst] ps: not a net to split"
  }
  lassign [split_groups $loads $k] groups centres
  note [format "split %s: %d loads, worst slew %.1f ps at the fast corner, into %d groups" $name [llength $loads] $worst $k]
  for {set g 0} {$g < $k} {incr g} {
    set pins [lmap p [lindex $groups $g] { lindex $p 0 }]
    lassign [lindex $centres $g] cx cy
    incr fix_index
    set buffer fix_split_$fix_index
    insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $buffer -net_name fix_split_net_$fix_index
    note [format "  %s (%s) at %.1f %.1f um drives %d loads" $buffer $split_cell [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $pins]]
  }
}

# ============================================================================
# Slew: repeaters on long nets of one load
# ============================================================================

# A net of one load over the slew limit less FIX_SLEW_MARGIN gets repeaters along its route.
# Its load is then a tile's pin: sign-off keeps the top's own cell pins under the limit, but it
# reads a tile through its timing view, whose pins carry no limit, while the tile's first cell
# behind the pin has one. Run 40: net2731 (scan_in[35] to u_tile_0_3/scan_in[5]) ran 245 um
# along the channels on M2 and M3, and its slew at the pin read 702 ps at SS in flat timing,
# against 320 ps at the tile's input buffer; that stage took 424 ps, which made the flat setup
# miss of -31.6 ps. A wire's slew grows with the square of its length, so m pieces of the
# route take 1/m^2 of it each: m is the smallest whole number that brings the worst slew under
# the limit less the margin, and the m - 1 repeaters go at equal distances along the routed
# wire, so that each lands in the channel that the wire already takes.
set repeat_cell [expr {[info exists ::env(FIX_REPEAT_CELL)] ? $::env(FIX_REPEAT_CELL) : "BUFx12f_ASAP7_75t_SL"}]

# The routed wire of a net as segments {layer x0 y0 x1 y1}, in database units
proc wire_segments {dbnet} {
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} { error "fix: [$dbnet getName] has no wire" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 3 && [lindex $last 0] eq $layer && [lrange $last 1 2] ne $point} {
        lappend segments [concat $layer [lrange $last 1 2] $point]
      }
      set last [concat $layer $point]
    }
  }
  return $segments
}

# The point of a set nearest a target
proc nearest {points target} {
  set best {}
  set best_d Inf
  foreach point [dict keys $points] {
    set d [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
    if {$d < $best_d} { set best $point; set best_d $d }
  }
  return $best
}

# The point at a fraction of the routed length from the driver to the load, in database units.
# Segments join where they share an end (vias) or where an end lies on another segment.
proc route_point {dbnet from to fractions} {
  set segments [wire_segments $dbnet]
  set points [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set points "$x0 $y0" 1
    dict set points "$x1 $y1" 1
  }
  # edges: each segment split at every point that lies on it
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lrange [lindex $on [expr {$i - 1}]] 1 2]
      set b [lrange [lindex $on $i] 1 2]
      set d [expr {[lindex [lindex $on $i] 0] - [lindex [lindex $on [expr {$i - 1}]] 0]}]
      dict lappend edges $a [list $b $d]
      dict lappend edges $b [list $a $d]
    }
  }
  # the wire's points nearest the driver's and the load's pins
  set start [nearest $points $from]
  set end   [nearest $points $to]
  # shortest path by Dijkstra over the wire's few points
  set dist [dict create $start 0.0]
  set prev [dict create]
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list apply {{dist a b} {
      expr {[dict get $dist $a] < [dict get $dist $b] ? -1 : ([dict get $dist $a] > [dict get $dist $b] ? 1 : 0)}
    }} $dist] $open]
    set here [lindex $open 0]
    set open [lrange $open 1 end]
    if {$here eq $end} break
    if {![dict exists $edges $here]} continue
    foreach edge [dict get $edges $here] {
      lassign $edge there d
      set new [expr {[dict get $dist $here] + $d}]
      if {![dict exists $dist $there] || $new < [dict get $dist $there]} {
        dict set dist $there $new
        dict set prev $there $here
        if {$there ni $open} { lappend open $there }
      }
    }
  }
  if {![dict exists $dist $end]} { error "fix: no path along the wire of [$dbnet getName]" }
  set path [list $end]
  while {[lindex $path 0] ne $start} { set path [linsert $path 0 [dict get $prev [lindex $path 0]]] }
  set total [dict get $dist $end]
  set result {}
  foreach fraction $fractions {
    set goal [expr {$fraction * $total}]
    for {set i 1} {$i < [llength $path]} {incr i} {
      set a [lindex $path [expr {$i - 1}]]
      set b [lindex $path $i]
      set da [dict get $dist $a]
      set db [dict get $dist $b]
      if {$db >= $goal} {
        set t [expr {$db > $da ? ($goal - $da) / double($db - $da) : 0.0}]
        lappend result [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                             [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
    }
  }
  return [list $total $result]
}

set repeat_nets {}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set slew [pin_slew $loads]
  if {$slew <= $slew_limit - $slew_margin} continue
  lappend repeat_nets [list $net $driver $loads $slew]
}
foreach entry $repeat_nets {
  lassign $entry net driver load slew
  set name [get_full_name $net]
  set pieces [expr {int(ceil(sqrt($slew / ($slew_limit - $slew_margin))))}]
  set fractions {}
  for {set i 1} {$i < $pieces} {incr i} { lappend fractions [expr {$i / double($pieces)}] }
  lassign [route_point [$block findNet $name] [pin_location $driver] [pin_location $load] $fractions] length points
  note [format "repeat %s: one load (%s), slew %.1f ps at the fast corner, routed %.1f um, in %d pieces" \
    $name [get_full_name $load] $slew [expr {$length / $dbu}] $pieces]
  # Each repeater drives the rest of the net, so they are added from the load back to the driver.
  set pin $load
  foreach point [lreverse $points] {
    incr fix_index
    set buffer fix_repeat_$fix_index
    lassign $point px py
    insert_buffer -buffer_cell $repeat_cell -load_pins $pin -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
      -buffer_name $buffer -net_name fix_repeat_net_$fix_index
    note [format "  %s (%s) at %.1f %.1f um" $buffer $repeat_cell [expr {$px / $dbu}] [expr {$py / $dbu}]]
    set pin [get_pins $buffer/A]
  }
}

# ============================================================================
# Slew: buffers at slow tile outputs
# ============================================================================

# A tile's output pin whose slew in the tile's timing view exceeds FIX_TILE_OUT_SLEW (ps) at the
# fast corner gets a buffer beside the pin, which then drives the top's wire. The view gives
# the slew at the pin itself well (u_tile_0_3/scan_out[9] at SS: 272 ps in the view, 294 ps in
# flat timing), but not its growth along the top's wire behind it (at wire8198/A: 274 ps in the
# view, 364 ps flat, over the 320 ps limit), so sign-off, which reads the view, passes what
# flat timing fails. Run 42's flat timing at SS failed the far ends of four tile outputs, each
# a scan_out[9] behind its tile's BUFx2 (332 to 364 ps), and passed the other four scan_out[9]
# at 274 to 302 ps; in the view at the fast corner those eight pins read 93 to 116 ps, the next
# one 89 ps (u_tile_0_1/scan_out[4], 259 ps at its far end) and every other pin 78 ps or less.
# The default of 85 ps takes the eight with the one beside them, and leaves the rest.
set tile_out_slew [expr {[info exists ::env(FIX_TILE_OUT_SLEW)] ? $::env(FIX_TILE_OUT_SLEW) : 85.0}]
set tile_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [pin_slew $pin]
    if {$slew <= $tile_out_slew} continue
    lappend tile_outputs [list $pin $slew]
  }
}
foreach entry [lsort -real -decreasing -index 1 $tile_outputs] {
  lassign $entry pin slew
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lassign [pin_location $pin] px py
  incr fix_index
  set buffer fix_tile_out_$fix_index
  insert_buffer -buffer_cell $repeat_cell -load_pins $loads -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
    -buffer_name $buffer -net_name fix_tile_out_net_$fix_index
  note [format "tile output %s: slew %.1f ps at the fast corner in the tile's view: %s (%s) beside it drives %d loads" \
    [get_full_name $pin] $slew $buffer $repeat_cell [llength $loads]]
}

# ============================================================================
# Hold: delay buffers in front of port-path endpoints
# ============================================================================

# An endpoint is padded where its worst path starts at a port, or where it is captured by a
# clock of FIX_HOLD_SLOW_PERIOD (ps) or more, whose setup a few tens of ps cannot touch (the
# ring clock's 10 ns: the tiles' ring resets, run 38). Other register paths are listed only.
# Such an endpoint on a tile's pin takes FIX_HOLD_SLOW_MARGIN: the route of the port chains
# along the channel between the tile rows took 13 ps from the ring resets of u_tile_0_1 and
# u_tile_1_1, whose clock trunks run there (run 38b). A port path into a tile's pin takes
# FIX_HOLD_PORT_TILE_MARGIN: the flat timing of both levels' netlists read scan_in[8] into
# u_tile_0_0 at -2.6 ps and scan_in[48] into u_tile_1_0 at -0.9 ps at the fast corner (run 49),
# where this stage's tile view reads the same paths at 24.6 ps and at 25 ps or more (run 50's
# first fix stage): 27 ps apart. Where the two analyses part on these paths was not traced;
# 40 ps leaves the flat figure some 13 ps. The ring clock's port paths into the tiles keep
# FIX_HOLD_SLOW_MARGIN; flat timing found none of them short (run 49).
set slow_period [expr {[info exists ::env(FIX_HOLD_SLOW_PERIOD)] ? $::env(FIX_HOLD_SLOW_PERIOD) : 5000.0}]
set slow_margin [expr {[info exists ::env(FIX_HOLD_SLOW_MARGIN)] ? $::env(FIX_HOLD_SLOW_MARGIN) : 25.0}]
set port_tile_margin [expr {[info exists ::env(FIX_HOLD_PORT_TILE_MARGIN)] ? $::env(FIX_HOLD_PORT_TILE_MARGIN) : 40.0}]
proc hold_short {margin} {
  global slow_period slow_margin port_tile_margin
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max [expr {max($margin, $slow_margin, $port_tile_margin)}]] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set name  [get_full_name $start]
    set port  [expr {[llength [get_ports -quiet $name]] > 0 && [llength [get_pins -quiet $name]] == 0}]
    set clock [get_property $path endpoint_clock]
    set slow  [expr {$clock ne "" && [get_property $clock period] >= $slow_period}]
    set tile  [[[[sta::sta_to_db_pin [get_pins [get_full_name $end]]] getInst] getMaster] isBlock]
    set need [expr {$tile && $slow ? $slow_margin : ($tile && $port ? $port_tile_margin : $margin)}]
    if {[get_property $path slack] >= $need} continue
    lappend short [list [get_full_name $end] [get_property $path slack] [expr {$port || $slow}] $name]
  }
  return $short
}

for {set round 1} {1} {incr round} {
  set short [hold_short $hold_margin]
  set todo {}
  foreach entry $short {
    lassign $entry end slack from_port start
    if {!$from_port} {
      # A register path of the fast clock under the margin is listed once, and left as it is.
      if {$round == 1} {
        note [format "hold: %s %.1f ps from %s, a register path: left as it is" $end $slack $start]
      }
      continue
    }
    lappend todo $entry
  }
  if {[llength $todo] == 0} break
  if {$round > $max_rounds} { error "fix: hold still short after $max_rounds rounds at [llength $todo] endpoints" }
  foreach entry $todo {
    lassign $entry end slack from_port start
    incr fix_index
    set pin [get_pins $end]
    # The buffer goes beside the net's driver, or beside the endpoint's pin where a port drives
    # it; legalization finds it a site.
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set location [pin_location $driver]
    } else {
      set location [pin_location $pin]
    }
    set buffer fix_hold_$fix_index
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name $buffer -net_name fix_hold_net_$fix_index
    note [format "hold round %d: %s %.1f ps from %s: %s added" $round $end $slack $start $buffer]
  }
}

# ============================================================================
# Legal placement of the new cells
# ============================================================================

foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

dict for {name entry} $before {
  lassign $entry location orient master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "fix: $name was removed" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "fix: $name moved" }
  if {[$inst getMaster] ne $master} { error "fix: $name changed its cell" }
}

# ============================================================================
# Nets to route
# ============================================================================

set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend open $name
  }
}
foreach name $unrouted {
  if {$name ni $open} { lappend open $name }
}
global_route -end_incremental
global_connect

set lost {}
foreach name $wired {
  if {$name in $open} continue
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend lost $name }
}
if {[llength $lost]} { error "fix: [llength $lost] nets that no edit touched lost their wires: [lrange $lost 0 9]" }

note [format "cells added %d, nets to route %d" [llength $added] [llength $open]]
foreach inst $added {
  set loc [$inst getLocation]
  note [format "  %-16s %-22s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]]
}
close $report

set file [open $output/2_open_nets.txt w]
foreach name [lsort $open] { puts $file $name }
close $file
write_db $output/2_edit.odb
