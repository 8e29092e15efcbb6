# ============================================================================
# cluster.toml : sign-off configuration of the cluster top
# ============================================================================
include = "signoff/cluster.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------
[files]
synth = "build/cluster/1_synth.v"
odb   = "build/cluster/6_final.odb"
gds   = "build/cluster/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cluster.sdc", "constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster.sdc", "constraints/cluster_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
