# ============================================================================
# route.tcl
# Lane tile global and detailed routing, fill and extraction
# ============================================================================

source flow/tile/settings.tcl
read_db $tile_dir/cts.odb
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $tile_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 and M3 carry the cells' pins and lose more of their tracks to them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_iterations 50 \
  -congestion_report_file $tile_dir/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $tile_dir/congestion_repair.rpt

repair_antennas -ratio_margin 20
set report $tile_dir/groute.rpt
estimate_parasitics -global_routing
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_design_area}
write_db $tile_dir/groute.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $tile_dir/route_drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $tile_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers come in each Vt, because a row's implant follows its cells.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches. The Vt swap writes the final DEF and netlist from it.
write_db      $tile_dir/route.odb

# ----------------------------------------------------------------------------
# Extraction and results
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $tile_dir/route.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
write_spef    $tile_dir/route.spef
