# ============================================================================
# cts.tcl
# Lane tile clock tree, and timing repair behind it
# ============================================================================

source flow/tile/settings.tcl
read_db $tile_dir/place.odb
source flow/common/libraries.tcl
read_sdc $tile_sdc
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Flops and clock gates stay RVT, and the tree's buffers are SLVT. Against
# RVT buffers in clusters of 24 within 40 um, that took the mean insertion
# at the slow corner from 387 to 258 ps, estimated after placement. The
# skew bound keeps the builder from trading skew for slack, which the port
# budgets at the tree's mean arrival would pay for at the top.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 32 -sink_clustering_max_diameter 60 -max_skew 30
set_propagated_clock [all_clocks]

# The port budgets count from the tree's mean arrival, so the constraints
# are read again now that a tree exists.
set ::clock_tree_built 1
read_sdc $tile_sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Setup and hold are repaired to the grade's margins, hold above the
# uncertainty, because flat timing reads hold inside a tile a few ps worse
# than the tile alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $tile_dir/cts.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}

write_db $tile_dir/cts.odb
