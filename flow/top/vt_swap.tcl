# ============================================================================
# vt_swap.tcl
# Top partition Vt swap and final views of the layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

# The parasitics come before the constraints, so that the mean clock
# arrival that the port budgets count from is that of the extracted tree.
# Read the other way round, a scan_in path gained 21 ps.
read_db $results_dir/eco.odb
set ::clock_tree_built 1

if {$top_vt_port_paths ne "kept" && $top_vt_parasitics ne "signoff"} {
  error "top_vt_port_paths $top_vt_port_paths needs top_vt_parasitics signoff"
}

# A grade whose swap times sign-off's parasitics has OpenROAD extract the
# layout again from its DEF, with the same rules and the database's via
# resistances, which the LEF lacks. The router's own extraction read single
# paths up to 14 ps faster than sign-off on the released tops.
proc extract_as_signoff {def_file spef_file} {
  global platform macro_lefs
  set script [open [file rootname $spef_file]_extract.tcl w]
  foreach lef [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
                      [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
                      $macro_lefs] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $def_file]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      puts $script "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
  puts $script [list write_spef $spef_file]
  close $script
  file delete $spef_file
  set log [file rootname $spef_file]_extract.log
  exec openroad -exit -no_init -no_splash -threads 4 [file rootname $spef_file]_extract.tcl >& $log
  if {![file exists $spef_file]} {
    error "OpenROAD wrote no parasitics: see $log"
  }
}

set vt_spef $results_dir/eco.spef
if {$top_vt_parasitics eq "signoff"} {
  set extract_dir $results_dir/vt_extract
  file mkdir $extract_dir
  write_def $extract_dir/eco.def
  set vt_spef $extract_dir/eco.spef
  extract_as_signoff $extract_dir/eco.def $vt_spef
}
puts "vt: parasitics from $vt_spef"
foreach corner $corners {
  read_spef -corner $corner $vt_spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Cells on the paths of the ports, tiles and SRAMs keep their Vt at grades
# that set top_vt_port_paths to kept, and those of the ports alone at
# ports, held by dont_touch for the swap. On the router's own parasitics,
# sign-off read a swapped scan_in path 27 ps and a path into a tile 12 ps
# worse than the flow. Flat timing across the tiles takes the port budgets
# from another reference register, and read a swapped scan_out path 27.5 ps
# under the top's own figure.
set macro_inputs  {}
set macro_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [string map {\[ \\[ \] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
    if {[$iterm isInputSignal]} {
      lappend macro_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend macro_outputs $pin
    }
  }
}

set port_cells  [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
                        [get_fanin -to [all_outputs] -only_cells -flat]]
set macro_cells [concat [get_fanin -to $macro_inputs -only_cells -flat] \
                        [get_fanout -from $macro_outputs -only_cells -flat]]
switch $top_vt_port_paths {
  kept    { set held_cells [concat $port_cells $macro_cells] }
  ports   { set held_cells $port_cells }
  free    { set held_cells {} }
  default { error "top_vt_port_paths is $top_vt_port_paths, not kept, ports or free" }
}
set kept_cells {}
foreach cell $held_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    lappend kept_cells $cell
  }
}
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}
puts "vt: [llength $kept_cells] cells on the paths of ports and macros kept"

# The margins of the ECO before it
set vt_setup_margin $top_vt_setup_margin
set vt_hold_margin  $hold_margin
source $flow_root/flow/common/vt_swap.tcl
if {[llength $kept_cells] > 0} {
  unset_dont_touch $kept_cells
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $results_dir/final.v

# The final parasitics, which the report, the timing views, the targets and
# the hand-off read, come from the same extraction as the swap's.
if {$top_vt_parasitics eq "signoff"} {
  extract_as_signoff $results_dir/final.def $results_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $results_dir/final.spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set report $results_dir/reports/final.rpt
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
if {$top_vt_parasitics ne "signoff"} {
  write_spef $results_dir/final.spef
}
