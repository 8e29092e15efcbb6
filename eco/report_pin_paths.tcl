# ============================================================================
# report_pin_paths.tcl : stream pin paths at both budgets, one database
# ============================================================================

source flow/scripts/libraries.tcl
read_db $::env(PIN_DB)
read_spef -corner slow $::env(PIN_SPEF)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set label $::env(PIN_LABEL)

proc worst {from to} {
  if {$from ne ""} {
    set path [find_timing_paths -from [get_ports $from -filter "direction == input"] -path_delay max]
  } else {
    set path [find_timing_paths -to [get_ports $to -filter "direction == output"] -path_delay max]
  }
  if {$path eq ""} { error "pin_paths: no path from {$from} to {$to}" }
  set port [expr {$from ne "" ? [get_property $path startpoint] : [get_property $path endpoint]}]
  return [list [get_full_name $port] [get_property $path slack]]
}

proc report_budget {budget} {
  global label
  foreach {name from to} {
    ingress_in   s_axis_* {}
    ingress_out  {}       s_axis_*
    egress_out   {}       m_axis_*
    egress_in    m_axis_* {}
  } {
    lassign [worst $from $to] port slack
    puts [format "pin_paths: %-5s %-5s %-12s %-18s %8.1f ps" $label $budget $name $port $slack]
  }
}

# ============================================================================
# Base and ECO budgets
# ============================================================================

read_sdc $::env(PIN_SDC)
report_budget base
read_sdc eco/cluster_eco_ports.sdc
report_budget eco

# ============================================================================
# Egress wires
# ============================================================================

set names {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} { lappend names [[$bterm getNet] getName] }
}
utl::teeStringBegin
report_wire_length -net $names -detailed_route
set lengths [regexp -all -inline {detailed route wire length: ([0-9.]+)um} [utl::teeStringEnd]]
if {[llength $lengths] != 2 * [llength $names]} { error "pin_paths: [llength $names] egress nets, fewer wire lengths" }
set total 0.0
set longest 0.0
foreach {- length} $lengths {
  set total [expr {$total + $length}]
  set longest [expr {max($longest, $length)}]
}
puts [format "pin_paths: %-5s egress wire length %.1f um in all, %.1f um the longest" $label $total $longest]
