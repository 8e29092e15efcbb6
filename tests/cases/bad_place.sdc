# ============================================================================
# bad_place.sdc : tile constraints with a stray name and a dropped budget
# ============================================================================

source constraints/tile.sdc

# a port that the tile does not have
set_false_path -from [get_ports w_in_flits*]

# the east link's valid loses its output delay, so it is timed to nothing
unset_output_delay -clock clk [get_ports e_out_valid]
