# ============================================================================
# flat_timing_reset_bound.sdc : reset pins bounded to 100 ps
# ============================================================================

# No port register is within 100 ps of its reset pin, so flat timing must report a reset miss.
set_max_delay 100.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
