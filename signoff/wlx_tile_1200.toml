# ============================================================================
# wlx_tile_1200.toml
# Lane tile sign-off configuration, 1.2 GHz speed grade
# ============================================================================

include = "signoff/wlx_tile_1200.limits.toml"
design = "designs/wlx_tile.json"

# The bench runs clk at the design's 889 ps unless a run names the grade's
# period, so the workload whose activity gives power runs at 833 ps.
power.workload = "test=workload +period_ns=0.833"

[files]
synth = "build/wlx_tile_1200/synth/wlx_tile.v"
def   = "build/wlx_tile_1200/final.def"
gds   = "build/wlx_tile_1200/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wlx_tile_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wlx_tile_1200_shift.sdc"]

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
committed = "views/wlx_tile_1200.lef"
built     = "build/handoff/wlx_tile_1200.lef"

[[rebuilt]]
committed = "views/wlx_tile_1200_*.lib"
built     = "build/handoff/wlx_tile_1200_*.lib"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# A recovery run that moved every logic cell to SLVT
[[fault]]
name    = "vt_mix_slvt_swap"
build   = "python3 tests/faults/slvt_swap.py build/wlx_tile_1200/final.def"
command = "python3 scripts/targets/vt_mix.py build/wlx_tile_1200/final.def --level wlx_tile_1200"
says    = "FAIL  wlx_tile_1200 SLVT"

# A floorplan two grid units (320 sites) wider than the outline's
[[fault]]
name    = "utilization_wide_rows"
build   = "python3 tests/faults/widen_rows.py build/wlx_tile_1200/final.def 320"
command = "python3 scripts/targets/utilization.py build/wlx_tile_1200/final.def --level wlx_tile_1200"
says    = "FAIL  wlx_tile_1200 utilization"

# Chain 3 cut at its 401st flop by a stitch tied low
[[fault]]
name    = "scan_cut_chain"
build   = "python3 tests/faults/cut_chain.py build/wlx_tile_1200/final.v 'u_datapath.u_band.right_edge[29]'"
command = "tests/scan/run.sh tile build/wlx_tile_1200/final.v"
says    = "FAIL  tile chains"
needs   = ["build/wlx_tile_1200/final.v"]

# The grade's abstract with one vertex-input pin moved 0.864 um along its
# edge, off the released tile's pin
[[fault]]
name    = "tile_pins_moved"
build   = "python3 tests/faults/move_pin.py views/wlx_tile_1200.lef 'vin_data[7]' 0 864"
command = "python3 scripts/targets/tile_pins.py views/wlx_tile.lef views/wlx_tile_1200.lef"
says    = "FAIL  tile pins"
