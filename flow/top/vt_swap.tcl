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
foreach corner $corners {
  read_spef -corner $corner $results_dir/eco.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Cells on the paths of the ports, tiles and SRAMs keep their Vt, held by
# dont_touch for the swap. Sign-off read a swapped scan_in path 27 ps and a
# path into a tile 12 ps worse than the flow.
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

set kept_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
                     [get_fanin -to [all_outputs] -only_cells -flat] \
                     [get_fanin -to $macro_inputs -only_cells -flat] \
                     [get_fanout -from $macro_outputs -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    lappend kept_cells $cell
  }
}
set_dont_touch $kept_cells
puts "vt: [llength $kept_cells] cells on the paths of ports and macros kept"

# The margins of the ECO before it
set vt_setup_margin $top_vt_setup_margin
set vt_hold_margin  $hold_margin
source $flow_root/flow/common/vt_swap.tcl
unset_dont_touch $kept_cells

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $results_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
write_spef    $results_dir/final.spef
