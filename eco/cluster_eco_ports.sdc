# ============================================================================
# cluster_eco_ports.sdc : stream port budgets of the ECO revision
# ============================================================================

# Read after one of the base's constraint files, whose clocks, loads and minimum delays stand.
# A -max delay given again without -add_delay replaces the base's on the same clock.
source /opt/signoff/sdc.tcl
set eco_edge [at_mean_arrival clk]

# west ingress, 55%
set_input_delay  {*}$eco_edge -max 647.0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$eco_edge -max 647.0 [get_ports s_axis_* -filter "direction == output"]

# east egress, 50%
set_output_delay {*}$eco_edge -max 588.0 [get_ports m_axis_* -filter "direction == output"]
set_input_delay  {*}$eco_edge -max 588.0 [get_ports m_axis_* -filter "direction == input"]
