# ============================================================================
# wlx_top_compact.tcl
# Compact six-lane outline, three by four slots
# ============================================================================

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The tile of the grade, by its committed abstract and timing views, whose
# files start with this prefix
set tile_view_prefix $flow_root/views/wlx_tile$grade_suffix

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

# Tiles fill the south edge, so the AHB-Lite pins stand in the channels of
# row 0, whose rows take their buffers, on M5 and M7. Inputs use the channel
# east of tile 5, which runs north to the fabric cells in slot (0,1), and
# outputs the channel east of tile 0, which runs north to slot (1,1). No
# channel holds all 84 ports: 8.64 um less the straps of both layers leaves
# about 30 pairs. Over a tile, on M7 alone, the router had no row for the
# ports' buffers and no layer below M7 to jog on, and left slews of up to
# 455 ps and shorts against the tile. The test pins follow the vertex pins
# down the vertex slot's west edge.
set test_pin_edge    west
set south_pin_layers {M5 M7}

# AHB-Lite rows on the south edge, as {ports kind slots}: a channel row is
# named by the slot column east of its channel.
set south_pin_rows {
  {{hclk hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} channel 1}
  {{ahb_hrdata* ahb_hreadyout ahb_hresp} channel 2}
}

# Scan stitching follows a synchroniser's data input back through inverters
# and buffers at every grade of this outline. With the feeder of commit
# 3ceb496 the old rule ended chain 72 on the commit request's first stage.
set top_scan_trace_inverters 1
