# ============================================================================
# cluster_shift.sdc : scan shift mode of the cluster, both clocks at 10 ns
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] cluster.sdc]
