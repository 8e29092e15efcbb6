# ============================================================================
# tile_views.sdc : tile constraints for the timing views
# ============================================================================

set sdc_views 1
source [file join [file dirname [info script]] tile.sdc]
