# ============================================================================
# flat_skew_late_branch.sdc : east leaf of the clk trunk 150 ps late
# ============================================================================

# The leaf buffer of column 3 clocks two tiles, whose flops then arrive 150 ps after the rest.
set leaves [lsort -dictionary [get_full_name [get_cells clk_trunk_2_*]]]
set leaf   [lindex $leaves end]
set_annotated_delay -cell -from [get_pins $leaf/A] -to [get_pins $leaf/Y] 150.0
