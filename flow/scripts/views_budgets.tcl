# ============================================================================
# views_budgets.tcl : stream port arcs of a timing model against budgets
# ============================================================================

set liberty ""
set cell    ""
set period  ""
set load    ""
set clock   clk
set budgets {}
foreach {option value} $argv {
  switch -- $option {
    -liberty { set liberty $value }
    -cell    { set cell $value }
    -period  { set period $value }
    -load    { set load $value }
    -clock   { set clock $value }
    -budget  { lappend budgets {*}$value }
    default  { puts "views_budgets: unknown option $option"; exit 2 }
  }
}
if {$liberty eq "" || $cell eq "" || $period eq "" || $load eq "" || [llength $budgets] % 2} {
  puts {views_budgets: usage: -liberty FILE -cell NAME -period PS -load FF -budget "PREFIX PS" ...}
  exit 2
}
proc fail {message} {
  puts "views_budgets: FAIL $message"
  exit 1
}

# ============================================================================
# Liberty reader
# ============================================================================

# A line that is not a group, an attribute or a table row stops the check.
if {[catch {open $liberty} channel]} { fail "cannot read $liberty" }
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text

set stack     {}
set templates {}
set pins      {}
set current   ""
set number    0
set pending   ""
foreach line [split $text "\n"] {
  incr number
  set line [string trim $line]
  if {$pending ne ""} {
    set line "$pending $line"
    set pending ""
  }
  if {$line eq ""} continue
  if {[string index $line end] eq "\\"} {
    set pending [string range $line 0 end-1]
    continue
  }

  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
    lappend stack [list $group $name]
    switch -- $group {
      cell              { set current $name }
      pin               { set pin $name; if {$current eq $cell} { dict set pins $pin arcs {} } }
      timing            { set arc {} }
      lu_table_template { set template $name }
    }
    if {$group in {rise_constraint fall_constraint cell_rise cell_fall}} {
      set table [dict create kind $group template $name index_1 {} values {}]
    }
    continue
  }

  if {$line eq "\}"} {
    if {![llength $stack]} { fail "$liberty:$number: unbalanced brace" }
    lassign [lindex $stack end] group name
    set stack [lrange $stack 0 end-1]
    set inside [lmap level $stack { lindex $level 0 }]
    if {$current ne $cell || "pin" ni $inside} continue
    if {$group in {rise_constraint fall_constraint cell_rise cell_fall}} {
      dict lappend arc tables $table
    } elseif {$group eq "timing"} {
      dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
    }
    continue
  }

  if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
    set inside [lmap level $stack { lindex $level 0 }]
    switch -- [lindex $inside end] {
      pin               { if {$key eq "direction" && $current eq $cell} { dict set pins $pin direction $value } }
      timing            { dict set arc $key $value }
      lu_table_template { if {$key eq "variable_1"} { dict set templates $template variable $value } }
    }
    continue
  }

  if {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> key value]} {
    set fields [lmap field [split [string map {\" ""} $value] ","] { string trim $field }]
    set inside [lmap level $stack { lindex $level 0 }]
    if {[lindex $inside end] in {rise_constraint fall_constraint cell_rise cell_fall}} {
      if {$key ni {index_1 values}} { fail "$liberty:$number: table of more than one dimension" }
      dict set table $key $fields
    } elseif {[lindex $inside end] eq "lu_table_template"} {
      dict set templates $template $key $fields
    }
    continue
  }

  fail "$liberty:$number: unparsed line: $line"
}
if {[llength $stack]} { fail "$liberty: [llength $stack] groups left open" }
if {$pending ne ""} { fail "$liberty: continued line at the end" }
if {![dict size $pins]} { fail "$liberty: no pins of cell $cell" }

# ============================================================================
# Arcs
# ============================================================================

# Setup arcs are read at their worst entry. Output arcs are interpolated at the load, along a
# table that must run over the output capacitance only.
proc at_load {table load} {
  global templates
  set values [dict get $table values]
  if {[llength $values] == 1} { return [lindex $values 0] }
  set template [dict get $table template]
  if {![dict exists $templates $template variable] || [dict exists $templates $template index_2]
      || [dict get $templates $template variable] ne "total_output_net_capacitance"} {
    fail "table $template does not run over the output capacitance alone"
  }
  set index [dict get $table index_1]
  if {![llength $index] && [dict exists $templates $template index_1]} {
    set index [dict get $templates $template index_1]
  }
  if {![llength $index]} { fail "table $template has no index" }
  if {[llength $index] != [llength $values]} { fail "table $template: index and values differ in length" }
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && [lindex $index [expr {$low + 1}]] < $load} { incr low }
  set high [expr {min($low + 1, $last)}]
  set x0 [lindex $index $low]
  set x1 [lindex $index $high]
  set y0 [lindex $values $low]
  set y1 [lindex $values $high]
  if {$x1 == $x0} { return $y0 }
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc worst_arc {arcs type kinds clock load} {
  set worst ""
  foreach arc $arcs {
    if {![dict exists $arc timing_type] || [dict get $arc timing_type] ne $type} continue
    if {![dict exists $arc related_pin] || [dict get $arc related_pin] ne $clock} continue
    if {![dict exists $arc tables]} continue
    foreach table [dict get $arc tables] {
      if {[dict get $table kind] ni $kinds} continue
      if {$type eq "setup_rising"} {
        set value [tcl::mathfunc::max {*}[dict get $table values]]
      } else {
        set value [at_load $table $load]
      }
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
  }
  return $worst
}

# ============================================================================
# Clock tree
# ============================================================================

# The arcs count from the clock port and hold the block's own clock insertion, which the chip's
# tree allows for, while the budgets count from the registers' clock arrival. Each arc is moved
# by the insertion that is worse for it, setup by the latest and clock-to-output by the earliest.
proc insertion {type} {
  global pins clock
  if {![dict exists $pins $clock arcs]} { fail "no clock pin $clock" }
  foreach arc [dict get $pins $clock arcs] {
    if {![dict exists $arc timing_type] || [dict get $arc timing_type] ne $type} continue
    if {![dict exists $arc tables]} continue
    foreach table [dict get $arc tables] {
      if {[dict get $table kind] eq "cell_rise"} { return [tcl::mathfunc::max {*}[dict get $table values]] }
    }
  }
  fail "clock pin $clock has no $type arc"
}

set earliest [insertion min_clock_tree_path]
set latest   [insertion max_clock_tree_path]

# ============================================================================
# Report
# ============================================================================

puts [format "views_budgets: %s, cell %s, period %s ps, output load %s fF" [file tail $liberty] $cell $period $load]
puts [format "views_budgets: %s insertion %.1f to %.1f ps" $clock $earliest $latest]
puts [format "%-16s %-15s %5s %9s %9s %9s %9s %9s  %-22s %s" \
  port arc bits arc_ps tree_ps net_ps limit_ps margin_ps worst_bit result]

set result PASS
foreach {prefix budget} $budgets {
  set limit [expr {$period - $budget}]
  set groups {}
  dict for {pin data} $pins {
    if {[string first $prefix $pin] != 0} continue
    if {![dict exists $data direction]} { fail "pin $pin has no direction" }
    regsub {\[\d+\]$} $pin {} port
    dict lappend groups $port $pin
  }
  if {![dict size $groups]} {
    puts [format "%-16s %-15s %5d %9s %9s %9s %9.1f %9s  %-22s %s" ${prefix}* - 0 - - - $limit - - FAIL]
    set result FAIL
    continue
  }
  foreach port [lsort [dict keys $groups]] {
    set members [dict get $groups $port]
    if {[dict get $pins [lindex $members 0] direction] eq "input"} {
      set label setup
      set type  setup_rising
      set kinds {rise_constraint fall_constraint}
      set tree  $latest
    } else {
      set label clock-to-output
      set type  rising_edge
      set kinds {cell_rise cell_fall}
      set tree  [expr {-$earliest}]
    }
    set worst ""
    set worst_pin ""
    set missing 0
    foreach member $members {
      set value [worst_arc [dict get $pins $member arcs] $type $kinds $clock $load]
      if {$value eq ""} {
        incr missing
      } elseif {$worst eq "" || $value > $worst} {
        set worst $value
        set worst_pin $member
      }
    }
    if {$missing || $worst eq ""} {
      puts [format "%-16s %-15s %5d %9s %9s %9s %9.1f %9s  %-22s %s" $port $label [llength $members] - - - $limit - \
        "$missing without arc" FAIL]
      set result FAIL
      continue
    }
    set net [expr {$worst + $tree}]
    set margin [expr {$limit - $net}]
    set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set result FAIL }
    puts [format "%-16s %-15s %5d %9.1f %9.1f %9.1f %9.1f %9.1f  %-22s %s" $port $label [llength $members] $worst $tree \
      $net $limit $margin $worst_pin $verdict]
  }
}

puts "views_budgets: $result"
exit [expr {$result ne "PASS"}]
