# ============================================================================
# flat_timing.tcl
# Top and tiles timed flat at one corner
# ============================================================================

# Inputs by environment: TOP_NETLIST and TILE_NETLIST, TOP_SPEF and
# TILE_SPEF, CORNER (slow or fast), SDC_FILE, and TOP_REPORT with the top's
# own figures.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner   [input CORNER slow]
set sdc_file [input SDC_FILE $flow_root/constraints/wlx_top_func.sdc]
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file exists [input $name]]} {
    puts "FAIL  $name names no file: [input $name]"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The tile comes from its netlist, never from its abstract or timing view.
# No LEF is read, so the design is linked from Liberty alone and keeps its
# hierarchy, which read_spef -path needs.
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_libs {}
foreach sram {fakeram_256x128 fakeregfile_128x64} {
  lappend macro_libs $platform/lib/NLDM/$sram.lib
}
source $flow_root/scripts/targets/corner.tcl

read_verilog [input TILE_NETLIST]
read_verilog [input TOP_NETLIST]
# A cell that neither netlist nor Liberty defines would time as an empty box.
if {![link_design -no_black_boxes wlx_top]} {
  puts "FAIL  wlx_top does not link: a cell is in no netlist or Liberty file"
  exit 1
}

# Each tile instance takes the tile's own parasitics under its path.
read_spef [input TOP_SPEF]
set tiles [get_cells -filter "ref_name == wlx_tile"]
if {![llength $tiles]} {
  puts "FAIL  no wlx_tile instance in [input TOP_NETLIST]"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [input TILE_SPEF]
}
report_parasitic_annotation

# The port budgets follow the mean arrival over every register, the tiles'
# own included, so the constraints come after the parasitics.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The top's own figure of one kind, from its layout report
proc own_figure {report key} {
  if {$report eq "" || ![file exists $report]} {
    return ""
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line "^$key\\s+(-?\[0-9.\]+)" $text -> value]} {
    return $value
  }
  return ""
}

# Setup is judged at the slow corner, and hold at both.
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set failures 0
puts "$corner corner, [llength $tiles] tiles flat under wlx_top, propagated clocks"
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

  puts ""
  puts "Worst $check paths"
  report_checks -path_delay $side -group_path_count 5 -format end -digits 1
  report_checks -path_delay $side -group_path_count 1 -digits 1

  set own_worst [own_figure [input TOP_REPORT] "worst slack $side"]
  set own_total [own_figure [input TOP_REPORT] "tns $side"]
  if {$own_worst ne "" && $own_total ne ""} {
    puts [format "      %s flat WNS %.1f ps, TNS %.1f ps; the top alone %.1f ps, %.1f ps (flat less own %+.1f ps)" \
      $check $worst $total $own_worst $own_total [expr {$worst - $own_worst}]]
  } else {
    puts "FAIL  $check: no top figures to compare with in [input TOP_REPORT]"
    incr failures
  }
  set passed [expr {$worst >= 0}]
  incr failures [expr {!$passed}]
  puts [format "%s  %s at %s flat: WNS %.1f ps, TNS %.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $check $corner $worst $total]
}

if {$failures} {
  exit 1
}
