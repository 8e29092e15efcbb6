# ============================================================================
# route_frozen.tcl : detailed routing of a few nets on a routed database
# ============================================================================

# The detailed router reworks every net whose wires it reads, so a reroute of a handful of ECO
# nets on a routed database ran each pass over the whole block (about 40 minutes a pass on the
# tile at 4 threads) and started from markers that it read into the existing route (run 30).
# Here every routed net that the edits left alone is frozen for the route: its wire is detached
# from the net and kept, the net becomes a special net whose shapes (segments, patches and vias)
# stand as special wires, its instance pins leave it, and its global-route guides are kept
# aside. The router keeps clear of those shapes and pins and routes only the nets left open.
# After the route the special wires go, and each net gets its pins, its own wire, unchanged, and
# its guides back.

namespace eval frozen {
  variable nets {}
}

# Routing levels that a wire shape touches: its layer's, or a via's two
proc frozen::levels {s} {
  if {[$s isVia]} {
    set via [$s getTechVia]
    if {$via eq "NULL"} { set via [[$s getVia] getTechVia] }
    if {$via eq "NULL"} { return {1 2 3 4 5 6 7 8 9} }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  return [[$s getTechLayer] getRoutingLevel]
}

# The shapes of the nets left open, grown by the halo, in bins of 1 um for each routing level:
# their pins (a cell's on M1 and M2, a macro's on every level) and, once they are routed, their
# wires. Returns {bin {level,i,j -> {{x1 y1 x2 y2} ...}}}.
proc frozen::open_shapes {block open_nets halo} {
  set dbu  [$block getDbUnitsPerMicron]
  set bin  $dbu
  set grow [expr {int($halo * $dbu)}]
  set bins [dict create]
  set boxes {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $open_nets {
    foreach iterm [$net getITerms] {
      set levels [expr {[[[$iterm getInst] getMaster] isBlock] ? {1 2 3 4 5 6 7 8 9} : {1 2}}]
      lappend boxes [list [$iterm getBBox] $levels]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set s [$shape cget -shape]
        lappend boxes [list [$s getBox] [levels $s]]
      }
    }
  }
  foreach entry $boxes {
    lassign $entry box levels
    set x1 [expr {[$box xMin] - $grow}]
    set y1 [expr {[$box yMin] - $grow}]
    set x2 [expr {[$box xMax] + $grow}]
    set y2 [expr {[$box yMax] + $grow}]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        foreach level $levels { dict lappend bins $level,$i,$j [list $x1 $y1 $x2 $y2] }
      }
    }
  }
  return [list $bin $bins]
}

# Freezes every routed signal net that is not in the list 'open_nets' (dbNet handles) and has no
# shape within 'halo' um of their pins or wires on the same routing level. The router does not
# hold its new wires to every rule against a special net's shapes (corner spacing on M2 and M3
# was missed in fifteen places on the tile, run 31), so the nets beside the open ones stay as
# they are, routed, and the router checks and, where it must, reroutes them with the rest. The
# open nets have no wires in the first attempt, so eco.tcl routes at least twice.
proc frozen::freeze {block open_nets {halo 0.2}} {
  variable nets
  set nets {}
  set open [dict create]
  foreach net $open_nets { dict set open $net 1 }
  # A negative halo freezes every net that is not open.
  set bin 0
  if {$halo >= 0} { lassign [open_shapes $block $open_nets $halo] bin bins }

  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set boxes 0
  set near  0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes {}
    set close 0
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} {
          set point [$shape cget -point]
          set via [$s getTechVia]
          if {$via eq "NULL"} { set via [$s getVia] }
          if {$via eq "NULL"} { error "frozen: a via of [$net getName] has no definition" }
          lappend shapes [list via $via [$point getX] [$point getY]]
        } else {
          lappend shapes [list rect [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
        }
        if {!$close && $bin > 0} {
          set sx1 [$s xMin]
          set sy1 [$s yMin]
          set sx2 [$s xMax]
          set sy2 [$s yMax]
          foreach level [levels $s] {
            for {set i [expr {$sx1 / $bin}]} {$i <= $sx2 / $bin && !$close} {incr i} {
              for {set j [expr {$sy1 / $bin}]} {$j <= $sy2 / $bin && !$close} {incr j} {
                if {![dict exists $bins $level,$i,$j]} continue
                foreach grown [dict get $bins $level,$i,$j] {
                  lassign $grown x1 y1 x2 y2
                  if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} { set close 1; break }
                }
              }
            }
          }
        }
      }
    }
    if {$close} {
      incr near
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $shapes {
      if {[lindex $entry 0] eq "via"} {
        lassign $entry - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $entry - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    # The router reads every net's guides and rejects those of a special net (DRT-0218), so
    # they are kept aside.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    # The router ends in a crash (dbITerm::setAccessPoint, as it writes the access points) when a
    # special net holds instance pins, so the pins leave the net for the route; an unconnected
    # pin is an obstruction to the router.
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    lappend nets [list $net $wire $swire $guides $iterms]
  }
  puts "frozen: [llength $nets] nets frozen as $boxes special shapes, [llength $open_nets] left to route, $near routed nets beside them left as they are"
  return [llength $nets]
}

# Gives every frozen net its own wire back and removes the special shapes.
proc frozen::thaw {} {
  variable nets
  foreach entry $nets {
    lassign $entry net wire swire guides iterms
    odb::dbSWire_destroy $swire
    foreach iterm $iterms { $iterm connect $net }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "frozen: [$net getName] was routed while frozen" }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
  }
  puts "frozen: [llength $nets] nets thawed"
  set nets {}
}
