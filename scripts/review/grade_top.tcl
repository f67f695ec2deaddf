# ============================================================================
# grade_top.tcl
# A routed compact top timed at the grade's constraints
# ============================================================================

# Inputs by environment: DB_FILE, SPEF_FILE, SDC_FILE, CORNER (slow or
# fast), TILE_LIB (the tile's view at that corner) and SWAP_LIST, as in
# grade_tile.tcl. The script reads the SRAM reads and writes, the vertex
# and quad ports, the asynchronous and crossing bounds, hold, the clock
# arrivals at the registers and the tiles' pins, and the cells on failing
# setup paths, swapped to SLVT. Views load as in
# scripts/targets/corner.tcl, one corner a session.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/scripts/review/procs.tcl
foreach name {DB_FILE SPEF_FILE SDC_FILE TILE_LIB SWAP_LIST} {
  if {[review_input $name] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner [review_input CORNER slow]

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
set macro_libs {}
foreach master [dict keys $masters] {
  if {$master eq "wlx_tile"} {
    lappend macro_libs $::env(TILE_LIB)
  } else {
    lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
  }
}
source $flow_root/scripts/targets/corner.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "review: [file tail [file dirname $::env(DB_FILE)]] at $corner, [file tail $::env(SDC_FILE)],\
  clk period [get_property [get_clocks clk] period] ps, tile view [file tail $::env(TILE_LIB)]"
set cells [get_cells *]
review_print_counts "cells as laid out" [review_counts $cells]

proc summary {label} {
  foreach side {max min} {
    lassign [review_endpoints $side] count worst
    puts [format "review: %-44s %s: worst slack %7s ps, %5d failing endpoints" $label \
      [dict get {max setup min hold} $side] [review_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]] $count]
  }
}
summary "as laid out"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set rams     [get_cells -filter "ref_name == fakeram_256x128"]
set regfiles [get_cells -filter "ref_name == fakeregfile_128x64"]
set tiles    [get_cells -filter "ref_name == wlx_tile"]
set ram_out     [get_pins -of_objects $rams -filter "direction == output"]
set regfile_out [get_pins -of_objects $regfiles -filter "direction == output"]
set ram_in      [get_pins -of_objects $rams -filter "direction == input && is_clock == 0"]
set regfile_in  [get_pins -of_objects $regfiles -filter "direction == input && is_clock == 0"]
set tile_out    [get_pins -of_objects $tiles -filter "direction == output"]
set tile_in     [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set reg_clocks  [all_registers -clock_pins]
set reg_data    [all_registers -data_pins]

set classes [list \
  "vertex-cache SRAM read"        [list -through $ram_out] \
  "reorder SRAM read"             [list -through $regfile_out] \
  "vertex-cache SRAM write"       [list -to $ram_in] \
  "reorder SRAM write"            [list -to $regfile_in] \
  "vtx_valid, vtx_data to flops"  [list -from [get_ports {vtx_valid vtx_data*}]] \
  "flops to vtx_ready"            [list -from $reg_clocks -to [get_ports vtx_ready]] \
  "quad_ready to flops"           [list -from [get_ports quad_ready]] \
  "flops to quad_valid, quad_data" [list -from $reg_clocks -to [get_ports {quad_valid quad_data*}]] \
  "rst_n to vtx_ready"            [list -from [get_ports rst_n] -to [get_ports vtx_ready]] \
  "rst_n to every other end"      [list -from [get_ports rst_n] -to [concat $reg_data $tile_in]] \
  "hclk to clk"                   [list -from [get_clocks hclk] -to [get_clocks clk]] \
  "clk to hclk"                   [list -from [get_clocks clk] -to [get_clocks hclk]] \
  "tile to hub"                   [list -through $tile_out] \
  "hub to tile"                   [list -to $tile_in] \
]

foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach {label options} $classes {
    if {$side eq "min" && [string match "*to clk*" $label]} {
      continue
    }
    lassign [review_endpoints $side {*}$options] count worst
    puts [format "review: %-44s %s: %5d failing endpoints" "$check, $label" $check $count]
    review_class "$check, $label" $side {*}$options
  }
}

# rst_n drops vtx_ready and quad_valid through the port synchroniser's
# asynchronous clear, an arc that the timer leaves out unless told.
set sta_preset_clear_arcs_enabled 1
foreach {label ports} {"rst_n to vtx_ready" vtx_ready "rst_n to quad_valid" quad_valid} {
  review_class "setup, $label, clear arcs timed" max -from [get_ports rst_n] -to [get_ports $ports]
}
lassign [review_endpoints max] count worst
puts [format "review: %-44s setup: worst slack %7s ps, %5d failing endpoints" "clear arcs timed" \
  [review_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] $count]
set sta_preset_clear_arcs_enabled 0

# The ten worst ends of each SRAM read at setup
foreach {label pins} [list "vertex-cache SRAM read" $ram_out "reorder SRAM read" $regfile_out] {
  puts "review: $label, ten worst ends"
  report_checks -path_delay max -through $pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The hub's flops, the SRAMs' clock pins and the tiles' clock pins, the
# latency midway between early and late arrival
set hub [review_latencies clk {fakeram_256x128 fakeregfile_128x64 wlx_tile}]
review_spread "clk at the hub's flops" $hub
set sram_pins {}
foreach pin [get_pins -of_objects [concat $rams $regfiles] -filter "is_clock == 1"] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  lappend sram_pins [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
review_spread "clk at the SRAMs' clock pins" $sram_pins
set tile_pins {}
foreach tile $tiles {
  set pin [get_pins [get_full_name $tile]/clk]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  puts [format "review: %-44s early %7.1f  late %7.1f  slew %5.1f ps" "clk at [get_full_name $pin]" \
    $early $late [get_property $pin slew_max_rise]]
  lappend tile_pins [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
review_spread "clk at the tiles' clock pins" $tile_pins
review_spread "hclk at the fabric flops" [review_latencies hclk]

# ----------------------------------------------------------------------------
# Cells on failing setup paths, swapped to SLVT
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  lassign [review_failing_cells $cells] logic registers clock
  review_print_counts "logic cells on failing setup paths" [review_counts $logic]
  review_print_counts "registers on failing setup paths" [review_counts $registers]
  review_print_counts "clock cells on failing setup paths" [review_counts $clock]
  set channel [open $::env(SWAP_LIST) w]
  foreach cell $logic {
    puts $channel [get_full_name $cell]
  }
  close $channel
} else {
  set channel [open $::env(SWAP_LIST)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set logic [lmap name $names { expr {$name eq "" ? [continue] : [get_cells $name]} }]
}

set hold_before [review_hold_slacks 60]
lassign [review_swap_slvt $logic] swapped missing
puts "review: $swapped logic cells swapped to SLVT, $missing without an SLVT master of their footprint"
review_print_counts "cells after the swap" [review_counts $cells]
if {$corner eq "slow"} {
  set register_masters [lmap cell $registers { get_property $cell ref_name }]
  lassign [review_swap_slvt $registers] swapped missing
  puts "review: $swapped registers swapped to SLVT as well, $missing without an SLVT master"
  review_print_counts "cells with the registers swapped too" [review_counts $cells]
  foreach cell $registers master $register_masters {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
summary "logic on failing paths in SLVT"
review_hold_change "hold, logic on failing paths in SLVT" $hold_before [review_hold_slacks 60]
review_class "hold, worst path after the swap" min
if {$corner eq "slow"} {
  review_class "setup, worst path after the swap" max
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
}
