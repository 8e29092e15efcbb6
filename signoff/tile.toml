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
sdc  = ["constraints/tile.sdc", "constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile.sdc", "constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Tile port budgets
# ----------------------------------------------------------------------------
# Link outputs leave a bare edge register, so the neighbour gets 80% of the
# period; link inputs keep 70% for the route lookup and the FIFO write.
[[timing.port]]
name       = ["e_out_flit*", "e_out_valid", "n_out_flit*", "n_out_valid", "s_out_flit*", "s_out_valid", "w_in_credit", "n_in_credit", "s_in_credit"]
modes      = ["func"]
output_pct = [0, 80]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = ["w_in_flit*", "w_in_valid", "n_in_flit*", "n_in_valid", "s_in_flit*", "s_in_valid", "e_out_credit", "n_out_credit", "s_out_credit"]
modes     = ["func"]
input_pct = [0, 30]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
