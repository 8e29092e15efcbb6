# ============================================================================
# flat_skew_late_branch.sdc : east leaf of the clk trunk made late
# ============================================================================

# The leaf buffer of column 3 clocks two tiles. An extra 150 fF on its output net makes their
# flops arrive well after the rest.
set leaves [lsort -dictionary [lmap cell [get_cells clk_trunk_2_*] { get_full_name $cell }]]
set leaf   [lindex $leaves end]
set_load 150.0 [get_nets -of_objects [get_pins $leaf/Y]]
