# ============================================================================
# tile_floorplan.tcl : tile outline, macros, keep-outs and pins
# ============================================================================

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design tile

# ============================================================================
# Scan flops
# ============================================================================

source [file join [file dirname [info script]] scan_replace.tcl]
read_sdc constraints/tile.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The core is sized from the scan netlist, so that cells and macros fill 54% of it at 1.4:1.
# Taps, the scan enable tree and placement repair have added about 1% to that area so far.
set utilization  0.54
set aspect       1.4
set growth       1.01
set margin       1.08

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core_area  [expr {$growth * $instance_area / $utilization}]
set die_height [expr {round(sqrt($core_area / $aspect)) + 2 * $margin}]
set die_width  [expr {round($aspect * sqrt($core_area / $aspect)) + 2 * $margin}]
puts [format "Outline: %.2f um2 of instances, die %.2f x %.2f um" $instance_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_KIT)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Columns from the data flow
# ============================================================================

# Standard-cell area of each group of units, west to east. The columns are sized to hold each group
# at the same density, so that the flit bus and the operand paths stay short.
set groups {
  west    {u_ring_node u_core u_regs}
  centre  {u_mac u_bank}
  east    {u_router u_bufmgr}
}
foreach {group units} $groups {
  dict set group_area $group 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} continue
  set unit [lindex [split [$inst getName] /] 0]
  foreach {group units} $groups {
    if {$unit in $units} { dict set group_area $group [expr {[dict get $group_area $group] + $area}] }
  }
}
foreach {group units} $groups {
  if {[dict get $group_area $group] == 0.0} { error "no cells found for the $group units $units" }
}

set ram64 [[[ord::get_db] findMaster fakeram_256x64] getWidth]
set ram32 [[[ord::get_db] findMaster fakeram7_256x32] getWidth]
set ram64_width [expr {$ram64 / double($dbu)}]
set ram32_width [expr {$ram32 / double($dbu)}]

# hard keep-out round every macro, and a half-free lane beside its pins for hold buffers
set halo       2.16
set pin_lane   4.32

set free_width [expr {$core_right - $core_left - $ram32_width - 2 * $ram64_width - 6 * $halo - 3 * $pin_lane}]
set total_area [tcl::mathop::+ {*}[dict values $group_area]]
foreach {group units} $groups {
  dict set group_width $group [expr {$free_width * [dict get $group_area $group] / $total_area}]
}
puts [format "Column widths: west %.1f centre %.1f east %.1f um" \
  [dict get $group_width west] [dict get $group_width centre] [dict get $group_width east]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set bank_a_x [snap [expr {$core_left + $ram32_width + 2 * $halo + $pin_lane + [dict get $group_width west]}] 0.432]
set bank_w_x [snap [expr {$bank_a_x + $ram64_width + 2 * $halo + 2 * $pin_lane + [dict get $group_width centre]}] 0.432]
set east_strip_x [expr {$bank_w_x + $ram64_width + $halo}]

# ============================================================================
# Macros
# ============================================================================

# Macro pins are on the M4 west edge: MY turns them east. Each macro sits flush with the core's
# north or south edge, and on a y that puts its pins on M4 tracks and rows.
set south [snap [expr {$core_bottom + 1.08}] 2.16]
set north [snap [expr {$core_top - 42.0 - 1.08}] 2.16]
if {$north > $core_top - 42.0} { set north [expr {$north - 2.16}] }
if {$north - $south - 42.0 - 2 * $halo < 4.32} { error "no room for the flit bus between stacked macros" }

set macro_plan [list \
  fakeram7_256x32 *             [snap [expr {$core_left + 1.08}] 0.432] $south MY \
  fakeram_256x64  u_bank/*a0*   $bank_a_x                               $north MY \
  fakeram_256x64  u_bank/*a1*   $bank_a_x                               $south MY \
  fakeram_256x64  u_bank/*w0*   $bank_w_x                               $north R0 \
  fakeram_256x64  u_bank/*w1*   $bank_w_x                               $south R0]

set placed {}
foreach {master pattern x y orientation} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "$master $pattern matches [llength $found] instances" }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} { error "macro [$inst getName] has no place" }
}

# ============================================================================
# Keep-outs
# ============================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

foreach inst $placed {
  set box [$inst getBBox]
  set lane [expr {round($pin_lane * $dbu)}]
  set gap  [expr {round($halo * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $gap}]
    set x2 [expr {$x1 + $lane}]
  } else {
    set x2 [expr {[$box xMin] - $gap}]
    set x1 [expr {$x2 - $lane}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $gap}] $x2 [expr {[$box yMax] + $gap}]]
  $blockage setMaxDensity 50
  $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

# East and west pins pair up at equal y, north and south pins at equal x, so that neighbouring
# tiles meet straight across the cluster's channels.
proc place_pin_row {edge names start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    if {$name ne ""} {
      switch $edge {
        west  { place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} \
                  -location [list 0.096 [expr {0.012 + $position}]] }
        east  { place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} \
                  -location [list [expr {$die_width - 0.096}] [expr {0.012 + $position}]] }
        south { place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
                  -location [list [expr {0.012 + $position}] 0.096] }
        north { place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
                  -location [list [expr {0.012 + $position}] [expr {$die_height - 0.096}]] }
      }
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

# west-east flit bus and ring, above the clock
set west_row [concat [bus w_in_flit 34] w_in_valid w_in_credit [bus ring_in_data 8] ring_in_valid]
set east_row [concat [bus e_out_flit 34] e_out_valid e_out_credit [bus ring_out_data 8] ring_out_valid]
place_pin_row west $west_row [expr {$middle + 0.96}] 0.192
place_pin_row east $east_row [expr {$middle + 0.96}] 0.192

# clock at the middle of the west edge, the rest below it
place_pin_row west {clk} $middle 0.192
set west_low [concat ring_clk rst_n ring_rst_n bar_release bar_arrive scan_en [bus scan_in 10]]
place_pin_row west [lreverse $west_low] [expr {$middle - 0.96 - 0.192 * [llength $west_low]}] 0.192
place_pin_row east [lreverse [bus scan_out 10]] [expr {$middle - 0.96 - 0.192 * 10}] 0.192

# north and south links centred over the east strip
set north_row [concat [bus n_in_flit 34] n_in_valid n_in_credit [bus n_out_flit 34] n_out_valid n_out_credit]
set south_row [concat [bus s_out_flit 34] s_out_valid s_out_credit [bus s_in_flit 34] s_in_valid s_in_credit]
set link_width [expr {0.096 * [llength $north_row]}]
set link_x [snap [expr {($east_strip_x + $core_right - $link_width) / 2.0}] 0.048]
if {$link_x + $link_width > $core_right} { error "the north and south links do not fit over the east strip" }
place_pin_row north $north_row $link_x 0.096
place_pin_row south $south_row $link_x 0.096

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port [$port getName] has no place" }
}

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

write_db $::env(FLOW_OUTPUT)
