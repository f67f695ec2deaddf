# ============================================================================
# wlx_top_compact.toml
# Compact six-lane top sign-off configuration
# ============================================================================

# The second file holds the settings that both outlines share, and the
# third the bumps' feed points on the M9 straps, written by
# scripts/power_sources.py from the routed compact top.
include = [
  "signoff/wlx_top_compact.limits.toml",
  "signoff/wlx_top_common.toml",
  "signoff/wlx_top_compact.sources.toml",
]
design = "designs/wlx_top.json"

[files]
synth = "build/wlx_top_compact/synth/wlx_top.v"
def   = "build/wlx_top_compact/final.def"
gds   = "build/wlx_top_compact/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wlx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wlx_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Lane tiles
# ----------------------------------------------------------------------------

# The tile as released: its committed abstract and timing views, and its
# layout, which the tile's sign-off finds equal to those views.
[[macro]]
name = "wlx_tile"
lef  = "views/wlx_tile.lef"
gds  = "build/wlx_tile/final.gds"
lib  = { slow = "views/wlx_tile_slow.lib", typical = "views/wlx_tile_typical.lib", fast = "views/wlx_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# The abstract and timing views under views/ equal those of make handoff.
[[rebuilt]]
committed = "views/wlx_top_compact.lef"
built     = "build/handoff/wlx_top_compact.lef"

[[rebuilt]]
committed = "views/wlx_top_compact_*.lib"
built     = "build/handoff/wlx_top_compact_*.lib"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# The floorplan and router scripts run through make, whose -o keeps it from
# rebuilding the databases that the copy leaves out. The router scripts
# report to a log, so the command prints its verdicts, or the whole log when
# the target fails.

# A tile nudged 1.08 um east in the placed compact top, off the 8.64 um grid
[[fault]]
name    = "floorplan_tile_off_grid"
build   = "python3 tests/faults/move_tile.py build/wlx_top_compact/place.def 'g_tile[3].u_tile' 1080 0"
command = "make -o build/wlx_tile/place.odb -o build/wlx_top_compact/place.odb check-floorplan-compact"
says    = "FAIL  top   tile grid"
needs   = ["build/wlx_tile/place.def", "build/wlx_top_compact/place.def"]

# Tile 3 pushed 4.32 um east, which narrows its channel to the outline and
# widens the one to tile 0 to 12.96 um
[[fault]]
name    = "channels_tile_moved"
build   = "python3 tests/faults/move_tile.py build/wlx_top_compact/final.def 'g_tile[3].u_tile' 4320 0"
command = "python3 scripts/targets/channels.py build/wlx_top_compact/final.def --lef views/wlx_tile.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
says    = "FAIL  channels between tiles"

# The top's VSS drop raised to 2.95%, so that the sum with the tile's 0.32%
# passes 3%. The inputs are fixed copies of the reports' IR items, since a
# whole run writes its own report only at its end.
[[fault]]
name    = "ir_share_top_drop"
build   = "python3 tests/faults/raise_drop.py tests/cases/ir_share/wlx_top_compact.json VSS 2.95"
command = "python3 scripts/targets/ir_share.py tests/cases/ir_share/wlx_tile.json tests/cases/ir_share/wlx_top_compact.json"
says    = "FAIL  VSS: tile"

# The tile's parasitics tripled, as an extraction with the wrong rules
[[fault]]
name    = "flat_timing_tile_spef"
build   = "python3 tests/faults/scale_spef.py build/wlx_tile/final.spef 3"
command = "make -B -o build/wlx_top_compact/final.odb -o build/wlx_tile/final.odb build/targets/compact/flat_slow.log && grep -e '^PASS' -e '^FAIL' build/targets/compact/flat_slow.log || { cat build/targets/compact/flat_slow.log.new; false; }"
says    = "FAIL  setup at slow flat"
needs   = ["build/wlx_top_compact/final.v", "build/wlx_top_compact/final.spef", "build/wlx_tile/final.v", "build/wlx_tile/final.spef"]

# A tile view without its own clock tree, so that the tiles' insertion delay
# can't be added at their clock pins. The compact top reads the released
# view, so the fault damages that.
[[fault]]
name    = "clock_tree_no_tile_tree"
build   = "python3 tests/faults/drop_tree.py views/wlx_tile_slow.lib"
command = "make -B -o build/wlx_top_compact/final.odb build/targets/compact/clock_top_slow.log && grep -e '^PASS' -e '^FAIL' build/targets/compact/clock_top_slow.log || { cat build/targets/compact/clock_top_slow.log.new; false; }"
says    = "the tile view gives no clock tree delay"
needs   = ["build/wlx_top_compact/final.odb", "build/wlx_top_compact/final.spef"]

# A recovery run that moved every logic cell of the compact top to SLVT
[[fault]]
name    = "vt_mix_slvt_swap"
build   = "python3 tests/faults/slvt_swap.py build/wlx_top_compact/final.def"
command = "python3 scripts/targets/vt_mix.py build/wlx_top_compact/final.def --level wlx_top_compact"
says    = "FAIL  wlx_top_compact SLVT"

# A top chain cut at the feeder's choice register by a stitch tied low
[[fault]]
name    = "scan_cut_chain"
build   = "python3 tests/faults/cut_chain.py build/wlx_top_compact/final.v 'u_feeder.u_choice.chosen_q[1]'"
command = "tests/scan/run.sh top build/wlx_top_compact/final.v build/wlx_tile/final.v"
says    = "FAIL  top chains"
needs   = ["build/wlx_top_compact/final.v", "build/wlx_tile/final.v"]
