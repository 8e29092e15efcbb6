# ============================================================================
# cluster_eco_markers.txt : corner-spacing pairs to route once more
# ============================================================================
# Run 37, sign-off routing check, Corner_Spacing on M4 at 661.471 135.588 um
m_axis_tdata[32] net573
