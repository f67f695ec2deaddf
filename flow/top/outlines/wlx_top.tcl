# ============================================================================
# wlx_top.tcl
# Release 1.0 outline, four by four slots
# ============================================================================

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The tile's views from its own build at the grade, whose files start with
# this prefix
set tile_view_prefix $flow_root/build/wlx_tile$grade_suffix/wlx_tile

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# The bounding box in slots, and the notch's southwest corner in slots.
# The notch is the box's northeast quarter.
set slot_columns    4
set slot_rows       4
set corner_slot     {2 2}

# Slot of each hub unit, as {column row}, counted from the southwest. The
# tiles take the other slots of the L, nearest the inside corner first. The
# vertex slot, west of the cache, takes no tile, so that the vertex pins
# enter beside the hub and rst_n reaches the quad pins within its 534 ps.
set cache_slot      {1 1}
set north_bank_slot {1 2}
set east_bank_slot  {2 1}
set fabric_slot     {0 0}
set vertex_slot     {0 1}

# The fabric clock's cells keep to this box, {column row width height} in
# slots.
set fabric_box      {0 0 1 1}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# The AHB-Lite and test pins share the south edge of the fabric slot, and
# the chains of the top's own flops enter in the channel that runs north
# from the south edge to the inside corner.
set test_pin_edge    south
set south_pin_layers {M5 M7}

# AHB-Lite rows on the south edge, as {ports kind slots}: one row about
# the middle of the fabric slot
set south_pin_rows {
  {{hclk hresetn ahb_*} centre 0.5}
}
