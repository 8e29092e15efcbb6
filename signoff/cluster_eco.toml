# ============================================================================
# cluster_eco.toml : sign-off configuration of the cluster's ECO revision
# ============================================================================
include = ["signoff/cluster_eco.limits.toml", "signoff/cluster.limits.toml"]
design  = "design.json"

[vars]
eco = "build/eco"                  # signoff run ... -D eco=FOLDER for a trial's database

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------
# The ECO changes no function, so its netlist is proved equal to the base's routed netlist,
# scan included.
[files]
synth = "build/cluster/6_final.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/cluster/6_final.odb"
keep   = ["logic", "clock_tree", "placement", "outline", "ports"]
reason = "the ECO revision moves the egress pins and reroutes their nets on the base's routed database; ingress hold chains short of the ECO budget take faster thresholds in place, so cells keep their places but not their masters"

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
sdc  = ["eco/cluster_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/cluster_eco_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the shift mode
# ----------------------------------------------------------------------------
# The shift mode keeps the functional budgets of the ring ports, which are absolute, against
# its 10 ns clocks. The stream ports' budgets of both modes stand in the ECO limits.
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
# The base's routed netlist holds the chains, so equivalence compares them too.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan chains are stitched after placement in the base; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The reset inputs are asynchronous and clear both flops of their reset synchronizers. The ring
# master's node is the tile's ring node, with the same two-phase handshake.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync_rst_n.stage1", "u_reset.u_sync_rst_n.q"]
reason = "asynchronous reset input clearing both flops of a reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_sync_ring_rst_n.stage1", "u_reset.u_sync_ring_rst_n.q"]
reason = "asynchronous reset input clearing both flops of a reset synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.u_node.acknowledge", "u_ring_master.u_node.request"]
reason = "two-phase handshake toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset.top_rst_n", "u_ring_master.u_node.ring_reset"]
reason = "each side sees the other's reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.u_node.hold_write", "u_ring_master.u_node.hold_addr", "u_ring_master.u_node.hold_data"]
to     = ["u_ring_master.u_node.acc_write", "u_ring_master.u_node.acc_addr", "u_ring_master.u_node.acc_wdata"]
reason = "held on the ring side while the request is out; taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.u_node.clk_status", "u_ring_master.u_node.clk_rdata"]
to     = ["u_ring_master.u_node.frame_data", "u_ring_master.u_node.response_status"]
reason = "held on the clk side until the next request; taken on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["u_reset.tile_rst_n"]
to     = ["u_tile_*_*.rst_n"]
reason = "inside the tile, rst_n reaches ring_clk only through u_ring_node.u_sync_clk_running, which the tile's own crossings check"
