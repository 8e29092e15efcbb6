# ============================================================================
# tile.toml : sign-off configuration of the tile partition
# ============================================================================
include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------
[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/6_final.odb"
gds   = "build/tile/6_final.gds"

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
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Tile port budgets
# ----------------------------------------------------------------------------
# Link outputs leave a bare edge register, so the neighbour gets 80% of the
# period. Link inputs keep 70% for the route lookup and the FIFO write.
[[timing.port]]
name       = ["e_out_flit*", "e_out_valid", "n_out_flit*", "n_out_valid", "s_out_flit*", "s_out_valid", "w_in_credit", "n_in_credit", "s_in_credit", "bar_arrive"]
output_pct = [0, 80]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = ["w_in_flit*", "w_in_valid", "n_in_flit*", "n_in_valid", "s_in_flit*", "s_in_valid", "e_out_credit", "n_out_credit", "s_out_credit", "bar_release", "rst_n"]
input_pct = [0, 30]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The ring passes one register stage a tile at 100 MHz, so half the period
# is left to each side.
[[timing.port]]
name      = ["ring_in_data*", "ring_in_valid", "ring_rst_n", "ring_out_data*", "ring_out_valid"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports are timed in both modes, at 30% in and 80% out of their clock.
[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
input_pct  = [0, 30]
output_pct = [0, 80]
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

# ----------------------------------------------------------------------------
# Clock-domain crossings of the ring node
# ----------------------------------------------------------------------------
# A two-phase request and acknowledge pass between ring_clk and clk through
# two-flop synchronizers. The access held on the ring side, and the answer held
# on the clk side, are taken only after the synchronized toggle is seen.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "two-phase handshake toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_ring_node.u_sync_clk_running.stage1"]
reason = "the ring side sees the clk reset through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ring_node.ring_reset"]
reason = "the clk side sees the ring reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_write", "u_ring_node.hold_addr", "u_ring_node.hold_data"]
to     = ["u_ring_node.acc_write", "u_ring_node.acc_addr", "u_ring_node.acc_wdata"]
reason = "held on the ring side while the request is out; taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.clk_status", "u_ring_node.clk_rdata"]
to     = ["u_ring_node.frame_data", "u_ring_node.response_status"]
reason = "held on the clk side until the next request; taken on the synchronized acknowledge"
