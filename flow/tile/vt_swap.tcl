# ============================================================================
# vt_swap.tcl
# Lane tile Vt swap and final views of the layout
# ============================================================================

read_db build/wlx_tile/route.odb
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/wlx_tile_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner build/wlx_tile/route.spef
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Routing repaired setup to 0 ps and hold to 10 ps. A swapped cell keeps
# 20 ps of setup on every path through it. After a swap to 5 ps, flat
# timing across the hierarchy read a multiply-add path inside every tile
# at -6.4 ps, 11.4 ps under the tile's own figure.
set vt_setup_margin 20
set vt_hold_margin  10
source flow/common/vt_swap.tcl

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# A swap keeps each cell's footprint and pins, so the wires stand as routed.
write_db      build/wlx_tile/final.odb
write_def     build/wlx_tile/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} build/wlx_tile/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report build/wlx_tile/final.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
write_spef    build/wlx_tile/final.spef
