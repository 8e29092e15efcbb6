# ============================================================================
# cluster_eco_func.sdc : functional mode of the ECO revision
# ============================================================================

set eco_constraints [file dirname [info script]]
source [file join $eco_constraints .. constraints cluster_func.sdc]
source [file join $eco_constraints cluster_eco_ports.sdc]
