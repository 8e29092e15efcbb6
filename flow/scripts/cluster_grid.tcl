# ============================================================================
# cluster_grid.tcl : cluster power grid, M7 straps and an M8 and M9 mesh
# ============================================================================

read_db $::env(FLOW_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Strips, channels and the straps over the tiles
# ============================================================================

# The mesh straps are the cluster's supply pins.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between these straps break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# The tiles' supply pins are their M6 straps, joined by the M7 straps that cross them.
# The grid's halo is smaller than the rows' 1.08 um, because the VSS rail of a channel's
# last row lies on the rows' edge. With the same halo its M5 straps stopped at that rail
# without a via, and the row drew its current along the rail from the next crossing channel.
define_pdn_grid -name tile -macro -cells tile -halo {0.81 0.81 0.81 0.81}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(FLOW_OUTPUT)
