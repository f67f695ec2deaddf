# ============================================================================
# 1200.tcl
# Speed grade 1200: core clock at 1.2 GHz
# ============================================================================

# Read by the constraints, the layout scripts and the target checks. Each
# setting is one 'set NAME VALUE' line, so that the Python checks read it
# too. Every grade's file sets the same names.

# Core clock period in ps
set grade_period 833

# Suffix of the grade's level names and build folders: wlx_tile_1200 and
# wlx_top_compact_1200 at this grade
set grade_suffix "_1200"

# ----------------------------------------------------------------------------
# Top partition constraints
# ----------------------------------------------------------------------------

# The port synchroniser's asynchronous clear drops vtx_ready and quad_valid
# as soon as rst_n falls. The timer leaves clear arcs out unless told, and at
# this period the drop to quad_valid missed its 478 ps by 2.9 ps on the
# released compact top, so the grade's repair and sign-off time them.
set top_reset_clear_arcs 1

# Scan stitching follows a synchroniser's data input back through inverters
# and buffers to find its first stage. Without it a chain of the grade's
# compact top ended on the commit request's first stage, behind an
# inverter, which sign-off's crossings check fails.
set top_scan_trace_inverters 1

# ----------------------------------------------------------------------------
# Lane tile outline
# ----------------------------------------------------------------------------

# Width in 8.64 um grid units, and the abstract whose pins the tile takes.
# Left empty, the width is the least that holds the cells at 60% and the
# pins are placed anew. This grade keeps the released tile, 19 units
# (164.16 um) wide, and its pins, so that it drops into the compact
# floorplan unchanged.
set tile_width_units 19
set tile_pins_lef views/wlx_tile.lef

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
# signoff, the ECO's layout extracted again as sign-off extracts it. The
# router's extraction read single paths up to 14 ps faster than sign-off.
set top_vt_parasitics signoff
# Cells on the paths of ports, tiles and SRAMs: kept at their Vt, ports
# (those of the ports alone kept) or free to move like the rest. Freeing
# any needs sign-off's parasitics. Flat timing reads the port budgets from
# another reference register than the top alone, and read a freed scan_out
# path 27.5 ps under the top's own figure.
set top_vt_port_paths ports
