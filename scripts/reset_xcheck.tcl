#!/usr/bin/env tclsh
# ============================================================================
# reset_xcheck.tcl : four-state reset simulation of one level
# ============================================================================

proc fail {message} {
  puts "reset_xcheck: FAIL $message"
  exit 1
}

set sources {}
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  switch -- $option {
    -bench { set argv [lassign $argv bench] }
    -work  { set argv [lassign $argv work] }
    default { lappend sources $option }
  }
}
if {![info exists bench] || ![info exists work] || [llength $sources] == 0} {
  fail "usage: reset_xcheck.tcl -bench BENCH.sv -work FOLDER SOURCE..."
}
foreach file [list $bench {*}$sources] {
  if {![file readable $file]} { fail "cannot read $file" }
}
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
file mkdir $work
set top [file rootname [file tail $bench]]

# ============================================================================
# Simulation
# ============================================================================

if {[catch {exec iverilog -g2012 -o $work/$top.vvp -s $top -I [file dirname $bench] \
              {*}$sources $bench >& $work/compile.log} message]} {
  if {[catch {exec grep -v {sorry:} $work/compile.log | grep -ci error} errors] || $errors > 0} {
    fail "iverilog, see $work/compile.log"
  }
}
if {![file exists $work/$top.vvp]} { fail "iverilog wrote no $work/$top.vvp, see $work/compile.log" }
catch {exec vvp -n $work/$top.vvp >& $work/sim.log}

# ============================================================================
# Verdict
# ============================================================================

set file [open $work/sim.log]
set summary ""
foreach line [split [read $file] \n] {
  if {[regexp {^reset_xcheck: \S+ unknown at cycle \d+$} $line]} {
    puts $line
  } elseif {[regexp {^reset_xcheck: (\d+) control outputs over (\d+) cycles, (\d+) unknown$} $line -> outputs cycles unknown]} {
    set summary $line
  }
}
close $file
if {$summary eq ""} { fail "the simulation did not finish, see $work/sim.log" }
puts $summary
if {$outputs == 0 || $cycles == 0} { fail "nothing was checked" }
if {$unknown > 0} { fail "$unknown control outputs unknown after reset" }
puts "reset_xcheck: PASS"
