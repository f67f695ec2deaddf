# ============================================================================
# wlx_tile.toml
# Lane tile sign-off configuration
# ============================================================================

include = "signoff/wlx_tile.limits.toml"
design = "designs/wlx_tile.json"

[files]
synth = "build/wlx_tile/synth/wlx_tile.v"
def   = "build/wlx_tile/final.def"
gds   = "build/wlx_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wlx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wlx_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile port meets a flop on each side, and the wire between a hub flop
# and the tile pin takes 60% of the period. Scan ports in shift take 30%.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# SRAMs of the top's bench
# ----------------------------------------------------------------------------

# The tile is tested where it stands, in the top, so the bench needs the
# models of the top's SRAMs.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after the first placement, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# The abstract and timing views under views/ equal those of make handoff.
[[rebuilt]]
committed = "views/wlx_tile.lef"
built     = "build/handoff/wlx_tile.lef"

[[rebuilt]]
committed = "views/wlx_tile_*.lib"
built     = "build/handoff/wlx_tile_*.lib"
