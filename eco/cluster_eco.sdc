# ============================================================================
# cluster_eco.sdc : flow constraints of the ECO revision
# ============================================================================

set eco_constraints [file dirname [info script]]
source [file join $eco_constraints .. constraints cluster.sdc]
source [file join $eco_constraints cluster_eco_ports.sdc]
