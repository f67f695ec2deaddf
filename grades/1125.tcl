# ============================================================================
# 1125.tcl
# Speed grade of release 1.0 and 1.1: core clock at 1.125 GHz
# ============================================================================

# Read by the constraints, the layout scripts and the target checks. Each
# setting is one 'set NAME VALUE' line, so that the Python checks read it
# too. Every grade's file sets the same names.

# Core clock period in ps
set grade_period 889

# Suffix of the grade's level names and build folders: wlx_tile and
# wlx_top_compact at this grade
set grade_suffix ""

# ----------------------------------------------------------------------------
# Top partition constraints
# ----------------------------------------------------------------------------

# The port synchroniser's asynchronous clear drops vtx_ready and quad_valid
# as soon as rst_n falls. Releases 1.0 and 1.1 were closed and signed off
# without the timer's clear arcs, and the drop to quad_valid keeps +53.1 ps
# at this period when they are timed (design review, row G3).
set top_reset_clear_arcs 0

# Scan stitching follows a synchroniser's data input back through inverters
# and buffers to find its first stage. The release 1.0 top is stitched
# without it, and no chain of its ends on a first stage. The compact
# outline's settings turn it on.
set top_scan_trace_inverters 0

# ----------------------------------------------------------------------------
# Lane tile outline
# ----------------------------------------------------------------------------

# Width in 8.64 um grid units, and the abstract whose pins the tile takes.
# Left empty, the width is the least that holds the cells at 60% and the
# pins are placed anew.
set tile_width_units ""
set tile_pins_lef ""

# ----------------------------------------------------------------------------
# Lane tile repair targets, ps
# ----------------------------------------------------------------------------

# Setup margin of the repairs after placement, after the tree and at
# global route
set tile_setup_margin 0
# Hold margin above the uncertainty, since flat timing reads hold inside a
# tile a few ps worse than the tile alone
set tile_hold_margin 10
# Setup that a cell keeps on every path through it when the Vt recovery
# swaps it toward RVT. After a swap to 5 ps, flat timing across the
# hierarchy read a multiply-add path inside every tile at -6.4 ps, 11.4 ps
# under the tile's own figure.
set tile_vt_setup_margin 20
set tile_vt_hold_margin 10

# ----------------------------------------------------------------------------
# Top partition repair targets, ps
# ----------------------------------------------------------------------------

set top_hold_margin 10
# Extraction took 12.4 ps from the worst setup slack of global route on the
# first routed top, so repair at global route keeps that much in hand.
set top_route_setup_margin 15
set top_eco_setup_margin 5
set top_vt_setup_margin 5

# ----------------------------------------------------------------------------
# Top partition Vt recovery
# ----------------------------------------------------------------------------

# Parasitics that the swap times: router, the ECO's own extraction, or
# signoff, the ECO's layout extracted again as sign-off extracts it. This
# grade keeps the layouts of release 1.1, so it keeps the router's.
set top_vt_parasitics router
# Cells on the paths of ports, tiles and SRAMs: kept at their Vt, as in
# release 1.1, or free like the rest
set top_vt_port_paths kept
