# ============================================================================
# place.tcl
# Lane tile scan stitching and timing-driven placement
# ============================================================================

source flow/tile/settings.tcl
read_db $tile_dir/floorplan.odb
source flow/common/libraries.tcl
read_sdc $tile_sdc

# The layout is timed with scan_en free, so that shift paths get hold repair
# and scan_en gets a buffer tree. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement, blind to timing, gives the flops their places, and one
# chain for each scan input port is stitched by those places.
global_placement -density 0.65 -skip_io

source flow/common/scan.tcl
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chains
  }
}
set chain 0
foreach run [order_by_location $flops $chains] {
  stitch_scan_chain $run "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}
global_connect

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

global_placement -density 0.65 -timing_driven -routability_driven -skip_io
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $tile_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $tile_dir/place.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -digits 1}

write_db  $tile_dir/place.odb
write_def $tile_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $tile_dir/place.v
