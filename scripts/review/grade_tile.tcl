# ============================================================================
# grade_tile.tcl
# A routed tile timed at the grade's constraints
# ============================================================================

# Inputs by environment: DB_FILE, SPEF_FILE, SDC_FILE, CORNER (slow or
# fast) and SWAP_LIST. At the slow corner the script counts the cells on
# every failing setup path, writes the logic cells' names to SWAP_LIST,
# swaps them to SLVT and times the tile again. At the fast corner it reads SWAP_LIST and
# reads hold before and after the same swap. Views load as in
# scripts/targets/corner.tcl, one corner a session.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow_root/scripts/review/procs.tcl
foreach name {DB_FILE SPEF_FILE SDC_FILE SWAP_LIST} {
  if {[review_input $name] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner [review_input CORNER slow]

read_db $::env(DB_FILE)
set macro_libs {}
source $flow_root/scripts/targets/corner.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "review: [file tail [file dirname $::env(DB_FILE)]] at $corner, [file tail $::env(SDC_FILE)],\
  period [get_property [get_clocks clk] period] ps"
set cells [get_cells *]
review_print_counts "cells as laid out" [review_counts $cells]

# ----------------------------------------------------------------------------
# Timing as laid out
# ----------------------------------------------------------------------------

proc summary {label} {
  foreach side {max min} {
    lassign [review_endpoints $side] count worst
    puts [format "review: %-44s %s: worst slack %7s ps, %5d failing endpoints" $label \
      [dict get {max setup min hold} $side] [review_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]] $count]
  }
}
summary "as laid out"

# The tile's ports meet a hub flop on each side with 60% of the period.
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  review_class "$check, tile inputs to flops" $side -from [all_inputs] -to [all_registers -data_pins]
  review_class "$check, flops to tile outputs" $side -from [all_registers -clock_pins] -to [all_outputs]
}
review_class "hold, worst path" min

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
  # Registers go back to their own Vt for the timing below, as the plan keeps them.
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
