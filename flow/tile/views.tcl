# ============================================================================
# views.tcl
# Lane tile LEF and timing view of one corner
# ============================================================================

source flow/tile/settings.tcl
# One corner is loaded in each session, because with both loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top. The
# constraints have no driving cell, which would otherwise be counted into
# every arc of the clock port. scan_en is left free, so that the view has
# the arcs of both modes.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
read_db $tile_dir/final.odb
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $tile_dir/views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $tile_dir/final.spef

write_timing_model -corner $corner -library_name wlx_tile${grade_suffix}_$corner \
  $tile_dir/wlx_tile_$corner.lib

# The top routes over the tile on M7 only, so every layer the tile uses is
# closed over its whole outline.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $tile_dir/wlx_tile.lef
}
