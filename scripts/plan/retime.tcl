# ============================================================================
# retime.tcl
# A routed level timed at another grade's constraints, its failing
# endpoints sorted by class
# ============================================================================

# Inputs by environment: DB_FILE, SPEF_FILE and SDC_FILE, CORNER (slow or
# fast), CHECK (setup or hold), and TILE_LIB for a top. Each failing
# endpoint is counted once, at its worst path, in the class of its
# startpoint and endpoint:
#   ports in, ports out      from an input or to an output port
#   async and scan           from rst_n, scan_en or test_mode, between the
#                            core and fabric clocks, or at a reset pin
#   tile to hub, hub to tile from or to a tile's pin
#   SRAM read, SRAM write    from or to an SRAM's pin
#   unit NAME                the rest, by the endpoint's unit
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach name {DB_FILE SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name names no file"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set check  [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set macro_libs {}
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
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

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc master_of {pin_name} {
  set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc unit_of {pin_name} {
  set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_datapath" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return "(top cells)"
}

proc class_of {start end start_clock end_clock} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port   [expr {[string first / $end] < 0}]
  if {$start_port && [lsearch -exact {rst_n scan_en test_mode hresetn} $start] >= 0} {
    return "async and scan"
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return "async and scan"
  }
  if {!$end_port && [regexp {/(RESET|SET|SE|SI)\w*$} $end]} {
    return "async and scan"
  }
  if {$start_port} {
    return "ports in"
  }
  if {$end_port} {
    return "ports out"
  }
  set start_master [master_of $start]
  set end_master   [master_of $end]
  if {$start_master eq "wlx_tile"} {
    return "tile to hub"
  }
  if {$end_master eq "wlx_tile"} {
    return "hub to tile"
  }
  if {[string match fake* $start_master]} {
    return "SRAM read"
  }
  if {[string match fake* $end_master]} {
    return "SRAM write"
  }
  return "unit [unit_of $end]"
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

set delay [expr {$check eq "setup" ? "max" : "min"}]
# Endpoints up to 100 ps of slack are read, so that a class with no
# failing endpoint still shows how close it comes.
set ends [find_timing_paths -path_delay $delay -group_path_count 400000 -endpoint_path_count 1 \
  -slack_max 100 -sort_by_slack]
set counts {}
set failing 0
set total 0.0
set worst_all 1e9
set worst {}
set example {}
foreach end $ends {
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin   [get_full_name [get_property $end endpoint]]
  set start_clock [get_property $end startpoint_clock]
  set end_clock   [get_property $end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}]
  set end_clock   [expr {$end_clock eq "" ? "" : [get_full_name $end_clock]}]
  set slack [get_property $end slack]
  set class [class_of $start_pin $end_pin $start_clock $end_clock]
  if {![dict exists $counts $class]} {
    dict set counts $class 0
  }
  if {$slack < 0} {
    dict incr counts $class
    incr failing
    set total [expr {$total + $slack}]
  }
  set worst_all [expr {min($worst_all, $slack)}]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start_pin -> $end_pin"
  }
}

puts [format "retime: %s %s at %s, %d failing endpoints" [file tail [file dirname $::env(DB_FILE)]] \
  $check $corner $failing]
puts [format "  %-32s %9s %11s  %s" class failing "worst (ps)" "worst path"]
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-32s %9d %11.1f  %s" $class [dict get $counts $class] [dict get $worst $class] \
    [dict get $example $class]]
}
puts [format "  worst slack %.1f ps, total over the failing endpoints %.1f ps" $worst_all $total]
puts "  classes with no endpoint under 100 ps of slack are not listed"
