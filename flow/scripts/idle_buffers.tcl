# ============================================================================
# idle_buffers.tcl : removal of buffers that drive nothing
# ============================================================================

# A buffer or inverter whose output reaches no pin and no port is removed with its output net;
# one left without loads by that removal goes in the next pass. Returns the count by kind.
proc remove_idle_buffers {block} {
  set removed [dict create]
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      if {[$inst isDoNotTouch]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set name [$inst getName]
      set kind other
      foreach {pattern label} {clkload* dummy_load clkbuf* clock_tree *_trunk_* clock_tree clock_near_* clock_tree
                               *_local_* clock_tree hold* hold wire* long_wire rebuffer* repair split* repair} {
        if {[string match $pattern $name]} { set kind $label; break }
      }
      dict incr removed $kind
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
  return $removed
}
