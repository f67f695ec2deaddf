# ============================================================================
# abstract.tcl
# Lane tile LEF abstract for the top
# ============================================================================

# Until the tile is routed the abstract comes from its placement, whose
# outline, pins and power pins are final. Every layer that the tile uses is
# closed over the whole die, so the top routes over it on M7 alone.
read_db build/wlx_tile/place.odb
write_abstract_lef -bloat_occupied_layers build/wlx_tile/wlx_tile.lef
