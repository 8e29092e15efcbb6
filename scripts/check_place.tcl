# ============================================================================
# check_place.tcl : constraints, macros and supplies of a placed block
# ============================================================================

set failures 0
proc verdict {item count detail} {
  global failures
  if {$count == 0} {
    puts [format "PASS  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr failures
  }
}

source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Every object query of the SDC must find something, and every exception must cover some path.
# The wrappers call through eval, because OpenSTA reads the caller's command text to name a line.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    return [eval ::checked_COMMAND $args]
  }]
}

read_sdc $::env(CHECK_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

set unused {}
foreach exception $exceptions {
  lassign $exception command arguments
  set points {}
  foreach {key value} [lsearch -all -inline -not -regexp $arguments {^-(setup|hold|rise|fall|ignore_clock_latency|start|end)$|^[0-9.]+$}] {
    if {$key in {-from -to -through}} { lappend points $key $value }
  }
  set empty [expr {![llength $points]}]
  foreach {key value} $points {
    if {![llength $value]} { set empty 1 }
  }
  if {$empty || [catch {find_timing_paths {*}$points -path_delay min_max -unconstrained -group_path_count 1} paths]
      || ![llength $paths]} {
    lappend unused "$command $arguments"
  }
}
foreach query [concat $unmatched $unused] {
  puts "      matches nothing: $query"
}
verdict "constraint_matches" [expr {[llength $unmatched] + [llength $unused]}] \
  "[llength $unmatched] empty queries, [llength $unused] of [llength $exceptions] exceptions without a path"

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Registers without a clock count too, since their endpoints are never timed. OpenSTA counts an
# endpoint that only a set_max_delay bounds as unconstrained, and no output without an output delay,
# so each is asked for a constrained path. Outputs that a tie cell holds have no path to time.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 1 0 1 1 0 0] {
  foreach name [lrange $error 1 end] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {![llength $object]} { set object [get_ports -quiet $pattern] }
    if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} continue
    dict set unconstrained $name [lindex $error 0]
  }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "output"} continue
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set tied 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied && ![llength [find_timing_paths -to $port -path_delay max]]} {
    dict set unconstrained [get_full_name $port] "output without a constrained path"
  }
}
set shown 0
dict for {name reason} $unconstrained {
  if {[incr shown] <= 20} { puts "      $name: $reason" }
}
set unconstrained [dict size $unconstrained]
verdict "unconstrained_endpoints" $unconstrained "$unconstrained endpoints or registers"

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set step [$grid getManufacturingGrid]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $step || $y % $step} { lappend problems "off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "      [$inst getName]: [join $problems {, }]"
    incr illegal
  }
}
if {[catch {check_placement} message]} {
  puts "      standard cells: $message"
  incr illegal
}
verdict "legal_macros" $illegal "[llength $macros] macros, standard cells by check_placement"

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      if {$floating < 10} { puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on its supply" }
      incr floating
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "      $net grid: $message"
    incr floating
  }
}
verdict "connected_supplies" $floating "supply pins of every instance, grid of VDD and VSS"

exit [expr {$failures > 0}]
