# ============================================================================
# detail_route.tcl : detailed routing on M2 to M6
# ============================================================================

read_db $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)

if {![grt::have_routes]} { error "the database holds no global route" }

# The routing layers, M2 to M6, are set in the database at the floorplan.
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} { error "the design has unrouted nets" }

write_db $::env(FLOW_OUTPUT)
