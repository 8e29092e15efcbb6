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
name = "tile"
lef  = "build/tile/tile.lef"
gds  = "build/tile/6_final.gds"
lib  = { slow = "build/tile/tile_slow.lib", fast = "build/tile/tile_fast.lib", typical = "build/tile/tile_typical.lib" }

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
sdc  = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the shift mode
# ----------------------------------------------------------------------------
# The shift mode keeps the functional budgets of the stream and ring ports,
# which are absolute, against its 10 ns clocks.
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.529]
output_ns = [0.0, 0.529]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["ring_cmd_*", "ring_rsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports are timed in both modes at 20% of the period of their chain's
# clock, since a chain can cross the whole die to its scan_out pin.
[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
