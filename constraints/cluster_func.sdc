# ============================================================================
# cluster_func.sdc : functional mode of the cluster
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] cluster.sdc]

# Scan enable is held low in the functional mode only. The flow leaves it free, so that shift paths
# get their hold repair, and the shift mode times it.
set_case_analysis 0 [get_ports scan_en]
