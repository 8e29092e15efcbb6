# ============================================================================
# cell_counts.tcl : cells per unit and per kind, synthesis to route
# ============================================================================

proc fail {message} {
  puts "cell_counts: FAIL $message"
  exit 1
}

foreach name {CELL_NETLIST CELL_DBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set netlist   $::env(CELL_NETLIST)
set databases $::env(CELL_DBS)
foreach file [concat [list $netlist] $databases] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# ============================================================================
# Synthesized netlist
# ============================================================================

set cells    [dict create]
set children [dict create]
set used     [dict create]
set stream [open $netlist]
set module ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
    set module $name
    dict set cells $module {}
    dict set children $module {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type instance]} {
    if {$type in {module input output inout wire reg assign}} continue
    dict lappend cells $module [list $type [string map {\\ {}} $instance]]
  }
}
close $stream
if {$module ne ""} { fail "$netlist ends inside module $module" }

# Instances of a module of the same file are hierarchy, the rest are library cells or blocks.
dict for {module list} $cells {
  set leaves {}
  foreach entry $list {
    lassign $entry type instance
    if {[dict exists $cells $type]} {
      dict lappend children $module [list $type $instance]
      dict set used $type 1
    } else {
      lappend leaves $entry
    }
  }
  dict set cells $module $leaves
}
set tops {}
foreach module [dict keys $cells] {
  if {![dict exists $used $module]} { lappend tops $module }
}
if {[llength $tops] != 1} { fail "$netlist has [llength $tops] top modules: $tops" }
set top [lindex $tops 0]

# Units are the top's instances, and a cell of the top itself counts under "top".
set synthesized [dict create]
set blocks      0
set from_netlist [dict create]
proc walk {module path unit} {
  global cells children synthesized blocks from_netlist
  foreach entry [dict get $cells $module] {
    lassign $entry type instance
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $type]} {
      incr blocks
      continue
    }
    dict set from_netlist [join [concat $path [list $instance]] /] 1
    dict incr synthesized $unit
  }
  foreach entry [dict get $children $module] {
    lassign $entry type instance
    set below $unit
    if {$unit eq "top"} { set below $instance }
    walk $type [concat $path [list $instance]] $below
  }
}
walk $top {} top

# ============================================================================
# Databases
# ============================================================================

# A cell that is not in the netlist was added by the flow, and its kind is read from the
# name that the adding step gives it. Tie cells are known by their master.
proc kind_of {leaf type} {
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} { return tie }
  if {$type eq "CORE_ANTENNACELL"} { return antenna }
  if {[regexp {^(input|output)[0-9]+$} $leaf]} { return port }
  if {[regexp {^scan_} $leaf]} { return scan }
  if {[regexp {^(hold|boundary_hold)} $leaf]} { return hold }
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_near_)} $leaf] ||
      [regexp {^(clk|ring_clk)_(root|trunk|local|delay)} $leaf] ||
      [regexp {_clone[0-9]+$} $leaf]} { return clock }
  if {[regexp {^(place|rebuffer|wire|max_length|load_slew|split|fanout)[0-9]+$} $leaf]} { return repair }
  return other
}

# A hold buffer is judged by the pins at the end of its chain: the scan pins of flops and clock
# gates, macro or block inputs, or anything else, which counts as a functional path.
proc hold_ends {inst} {
  global hold_memo
  set name [$inst getName]
  if {[info exists hold_memo($name)]} { return $hold_memo($name) }
  set ends {}
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set next [$sink getInst]
      if {[dict exists $::hold_cells [$next getName]]} {
        set ends [concat $ends [hold_ends $next]]
      } elseif {[[$next getMaster] isBlock]} {
        lappend ends block
      } elseif {[[$sink getMTerm] getName] in {SI SE}} {
        lappend ends scan
      } else {
        lappend ends functional
      }
    }
    if {[llength [$net getBTerms]] > 0} { lappend ends functional }
  }
  set hold_memo($name) [lsort -unique $ends]
  return $hold_memo($name)
}

set kinds {netlist port repair tie scan clock hold antenna other}
set hold_classes {scan block functional}
set units [lsort [dict keys $synthesized]]
set columns {}
foreach database $databases {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} { fail "no design in $database" }
  set block [$chip getBlock]
  set unit_count [dict create]
  set kind_count [dict create]
  set others [dict create]
  set hold_cells [dict create]
  set physical 0
  set macros 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
      incr physical
      continue
    }
    if {$type eq "BLOCK" || [string match BLOCK* $type]} {
      incr macros
      continue
    }

    # Split on the hierarchy separator only, not on an escaped slash inside a name.
    set parts {}
    foreach part [split [string map {\\/ \x01} [$inst getName]] /] {
      lappend parts [string map {\x01 / \\ {}} $part]
    }
    set unit top
    if {[llength $parts] > 1} { set unit [lindex $parts 0] }
    dict incr unit_count $unit
    if {[dict exists $from_netlist [join $parts /]]} {
      dict incr kind_count netlist
    } else {
      set kind [kind_of [lindex $parts end] $type]
      dict incr kind_count $kind
      if {$kind eq "other"} { dict set others [join $parts /] 1 }
      if {$kind eq "hold"} { dict set hold_cells [$inst getName] $inst }
    }
  }

  array unset hold_memo
  set hold_count [dict create]
  dict for {name inst} $hold_cells {
    set ends [hold_ends $inst]
    if {$ends eq "scan"} {
      dict incr hold_count scan
    } elseif {"block" in $ends} {
      dict incr hold_count block
    } else {
      dict incr hold_count functional
    }
  }
  foreach unit [dict keys $unit_count] {
    if {$unit ni $units} { lappend units $unit }
  }
  lappend columns [list [file tail $database] $unit_count $kind_count $physical $macros [dict keys $others] $hold_count]
  odb::dbDatabase_destroy $db
}

# ============================================================================
# Report
# ============================================================================

proc row {label values} {
  set line [format "%-16s" $label]
  foreach value $values { append line [format " %12s" $value] }
  puts $line
}
proc count {dictionary key} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return 0
}

puts "cell_counts: $top, netlist [file tail $netlist]"
set header {}
foreach column $columns { lappend header [lindex $column 0] }
row unit [concat synthesized $header]
set totals [list [expr [join [dict values $synthesized] +]]]
foreach unit $units {
  set values [list [count $synthesized $unit]]
  foreach column $columns { lappend values [count [lindex $column 1] $unit] }
  row $unit $values
}
set values $totals
foreach column $columns { lappend values [expr [join [concat 0 [dict values [lindex $column 1]]] +]] }
row total $values
puts ""
row kind [concat synthesized $header]
foreach kind $kinds {
  set values [list [expr {$kind eq "netlist" ? [lindex $totals 0] : 0}]]
  foreach column $columns { lappend values [count [lindex $column 2] $kind] }
  row $kind $values
}
puts ""
row "hold ends" [linsert $header 0 ""]
foreach class $hold_classes {
  set values {{}}
  foreach column $columns { lappend values [count [lindex $column 6] $class] }
  row $class $values
}
puts ""
set values [list $blocks]
foreach column $columns { lappend values [lindex $column 4] }
row blocks $values
set values [list 0]
foreach column $columns { lappend values [lindex $column 3] }
row "tap and fill" $values

# An unknown name is listed so that the kinds above can be extended, never guessed.
foreach column $columns {
  set others [lindex $column 5]
  if {[llength $others] > 0} {
    puts "cell_counts: [llength $others] cells of unknown kind in [lindex $column 0], first: [lrange [lsort $others] 0 9]"
  }
}
