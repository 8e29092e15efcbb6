#!/usr/bin/env tclsh
# ============================================================================
# scan_shift_sim.tcl : scan shift simulation of a final netlist
# ============================================================================

set max_length 600
set clocks     {clk ring_clk}

proc fail {message} {
  puts "scan_shift_sim: FAIL $message"
  exit 1
}

# ============================================================================
# Arguments and tools
# ============================================================================

set netlists {}
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  switch -- $option {
    -top    { set argv [lassign $argv top] }
    -chains { set argv [lassign $argv chain_report] }
    -work   { set argv [lassign $argv work] }
    default { lappend netlists $option }
  }
}
set usage "usage: scan_shift_sim.tcl -top TOP -chains REPORT -work FOLDER NETLIST..."
foreach name {top chain_report work} {
  if {![info exists $name] || [set $name] eq ""} { fail $usage }
}
if {[llength $netlists] == 0} { fail $usage }
foreach file [list $chain_report {*}$netlists] {
  if {![file readable $file]} { fail "cannot read $file" }
}
foreach tool {yosys iverilog vvp} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
if {![info exists env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set script_dir [file dirname [file normalize [info script]]]
set testbench  [file join $script_dir scan_shift_sim.sv]
if {![file readable $testbench]} { fail "cannot read $testbench" }
file mkdir $work
set env(TMPDIR) /tmp

# ============================================================================
# Chain report
# ============================================================================

set chains [dict create]
set file [open $chain_report]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain domain length]} {
    fail "unparsed line in $chain_report: $line"
  }
  if {$domain ni $clocks} { fail "chain $chain has clock $domain, which the testbench does not drive" }
  dict set chains $chain [list $domain $length]
}
close $file
if {[dict size $chains] == 0} { fail "$chain_report lists no chain" }
for {set chain 0} {$chain < [dict size $chains]} {incr chain} {
  if {![dict exists $chains $chain]} { fail "chain $chain is missing from $chain_report" }
}

# ============================================================================
# Netlist
# ============================================================================

# Scan flops per module and instances of other modules, to count the flops below the top.
set modules [dict create]
set used    [dict create]
set ports   {}
foreach netlist $netlists {
  set file [open $netlist]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
      set module $name
      dict set modules $module [dict create scan 0 children {}]
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module eq $top && [regexp {^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports $direction $name
    } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$} $line -> cell instance rest]} {
      if {$cell in {module input output inout wire reg assign}} continue
      if {[string match SDF* $cell]} {
        dict with modules $module { incr scan }
      } else {
        dict with modules $module { lappend children $cell }
      }
      if {![dict exists $used $cell] || [string trim $rest] ne ");"} {
        dict set used $cell [expr {[string trim $rest] ne ");"}]
      }
    }
  }
  close $file
}
if {![dict exists $modules $top]} { fail "module $top is not in the netlists" }

proc scan_flops {modules module} {
  set total [dict get $modules $module scan]
  foreach child [dict get $modules $module children] {
    if {[dict exists $modules $child]} { incr total [scan_flops $modules $child] }
  }
  return $total
}
set netlist_flops [scan_flops $modules $top]


# ============================================================================
# Cell models
# ============================================================================

# Yosys builds the cells from their Liberty functions. It leaves out the clock gates, whose
# statetable it cannot read, so they get a model here.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { fail "no single $group $vt Liberty file in $lib_dir" }
    lappend libs [lindex $found 0]
  }
}
set macros [glob -nocomplain $lib_dir/fakeram*.lib]
set commands [lmap lib $libs { string cat "read_liberty -ignore_miss_func " $lib }]
lappend commands {*}[lmap lib $macros { string cat "read_liberty -lib " $lib }]
lappend commands "write_verilog -noattr $work/cells.v" "write_verilog -noattr -blackboxes $work/macros.v"
if {[catch {exec yosys -q -l $work/cells.log -p [join $commands "; "]} message]} {
  fail "cell models: $message"
}

set defined [dict keys $modules]
foreach file [list $work/cells.v $work/macros.v] {
  set handle [open $file]
  foreach {- name} [regexp -all -inline -line {^module\s+(\S+?)\s*\(} [read $handle]] { lappend defined $name }
  close $handle
}

set models [open $work/clock_gates.v w]
puts $models "`timescale 1ns / 1ps"
dict for {cell connected} $used {
  if {$cell in $defined} continue
  if {[string match ICG* $cell]} {
    puts $models "module $cell (output GCLK, input ENA, input SE, input CLK);"
    puts $models "  reg enable;"
    puts $models "  always @* if (!CLK) enable = ENA | SE;"
    puts $models "  assign GCLK = CLK & enable;"
    puts $models "endmodule"
  } elseif {!$connected} {
    puts $models "module $cell ();"
    puts $models "endmodule"
  } else {
    fail "no model for cell $cell"
  }
}
close $models

# ============================================================================
# Testbench setup
# ============================================================================

set depth 0
set total 0
set setup [open $work/scan_shift_setup.svh w]
puts $setup "localparam int CHAINS = [dict size $chains];"
set length_cases {}
set clock_cases  {}
dict for {chain entry} $chains {
  lassign $entry domain length
  set depth [expr {max($depth, $length)}]
  incr total $length
  lappend length_cases "      $chain: return $length;"
  lappend clock_cases  "      $chain: return [lsearch -exact $clocks $domain];"
}
puts $setup "localparam int DEPTH = $depth;"
foreach {function cases} [list chain_length $length_cases chain_clock $clock_cases] {
  puts $setup "function automatic int ${function}(input int chain);"
  puts $setup "    case (chain)"
  puts $setup [join $cases \n]
  puts $setup "      default: return -1;"
  puts $setup "    endcase"
  puts $setup "endfunction"
}
close $setup

# Every input but the scan and clock ports is held low, and other outputs are left open.
set dut [open $work/scan_shift_dut.svh w]
set connections {}
foreach {direction name} $ports {
  if {$name in {clk ring_clk scan_en scan_in scan_out}} {
    lappend connections "    .$name ($name)"
  } elseif {$direction eq "input"} {
    lappend connections "    .$name ('0)"
  }
}
if {[llength [lsearch -all -regexp $connections {\.(clk|ring_clk|scan_en|scan_in|scan_out) }]] != 5} {
  fail "$top lacks one of clk, ring_clk, scan_en, scan_in, scan_out"
}
puts $dut "$top dut (\n[join $connections ",\n"]\n  );"
close $dut

# ============================================================================
# Simulation
# ============================================================================

set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -o $work/scan_shift_sim.vvp -s scan_shift_sim -I $work \
              $work/cells.v $work/macros.v $work/clock_gates.v {*}$netlists $testbench \
              >& $work/compile.log} message]} {
  fail "iverilog: see $work/compile.log"
}
set compiled [clock milliseconds]
catch {exec vvp -n $work/scan_shift_sim.vvp >& $work/sim.log}
set finished [clock milliseconds]

# ============================================================================
# Verdict
# ============================================================================

set failures 0
set results [dict create]
set file [open $work/sim.log]
set summary ""
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) (\S+) length (\d+) measured (-?\d+)( inverted)? (PASS|FAIL)$} $line -> chain domain length measured inverted verdict]} {
    dict set results $chain [list $domain $length $measured [string trim $inverted] $verdict]
  } elseif {[regexp {^chain (\d+) moved} $line -> chain]} {
    puts "scan_shift_sim: $line"
    incr failures
  } elseif {[regexp {^scan_shift_sim: } $line]} {
    set summary $line
  }
}
close $file
if {$summary eq ""} { fail "the simulation did not finish, see $work/sim.log" }

puts [format "%-6s %-9s %7s %9s  %s" chain clock length measured result]
dict for {chain entry} $chains {
  lassign $entry domain length
  if {![dict exists $results $chain]} {
    puts [format "%-6d %-9s %7d %9s  %s" $chain $domain $length - "FAIL not reported"]
    incr failures
    continue
  }
  lassign [dict get $results $chain] - - measured inverted verdict
  if {$length > $max_length} {
    set verdict "FAIL over $max_length"
  } elseif {$verdict eq "FAIL"} {
    set verdict [string trim "FAIL $inverted"]
  }
  if {$verdict ne "PASS"} { incr failures }
  puts [format "%-6d %-9s %7d %9s  %s" $chain $domain $length [expr {$measured < 0 ? "none" : $measured}] $verdict]
}

puts [format "scan_shift_sim: %d chains, %d flops in the report, %d scan flops in the netlist" \
  [dict size $chains] $total $netlist_flops]
if {$total != $netlist_flops} {
  puts "scan_shift_sim: FAIL the chains hold $total flops and the netlist $netlist_flops"
  incr failures
}
puts [format "scan_shift_sim: compile %.1f s, simulation %.1f s" \
  [expr {($compiled - $start) / 1000.0}] [expr {($finished - $compiled) / 1000.0}]]
if {$failures > 0} {
  puts "scan_shift_sim: FAIL $failures"
  exit 1
}
puts "scan_shift_sim: PASS"
