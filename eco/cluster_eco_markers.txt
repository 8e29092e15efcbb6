# ============================================================================
# cluster_eco_markers.txt : corner-spacing pairs to route once more
# ============================================================================
