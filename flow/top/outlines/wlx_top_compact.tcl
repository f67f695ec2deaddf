# ============================================================================
# wlx_top_compact.tcl
# Compact six-lane outline, three by four slots
# ============================================================================

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The tile as released, by its committed abstract and timing views
set tile_view_dir  $flow_root/views

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# The bounding box in slots, and the notch's southwest corner in slots. The
# notch is the box's northeast quarter, so the inside corner lies halfway
# across column 1, and the west arm's column 1 is a half column of hub.
set slot_columns    3
set slot_rows       4
set corner_slot     {1.5 2}

# Slot of each hub unit, as {column row}. The cache and the east banks
# share slot (1,1) below the inside corner, the north banks stand in the
# half column, and the vertex slot on the west edge takes the vertex logic
# and the fabric clock's cells. The tiles take the six other slots.
set cache_slot      {1 1}
set north_bank_slot {1 2}
set east_bank_slot  {1 1}
set fabric_slot     {0 1}
set vertex_slot     {0 1}

# The fabric clock's cells keep to the south half of the vertex slot, clear
# of the vertex corner and the clock trunk along the slot's north edge.
set fabric_box      {0 1 1 0.5}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# Tiles fill the south edge, so the AHB-Lite pins stand on M7 alone, which
# the tiles leave free, and reach the fabric cells over tile (0,0). The
# test pins follow the vertex pins down the vertex slot's west edge.
set test_pin_edge    west
set south_pin_layers {M7}
