# ============================================================================
# flat_timing_reset_cut.sdc : rst_n cut from every path
# ============================================================================

# With rst_n false from every path, flat timing must miss its port registers.
set_false_path -from [get_ports rst_n]
