# ============================================================================
# cts.tcl
# Top partition clock trees, and timing repair behind them
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

read_db $results_dir/place.odb
read_sdc $sdc_file

set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tiles' clock pins carry the insertion delay of their views, so the
# tree reaches them that much earlier than the hub's flops.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30
set_propagated_clock [all_clocks]

# The port budgets count from the trees' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $results_dir/reports/cts.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}

write_db $results_dir/cts.odb
