# ============================================================================
# views.tcl
# Top partition LEF and timing view of one corner
# ============================================================================

# As for the tile, one corner is loaded a session and the constraints have
# no driving cell. scan_en is left free so that the view has the shift arcs,
# and test_mode stays at its functional value.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set corners [list $corner]

# The layout stages load SS and FF alone. The typical view takes the tile's
# typical view and the same SRAM views, which the kit gives at one corner.
if {$corner eq "typical"} {
  set tile_lib [setting TILE_LIB_TYPICAL ${tile_view_prefix}_typical.lib]
  if {![file exists $tile_lib]} {
    error "the tile's TT view $tile_lib is missing: write the tile's views first"
  }
  dict set macro_libs typical [list $platform/lib/NLDM/$cache_master.lib \
    $platform/lib/NLDM/$bank_master.lib $tile_lib]
}

read_db $results_dir/final.odb
source $flow_root/flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $results_dir/views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

write_timing_model -corner $corner -library_name wlx_top${grade_suffix}_$corner \
  $results_dir/wlx_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/wlx_top.lef
}
