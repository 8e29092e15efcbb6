# ============================================================================
# useful_skew.tcl : a later clock for registers that capture too early
# ============================================================================

# After the tree and its setup repair, the tile's worst path ran from a register behind a clock
# gate, clocked at 303 ps, to a free register clocked at 240 ps (u_bufmgr/u_send/buffer[0] to
# u_bufmgr/count[59], run 46: -14.2 ps at SS after the tree, -10.2 ps at sign-off in run 44),
# and repair had nothing left to size on a path that is SLVT already. The capture registers of
# such paths get one buffer on their clock leaf, when every path that they launch has the slack
# to give. The tree builder ignores clock latency set on pins, so the buffer is a cell.
#
# useful_skew margin delay floor buffer max_nets
#   margin    endpoints with setup slack below this (ps) are candidates
#   delay     the buffer's delay (ps) as the check below counts it
#   floor     a register's own launched paths must keep this slack (ps) after that delay
#   buffer    the clock buffer to insert
#   max_nets  at most this many leaf nets get a buffer
#   rounds    at most this many rounds
# Returns the number of buffers inserted; each is reported with its registers and slacks.

proc useful_skew_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc useful_skew_round {margin delay floor buffer max_nets round} {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]
  # Candidate registers by clock leaf net: the delay that each needs and can give.
  # A later search frees the paths of an earlier one, so their endpoints are read first.
  set endpoints {}
  foreach path $paths {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set leaves [dict create]
  set seen [dict create]
  foreach endpoint $endpoints {
    lassign $endpoint pin_name slack
    set inst [file dirname $pin_name]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    set odb_inst [[ord::get_db_block] findInst $inst]
    if {$odb_inst eq "NULL"} { set odb_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]] }
    if {$odb_inst eq "NULL"} { puts "useful_skew: no instance $inst: left"; continue }
    if {![string match {*DF*} [[$odb_inst getMaster] getName]]} continue
    set clock_iterm [$odb_inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set clock_pin [sta::find_pin "$inst/CLK"]
    set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1 -endpoint_path_count 1]
    set give [expr {[llength $launched] ? [useful_skew_slack $launched] : 1e9}]
    if {$give < $delay + $floor} {
      puts [format "useful_skew: %s, slack %.1f ps, its launched paths have %.1f ps: left" $inst $slack $give]
      continue
    }
    set net [[$clock_iterm getNet] getName]
    dict lappend leaves $net [list $inst $give $slack]
  }
  set inserted 0
  foreach net [dict keys $leaves] {
    if {$inserted >= $max_nets} {
      puts "useful_skew: $max_nets leaf nets reached, [expr {[dict size $leaves] - $inserted}] left"
      break
    }
    set pins {}
    set x 0; set y 0
    foreach entry [dict get $leaves $net] {
      lassign $entry inst give slack
      lappend pins [sta::find_pin "$inst/CLK"]
      set odb_inst [[ord::get_db_block] findInst $inst]
      if {$odb_inst eq "NULL"} { set odb_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]] }
      lassign [$odb_inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      puts [format "useful_skew: %s on %s, slack %.1f ps, launched paths give %.1f ps" $inst $net $slack $give]
    }
    set count [llength $pins]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    incr inserted
    insert_buffer -buffer_cell $buffer -net [sta::find_net $net] -load_pins $pins -location $location \
      -buffer_name useful_skew_${round}_$inserted -net_name useful_skew_net_${round}_$inserted
  }
  puts "useful_skew: round $round, $inserted buffers on [dict size $leaves] candidate leaf nets"
  return $inserted
}

# Rounds, each on the timing that the last one left, since a later capture clock also gives the
# paths that a register launches into its delayed neighbours more time (a counter's carry).
proc useful_skew {margin delay floor buffer max_nets rounds} {
  set total 0
  for {set round 1} {$round <= $rounds && $total < $max_nets} {incr round} {
    set count [useful_skew_round $margin $delay $floor $buffer [expr {$max_nets - $total}] $round]
    if {$count == 0} break
    incr total $count
  }
  # The new leaves are clock nets, as the tree's own are.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match useful_skew_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setSigType CLOCK }
    }
  }
  puts "useful_skew: $total buffers in all"
  return $total
}
