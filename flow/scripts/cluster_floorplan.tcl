# ============================================================================
# cluster_floorplan.tcl : two rows of four tiles, west and east strips
# ============================================================================

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_lef $::env(FLOW_TILE_LEF)
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design cluster
read_sdc constraints/cluster.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [[ord::get_db] findMaster tile]
set tile_width  [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================

# The strips hold the ingress, ring master, barrier and reset on the west and the egress on the
# east. Channels are the specification's 12 um, and the edge rows carry the outer supply straps.
set strip    24.0
set channel  12.0
set edge      6.0
set margin    1.08

set die_width  [expr {2 * $strip + 4 * $tile_width + 3 * $channel}]
set die_height [expr {2 * $edge + 2 * $tile_height + $channel}]
puts [format "Cluster die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_KIT)/openRoad/make_tracks.tcl

# ============================================================================
# Tiles
# ============================================================================

# Row 0 is the north row, so that its south links face row 1's north links across the channel.
# Tiles are placed R0 on the grid of the M4 tracks and the rows. The pitches are rounded down
# to that grid, so that no channel comes out wider than the specification's 12 um.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set column_pitch [snap_down [expr {$tile_width + $channel}] 0.432]
set row_pitch    [snap_down [expr {$tile_height + $channel}] 2.16]
set first_x      [snap $strip 0.432]
set first_y      [snap $edge 2.16]

set tiles {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set name u_tile_${row}_${column}
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "tile $name not found" }
    set x [expr {$first_x + $column * $column_pitch}]
    set y [expr {$first_y + (1 - $row) * $row_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    lappend tiles $inst
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================

proc place_pin_row {edge names start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} \
               -location [list 0.096 [expr {0.012 + $position}]] }
      east { place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} \
               -location [list [expr {$die_width - 0.096}] [expr {0.012 + $position}]] }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

set middle [snap [expr {$die_height / 2.0}] 0.048]
set third  [snap [expr {2.0 * $die_height / 3.0}] 0.048]

# clock at the middle of the west edge, the ingress stream beside it
place_pin_row west {clk} $middle 0.192
set ingress [concat [bus s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready]
place_pin_row west $ingress [expr {$middle - 0.96 - 0.192 * [llength $ingress]}] 0.192
set host [concat ring_clk rst_n ring_rst_n [bus ring_cmd_data 8] ring_cmd_valid ring_cmd_ready [bus ring_rsp_data 8] ring_rsp_valid]
place_pin_row west $host [expr {$middle + 0.96}] 0.192
set scan_start [expr {$middle + 1.92 + 0.192 * [llength $host]}]
place_pin_row west [concat scan_en [bus scan_in 80]] $scan_start 0.192

# egress between the middle and the north third of the east edge, scan outputs below it
set egress [concat [bus m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tready]
set egress_pitch [snap [expr {($third - $middle) / [llength $egress]}] 0.048]
place_pin_row east $egress $middle $egress_pitch
place_pin_row east [bus scan_out 80] [expr {$middle - 0.96 - 0.192 * 80}] 0.192

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port [$port getName] has no place" }
}

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

write_db $::env(FLOW_OUTPUT)
