# ============================================================================
# cluster_eco_markers.txt : corner-spacing pairs to route once more
# ============================================================================
# Run 35a, sign-off routing check, Corner_Spacing on M3 at 662.751 133.049 and 662.679 135.299 um
m_axis_tdata[37] net5257
m_axis_tdata[41] net545
