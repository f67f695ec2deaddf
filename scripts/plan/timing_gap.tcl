# ============================================================================
# timing_gap.tcl
# Flow slack of a routed top by path class
# ============================================================================

# The top is loaded as its Vt swap loads it, from flow/top/settings.tcl and
# the grade's settings (TOP_OUTLINE, WLX_GRADE and TOP_RESULTS as for the
# flow). Inputs by environment, all optional:
#   GAP_DB, GAP_SPEF   database and parasitics, by default final.odb of
#                      the level's build folder and the parasitics that
#                      the grade's Vt swap timed (final.spef beside it, or
#                      vt_extract/eco.spef, whose wires are the same)
#   GAP_ENDPOINTS      file of endpoint names, one a line, whose slack is
#                      printed at each check
#   GAP_TSV            file that takes every endpoint's slack
#   GAP_REPORT         endpoints whose worst setup path at the first corner
#                      is reported in full
#   GAP_CORNERS        corners loaded together, by default slow and fast
#   GAP_REREAD         1 to read the parasitics again after the constraints
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow top settings.tcl]
set corners [setting GAP_CORNERS {slow fast}]
set reread  [setting GAP_REREAD 0]
set db_file [setting GAP_DB $results_dir/final.odb]
if {$top_vt_parasitics eq "signoff"} {
  set spef_file [setting GAP_SPEF [file dirname $db_file]/vt_extract/eco.spef]
} else {
  set spef_file [setting GAP_SPEF [file rootname $db_file].spef]
}
foreach file [list $db_file $spef_file] {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $flow_root/flow/common/libraries.tcl
read_db $db_file
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$reread} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}
report_parasitic_annotation -report_unannotated

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {$master eq $::tile_master} {
    return tile
  }
  if {$master eq $::cache_master || $master eq $::bank_master} {
    return sram
  }
  return cell
}

proc class_of {start end} {
  set from [master_of $start]
  set to   [master_of $end]
  if {$from eq "port"} {
    return "ports in"
  }
  if {$to eq "port"} {
    return "ports out"
  }
  if {$to eq "tile"} {
    return "into tiles"
  }
  if {$from eq "tile"} {
    return "out of tiles"
  }
  if {$to eq "sram"} {
    return "into SRAMs"
  }
  if {$from eq "sram"} {
    return "out of SRAMs"
  }
  return "inside the hub"
}

set classes {"ports in" "ports out" "into tiles" "out of tiles" "into SRAMs" "out of SRAMs" "inside the hub"}

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

set named {}
if {[info exists ::env(GAP_ENDPOINTS)] && $::env(GAP_ENDPOINTS) ne ""} {
  set channel [open $::env(GAP_ENDPOINTS)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      dict set named [string trim $line] 1
    }
  }
  close $channel
}

set table {}
if {[info exists ::env(GAP_TSV)] && $::env(GAP_TSV) ne ""} {
  set table [open $::env(GAP_TSV) w]
}

puts "gap: $db_file, $spef_file, corners $corners, parasitics read again $reread"
foreach {check delay corner} {setup max slow hold min fast hold min slow} {
  if {$corner ni $corners} {
    continue
  }
  set worst {}
  set example {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set slack     [get_property $end slack]
    set class     [class_of $start_pin $end_pin]
    set end_name  [get_full_name $end_pin]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set example $class $end_name
    }
    if {$table ne ""} {
      puts $table [join [list $check $corner [format %.2f $slack] $class $end_name [get_full_name $start_pin]] \t]
    }
    if {[dict exists $named $end_name]} {
      puts [format "gap: %s %s %-14s %8.1f ps  %s" $check $corner $class $slack $end_name]
    }
  }
  foreach class $classes {
    if {[dict exists $worst $class]} {
      puts [format "gap: %s %s %-14s worst %8.1f ps at %s" $check $corner $class \
        [dict get $worst $class] [dict get $example $class]]
    }
  }
}
if {$table ne ""} {
  close $table
}

foreach name [setting GAP_REPORT {}] {
  set pins [get_ports -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_pins $name]
  }
  report_checks -to $pins -corner [lindex $corners 0] -format full_clock_expanded -fields {slew cap} -digits 2
}
