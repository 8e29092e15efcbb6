# ============================================================================
# cluster_eco_shift.sdc : scan shift mode of the ECO revision
# ============================================================================

set eco_constraints [file dirname [info script]]
source [file join $eco_constraints .. constraints cluster_shift.sdc]
source [file join $eco_constraints cluster_eco_ports.sdc]
