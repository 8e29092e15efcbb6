# ============================================================================
# flat_timing_slew_limit.sdc : functional mode with a slew limit of 20 ps
# ============================================================================

# Read after the functional constraints: the design-wide limit lies below the slew of most pins
# of the cluster, so flat timing must report pins over their slew limit.
set_max_transition 20 [current_design]
