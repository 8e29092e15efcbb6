# ============================================================================
# libraries.tcl : timing corners of the flow
# ============================================================================

source $::env(FLOW_KIT)/liberty_suppressions.tcl

# A view of a block is written with one corner loaded, so the session may name its corners.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
