# ============================================================================
# cell_census.tcl : the top's own routed cells by kind
# ============================================================================

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

# ============================================================================
# Kinds
# ============================================================================

set kinds {
  logic     "logic (synthesized)"
  scan      "scan flops and scan buffers"
  clock     "clock tree buffers"
  hold      "hold buffers"
  repair    "wire and slew repair buffers"
  port      "port buffers"
  tie       "tie cells"
  dummy     "clock tree dummy loads"
  unloaded  "buffers without loads"
  other     "other"
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

proc drives_nothing {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}

# Dummy loads and unloaded buffers are judged before names, since a tree or repair buffer whose
# loads were moved away keeps its name. Other cells without loads stay in their kind and are
# named in a note below the table.
proc cell_kind {name master type inst} {
  set leaf [lindex [split [regsub -all {\\/} $name "\x01"] /] end]
  set buffer [expr {[is_buffer $master] || [is_inverter $master]}]

  if {[regexp {^clkload\d+$} $leaf] && $buffer} { return dummy }
  if {[is_buffer $master] && [drives_nothing $inst]} { return unloaded }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} { return tie }
  if {[regexp {^SDF} $master]} { return scan }

  # Yosys names its cells _N_ and its flops after the register, with a $ cell suffix.
  if {[regexp {^_\d+_$} $leaf] || [string match {*$_*} $leaf]} { return logic }

  if {!$buffer} {
    if {[regexp {^ICG} $master] && [regexp {_clone\d+$} $leaf]} { return clock }
    return other
  }
  if {[regexp {^scan_(en|enable)_(leaf|branch|root)_\d+$} $leaf]} { return scan }
  if {[regexp {^scan_(in|out)_buffer_\d+$} $leaf]} { return scan }
  if {[regexp {^(clkbuf|delaybuf)_} $leaf]} { return clock }
  if {[regexp {^\w+_trunk_\d} $leaf] || [regexp {^\w+_root$} $leaf]} { return clock }
  if {[regexp {^clock_(near|feed)_\d+$} $leaf] || [regexp {^\w+_local_\d+$} $leaf]} { return clock }
  if {[regexp {^\w+_delay_?\d+$} $leaf]} { return clock }
  if {[regexp {^(boundary_)?hold_?\d+$} $leaf]} { return hold }
  if {[regexp {^(wire|place|load_slew|max_length|rebuffer|split)\d+$} $leaf]} { return repair }
  # the fix stage after routing (flow/scripts/cluster_fix_ports.tcl, cluster_fix.tcl)
  if {[regexp {^fix_hold_\d+$} $leaf]} { return hold }
  # fix_repeat: repeaters along a long wire; fix_tile_out: a buffer beside a tile's output pin
  # whose far loads were over the slew limit (run 42)
  if {[regexp {^fix_(port|split|repeat|tile_out)_\d+_?\d*$} $leaf]} { return repair }
  if {[regexp {^(input|output)\d+$} $leaf]} { return port }
  return other
}

# Name stem, for the breakdown of each kind
proc cell_stem {name master kind} {
  set leaf [lindex [split [regsub -all {\\/} $name "\x01"] /] end]
  switch $kind {
    logic {
      if {[regexp {^(DFF|SDF)} $master]} { return flops }
      if {[regexp {^ICG} $master]} { return clock_gates }
      return gates
    }
    tie { return [regsub {x.*} $master ""] }
  }
  if {$kind eq "scan" && [regexp {^SDF} $master]} { return flops }
  if {$kind eq "clock" && [regexp {^ICG} $master]} { return clock_gate_clones }
  if {[regexp {^[A-Za-z_]*[A-Za-z]} $leaf stem]} { return $stem }
  return $leaf
}

# ============================================================================
# Census
# ============================================================================

set excluded [dict create macro 0 fill 0 tap 0 endcap 0]
set instances 0
set tally  [dict create]
set stems  [dict create]
set listed [dict create other {} unloaded {}]
set idle   [dict create]
foreach {kind title} $kinds { dict set tally $kind 0 }

foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  set type   [[$inst getMaster] getType]
  switch -glob $type {
    BLOCK*       { dict incr excluded macro; continue }
    CORE_SPACER  { dict incr excluded fill; continue }
    CORE_WELLTAP { dict incr excluded tap; continue }
    ENDCAP*      { dict incr excluded endcap; continue }
  }

  set name [$inst getName]
  set kind [cell_kind $name $master $type $inst]
  dict incr tally $kind
  dict incr stems "$kind [cell_stem $name $master $kind]"
  if {$kind in {other unloaded}} { dict lappend listed $kind "$name ($master)" }
  if {$kind ni {dummy unloaded} && [drives_nothing $inst]} { dict lappend idle $kind $name }
}

# ============================================================================
# Table
# ============================================================================

set total 0
puts "cell_census: $::env(CENSUS_DB)"
puts [format "%-30s %7s  %s" kind cells "by name"]
foreach {kind title} $kinds {
  set count [dict get $tally $kind]
  incr total $count
  set detail {}
  foreach key [lsort [dict keys $stems "$kind *"]] {
    lappend detail "[lindex $key 1] [dict get $stems $key]"
  }
  puts [format "%-30s %7d  %s" $title $count [join $detail ", "]]
}
puts [format "%-30s %7d" total $total]

# The database's own count of top cells comes from its cell usage report: every class but
# macros, fill, taps and endcaps.
sta::redirect_string_begin
report_cell_usage
set usage [sta::redirect_string_end]
set top_cells 0
set reported  ""
foreach line [split $usage "\n"] {
  if {[string trim $line] eq "" || [string match "Cell type report:*" $line]} continue
  if {![regexp {^\s+(\S.*\S)\s+(\d+)\s+[\d.]+$} $line -> class count]} {
    puts "cell_census: FAIL unread line of report_cell_usage: $line"
    exit 1
  }
  if {$class eq "Total"} {
    set reported $count
  } elseif {$class ni {Macro "Fill cell" "Tap cell" "Endcap cell"}} {
    incr top_cells $count
  }
}
if {$reported ne $instances} {
  puts "cell_census: FAIL report_cell_usage gives '$reported' instances, the database holds $instances"
  exit 1
}
puts [format "%-30s %7d  of %d instances (%s)" "report_cell_usage, top cells" $top_cells $instances \
        [join [lmap {key value} $excluded {format "%s %d" $key $value}] ", "]]

foreach kind {unloaded other} {
  foreach entry [lsort [dict get $listed $kind]] {
    puts [format "%-9s %s" $kind $entry]
  }
}
foreach kind [dict keys $idle] {
  puts "note: [llength [dict get $idle $kind]] cells of kind $kind drive nothing:\
        [join [lrange [lsort [dict get $idle $kind]] 0 9] " "][expr {[llength [dict get $idle $kind]] > 10 ? " ..." : ""}]"
}

# ============================================================================
# Synthesized netlist
# ============================================================================

# Module names of a hierarchical Yosys netlist carry the instance path (mod$cluster.u_a.u_b), so
# each cell's flat name is rebuilt and looked up in the database. A generate scope keeps its dot
# in the flat name (u_mac/g_buffered.u_buffer), so each dot of the path is tried both ways.
proc path_prefixes {path} {
  set prefixes [list ""]
  foreach part [split $path .] {
    set next {}
    foreach prefix $prefixes {
      if {$prefix eq ""} {
        lappend next $part
      } else {
        lappend next "$prefix/$part" "$prefix.$part"
      }
    }
    set prefixes $next
  }
  lmap prefix $prefixes { string cat $prefix / }
}

if {[info exists ::env(CENSUS_NETLIST)] && $::env(CENSUS_NETLIST) ne ""} {
  set netlist [open $::env(CENSUS_NETLIST)]
  set synthesized 0
  set missing [dict create]
  set prefixes [list ""]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
      set prefixes [list ""]
      if {[regexp {\$[^.]+\.(\S+)$} $module -> path]} { set prefixes [path_prefixes $path] }
      continue
    }
    if {![regexp {^\s+(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
    incr synthesized
    set found 0
    foreach prefix $prefixes {
      if {[$block findInst $prefix[string map {[ \\[ ] \\]} $name]] ne "NULL"} {
        set found 1
        break
      }
    }
    if {!$found} { dict incr missing [regsub {x[0-9p]+f?_ASAP7.*} $master ""] }
  }
  close $netlist
  if {$synthesized == 0} {
    puts "cell_census: FAIL no cells read from $::env(CENSUS_NETLIST)"
    exit 1
  }
  set absent [tcl::mathop::+ 0 {*}[dict values $missing]]
  puts [format "%-30s %7d  %s" "synthesized netlist" $synthesized $::env(CENSUS_NETLIST)]
  puts [format "%-30s %7d" "  in the database" [expr {$synthesized - $absent}]]
  puts [format "%-30s %7d  %s" "  removed" $absent \
          [join [lmap {key value} [lsort -stride 2 $missing] {format "%s %d" $key $value}] ", "]]
  puts [format "%-30s %7d" "  added by the flow" [expr {$total - ($synthesized - $absent)}]]
}

# ============================================================================
# Verdict
# ============================================================================

if {$total != $top_cells} {
  puts "cell_census: FAIL $total cells counted, the database holds $top_cells"
  exit 1
}
if {[dict get $tally other] > 0} {
  puts "cell_census: FAIL [dict get $tally other] cells of no known kind"
  exit 1
}
puts "cell_census: PASS $total cells"
