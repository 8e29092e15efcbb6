#!/usr/bin/env tclsh
# ============================================================================
# check_vt_share.tcl : SLVT share of the cells at each level
# ============================================================================

set limit 28.0

proc fail {message} {
  puts "check_vt_share: FAIL $message"
  exit 1
}

if {[llength $argv] < 2 || [llength $argv] % 2 != 0} {
  fail "usage: check_vt_share.tcl NETLIST MODULE \[NETLIST MODULE ...\]"
}

# ============================================================================
# Netlists
# ============================================================================

# Standard cells are counted by the flavour in their name. Fill, tap and decap cells are
# physical only and left out, and so are macros and blocks.
set counts   [dict create]
set children [dict create]
foreach {netlist -} $argv {
  if {![file readable $netlist]} { fail "cannot read $netlist" }
  set file [open $netlist]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
      set module $name
      dict set counts $module [dict create SL 0 L 0 R 0]
      dict set children $module {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
      if {$cell in {module input output inout wire reg assign}} continue
      if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
      if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        dict with counts $module { incr $flavour }
      } else {
        dict lappend children $module $cell
      }
    }
  }
  close $file
}

proc flat_counts {module} {
  global counts children
  set total [dict get $counts $module]
  foreach child [dict get $children $module] {
    if {![dict exists $counts $child]} continue
    dict for {flavour number} [flat_counts $child] { dict incr total $flavour $number }
  }
  return $total
}

# ============================================================================
# Shares
# ============================================================================

set failures 0
set rows {}
foreach {netlist module} $argv {
  if {![dict exists $counts $module]} { fail "module $module is not in $netlist" }
  lappend rows [list $module [dict get $counts $module]]
  if {[llength [lmap child [dict get $children $module] { expr {[dict exists $counts $child] ? $child : [continue]} }]] > 0} {
    lappend rows [list "$module (flat)" [flat_counts $module]]
  }
}

puts [format "%-6s %-18s %8s %8s %8s %8s" result level cells SLVT LVT share_pct]
foreach row $rows {
  lassign $row level number
  set cells [tcl::mathop::+ {*}[dict values $number]]
  if {$cells == 0} { fail "$level holds no standard cell" }
  set share [expr {100.0 * [dict get $number SL] / $cells}]
  set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%-6s %-18s %8d %8d %8d %8.1f" $verdict $level $cells [dict get $number SL] [dict get $number L] $share]
}
if {$failures > 0} {
  puts "check_vt_share: FAIL $failures"
  exit 1
}
puts "check_vt_share: PASS"
