# ============================================================================
# estimated_views.tcl
# Netlist and estimated parasitics of an unrouted level
# ============================================================================

# Stands in for the routed netlist and SPEF of a level that is placed but
# not yet routed, so that flat timing can run. Inputs by environment:
# DB_FILE, SDC_FILE, CORNER, TILE_LIB for a top, and OUT, the prefix of the
# netlist (OUT.v), parasitics (OUT.spef) and own timing figures (OUT.rpt).
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach name {DB_FILE SDC_FILE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

set tile_lib [expr {[info exists ::env(TILE_LIB)] ? $::env(TILE_LIB) : "$flow_root/build/wlx_tile/wlx_tile_$corner.lib"}]
set macro_libs {}
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $masters] {
  lappend macro_libs [expr {$master eq "wlx_tile" ? $tile_lib : "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib"}]
}
source $flow_root/scripts/targets/corner.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(OUT).spef

# Read again, so that the port budgets follow the estimated tree.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Physical cells have no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT).v

# Own figures, in the layout reports' form
set report $::env(OUT).rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
