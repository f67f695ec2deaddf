# ============================================================================
# grade_flat.tcl
# Top and tiles timed flat at the grade's constraints
# ============================================================================

# Inputs by environment: TOP_NETLIST and TILE_NETLIST, TOP_SPEF and
# TILE_SPEF, SDC_FILE, CORNER (slow or fast), and optionally TILE_SWAP_LIST
# and TOP_SWAP_LIST, the cells that grade_tile.tcl and grade_top.tcl
# found on failing setup paths. The design is read as
# scripts/targets/flat_timing.tcl reads it. The script reads the clock's
# arrival at every flop, the hub's and the tiles', setup and hold across
# the hierarchy and inside the tiles, and hold again with the listed cells
# in SLVT in every tile and in the top.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/scripts/review/procs.tcl
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE} {
  if {![file exists [review_input $name]]} {
    puts "FAIL  $name names no file: [review_input $name]"
    exit 1
  }
}
set corner [review_input CORNER slow]

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_libs {}
foreach sram {fakeram_256x128 fakeregfile_128x64} {
  lappend macro_libs $platform/lib/NLDM/$sram.lib
}
source $flow_root/scripts/targets/corner.tcl
read_verilog [review_input TILE_NETLIST]
read_verilog [review_input TOP_NETLIST]
if {![link_design -no_black_boxes wlx_top]} {
  puts "FAIL  wlx_top does not link"
  exit 1
}
read_spef [review_input TOP_SPEF]
set tiles [get_cells -filter "ref_name == wlx_tile"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [review_input TILE_SPEF]
}
set ::clock_tree_built 1
read_sdc [review_input SDC_FILE]
set_propagated_clock [all_clocks]

puts "review: flat [file tail [file dirname [review_input TOP_NETLIST]]] with [llength $tiles]\
  [file tail [file dirname [review_input TILE_NETLIST]]] at $corner, [file tail [review_input SDC_FILE]],\
  clk period [get_property [get_clocks clk] period] ps"

# ----------------------------------------------------------------------------
# Clock arrival at every flop
# ----------------------------------------------------------------------------

# A pin inside a tile has a hierarchical instance name.
proc in_tile {pin_name} {
  return [expr {[string first / $pin_name] < [string last / $pin_name]}]
}

set all [review_latencies clk {fakeram_256x128 fakeregfile_128x64}]
set hub {}
set in_tiles {}
dict for {pin latency} $all {
  if {[in_tile $pin]} {
    dict set in_tiles $pin $latency
  } else {
    dict set hub $pin $latency
  }
}
review_spread "clk at the hub's flops" $hub
foreach tile $tiles {
  set prefix "[get_full_name $tile]/"
  set own {}
  dict for {pin latency} $in_tiles {
    if {[string first $prefix $pin] == 0} {
      dict set own $pin $latency
    }
  }
  review_spread "clk at the flops of [get_full_name $tile]" $own
}
review_spread "clk at the tiles' flops" $in_tiles
review_spread "clk at every flop, hub and tiles" $all
set hub_mean  [expr {[tcl::mathop::+ {*}[dict values $hub]] / double([dict size $hub])}]
set tile_mean [expr {[tcl::mathop::+ {*}[dict values $in_tiles]] / double([dict size $in_tiles])}]
puts [format "review: %-44s %+.1f ps" "tiles' flop mean less the hub's flop mean" [expr {$tile_mean - $hub_mean}]]

# ----------------------------------------------------------------------------
# Timing across the hierarchy and inside the tiles
# ----------------------------------------------------------------------------

set tile_data [lmap pin [all_registers -data_pins] {
  expr {[in_tile [get_full_name $pin]] ? $pin : [continue]}
}]
set tile_clocks [lmap pin [all_registers -clock_pins] {
  expr {[in_tile [get_full_name $pin]] ? $pin : [continue]}
}]
set hub_clocks [lmap pin [all_registers -clock_pins] {
  expr {![in_tile [get_full_name $pin]] ? $pin : [continue]}
}]

proc timing {label} {
  set sides [expr {$::corner eq "slow" ? {max min} : {min}}]
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    lassign [review_endpoints $side] count worst
    puts [format "review: %-44s %s: worst slack %7s ps, %5d failing endpoints" $label $check \
      [review_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]] $count]
    review_class "$check, $label, inside a tile" $side -from $::tile_clocks -to $::tile_data
    review_class "$check, $label, tile to hub" $side -from $::tile_clocks -to [all_registers -data_pins] \
      -through [get_pins -of_objects $::tiles -filter "direction == output"]
    review_class "$check, $label, hub to tile" $side -from $::hub_clocks -to $::tile_data
  }
}
timing "as laid out"
set hold_before [review_hold_slacks 60]

# ----------------------------------------------------------------------------
# Cells on failing setup paths in SLVT
# ----------------------------------------------------------------------------

proc names_of {file} {
  if {$file eq "" || ![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lmap name $names { expr {$name eq "" ? [continue] : $name} }]
}

set swap {}
foreach name [names_of [review_input TOP_SWAP_LIST]] {
  lappend swap [get_cells [review_escape $name]]
}
set tile_names [names_of [review_input TILE_SWAP_LIST]]
foreach tile $tiles {
  set prefix [review_escape [get_full_name $tile]]
  foreach name $tile_names {
    lappend swap [get_cells $prefix/[review_escape $name]]
  }
}
if {[llength $swap]} {
  lassign [review_swap_slvt $swap] swapped missing
  puts "review: $swapped cells swapped to SLVT in the top and the tiles, $missing without an SLVT master"
  timing "logic on failing paths in SLVT"
  review_hold_change "hold, logic on failing paths in SLVT" $hold_before [review_hold_slacks 60]
}
