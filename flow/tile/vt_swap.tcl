# ============================================================================
# vt_swap.tcl
# Lane tile Vt swap and final views of the layout
# ============================================================================

source flow/tile/settings.tcl
read_db $tile_dir/route.odb
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $tile_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $tile_dir/route.spef
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Routing repaired setup and hold to the grade's margins, and a swapped
# cell keeps the grade's Vt recovery margins on every path through it.
set vt_setup_margin $tile_vt_setup_margin
set vt_hold_margin  $tile_vt_hold_margin
source flow/common/vt_swap.tcl

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# A swap keeps each cell's footprint and pins, so the wires stand as routed.
write_db      $tile_dir/final.odb
write_def     $tile_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $tile_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $tile_dir/final.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
write_spef    $tile_dir/final.spef
