# ============================================================================
# flat_load.tcl : both levels' netlists and parasitics in one session
# ============================================================================

proc flat_fail {message} {
  puts "flat_load: FAIL $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "$name is not set" }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} { flat_fail "cannot read $file" }
}

# ============================================================================
# Netlists
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cluster

set tiles [get_cells -filter "ref_name == tile" *]
if {[llength $tiles] != 8} { flat_fail "[llength $tiles] tile instances found, not 8" }

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# The SRAMs inside the tiles have a typical view only, so they carry the tile's own 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
