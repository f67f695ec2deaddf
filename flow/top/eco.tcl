# ============================================================================
# eco.tcl
# Top partition timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

# The parasitics come before the constraints, so that the mean clock
# arrival that the port budgets count from is that of the extracted tree.
# Read the other way round, the port paths read up to 21 ps better than
# sign-off reads them.
read_db $results_dir/route.odb
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $results_dir/route.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock M4-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Cells are recorded by master and place, so that the nets of every cell
# that repair adds, resizes or moves can be routed again.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc cell_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

remove_fillers
set before [cell_places $block]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [cell_nets $inst]
}
global_route -start_incremental

# The SDC holds scan_en and test_mode by case analysis, under which the
# timer checks no slew on their trees. Sign-off checks them, and read 31
# scan-enable pins of the AHB registers up to 5 ps over their 320 ps
# limit behind an x2 buffer, so every buffer and inverter of both trees
# smaller than x4 is raised to x4. A general slew repair here also
# buffered the long scan-out wires and lost 137 ps on them.
set frontier {}
foreach port {scan_en test_mode} {
  lappend frontier [[$block findBTerm $port] getNet]
}
set raised 0
while {[llength $frontier] > 0} {
  set further {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] ||
          ![regexp {^(BUF|INV)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind size flavor]} {
        continue
      }
      if {$size < 4} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$flavor]
        incr raised
      }
      lappend further [[$inst findITerm Y] getNet]
    }
  }
  set frontier $further
}
puts "eco: $raised buffers of the scan_en and test_mode trees raised to x4"

# The routed hub tree comes out faster than its estimate from the
# placement, and more so than the trunk's chains to the tiles, so the trunk
# is balanced again on the extracted wires.
source $flow_root/flow/top/trunk.tcl
find_trunk
set trunk_estimate ""
puts "eco: [balance_trunk] delay buffers on the clock trunk"
keep_trunk

repair_timing -setup -setup_margin $top_eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set touched {}
set after [cell_places $block]
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    lappend touched $name
  }
}
set removed {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
puts "eco: [llength $touched] cells added, resized or moved, [llength $removed] removed"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Wires of every net on a touched cell are removed and routed again from
# new guides. Supply nets keep their special wiring.
set nets {}
foreach name $touched {
  foreach net_name [cell_nets [$block findInst $name]] {
    dict set nets $net_name [$block findNet $net_name]
  }
}
foreach name $removed {
  foreach net_name [dict get $nets_before $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set nets $net_name $net
    }
  }
}
# Nets that the router left with a marker are routed again with them.
set channel [open $results_dir/reports/route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
close $channel

if {[dict size $nets] > 0} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
if {[dict size $nets] > 0} {
  puts "eco: [dict size $nets] nets routed again"
  detailed_route -output_drc $results_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 0
}
check_antennas -report_file $results_dir/reports/eco_antenna.rpt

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

# As after routing, the database comes before extraction, and the Vt swap
# writes the final DEF and netlist.
write_db      $results_dir/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $results_dir/reports/eco.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports {scan_en test_mode}]
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
write_spef    $results_dir/eco.spef
