# ============================================================================
# clock_tree.tcl
# Clock insertion delay and skew of one level
# ============================================================================

# Inputs by environment: DB_FILE and SDC_FILE, CORNER (slow or fast),
# SPEF_FILE where the layout is extracted, and TILE_LIB for a top.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach name {DB_FILE SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name names no file"
    exit 1
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tile_lib [expr {[info exists ::env(TILE_LIB)] ? $::env(TILE_LIB) : "$flow_root/build/wlx_tile/wlx_tile_$corner.lib"}]
set macro_libs {}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  if {$master eq "wlx_tile"} {
    set lib $tile_lib
  } else {
    set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
  }
  if {![file exists $lib]} {
    puts "FAIL  no timing view of $master at $lib"
    exit 1
  }
  lappend macro_libs $lib
}
source $flow_root/scripts/targets/corner.tcl

# A block's own tree, from the min and max clock tree path tables of its
# view, as {pin {min|max {slews delays}}} for the rising edge
proc tree_tables {file} {
  set channel [open $file]
  set templates {}
  set tables {}
  set pin ""
  set kind ""
  while {[gets $channel line] >= 0} {
    if {[regexp {lu_table_template\(\s*"?([^")]+)"?\s*\)} $line -> template]} {
      set current_template $template
    } elseif {[regexp {index_1\s*\(\s*"([^"]+)"} $line -> index] && [info exists current_template]} {
      dict set templates $current_template [split [string map {" " ""} $index] ,]
      unset current_template
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
      set kind $side
    } elseif {$kind ne "" && [regexp {cell_rise\s*\(\s*"?([^")]+)"?\s*\)} $line -> template]} {
      set rise_template $template
    } elseif {$kind ne "" && [info exists rise_template] && [regexp {values\s*\(\s*"([^"]+)"} $line -> values]} {
      dict set tables $pin $kind [list [dict get $templates $rise_template] [split [string map {" " ""} $values] ,]]
      set kind ""
      unset rise_template
    }
  }
  close $channel
  return $tables
}

# Linear in the slew, and straight on beyond the table's ends
proc table_value {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 1}]
  if {$last == 0} {
    return [lindex $delays 0]
  }
  set index 0
  while {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $slews $index]
  set x1 [lindex $slews [expr {$index + 1}]]
  set y0 [lindex $delays $index]
  set y1 [lindex $delays [expr {$index + 1}]]
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set trees {}
if {[dict exists $macro_masters wlx_tile]} {
  set trees [tree_tables $tile_lib]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Port budgets in the SDC follow the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "read from [file tail $::env(SPEF_FILE)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Each sink's latency lies midway between its early and late arrival, less
# the clock edge. A tile's pin adds the tile's own tree at the pin's slew.
puts "$corner corner, propagated clocks, parasitics $parasitics"
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set failures_before $failures
  set latencies {flop {} macro {} tile {}}
  foreach {edge_option index suffix} {-rise_clock 0 rise -fall_clock 1 fall} {
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] $index]]
    foreach pin [all_registers $edge_option $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        continue
      }
      set early [get_property $pin arrival_min_$suffix]
      set late  [get_property $pin arrival_max_$suffix]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "FAIL  $name: no arrival at [get_full_name $pin]"
        incr failures
        continue
      }
      set kind flop
      if {[dict exists $macro_masters $master]} {
        set kind macro
        set port [get_property [get_property $pin liberty_port] name]
        if {$master eq "wlx_tile"} {
          if {![dict exists $trees $port min] || ![dict exists $trees $port max]} {
            puts "FAIL  $name: the tile view gives no clock tree delay on $port"
            incr failures
            continue
          }
          set kind tile
          set early [expr {$early + [table_value [dict get $trees $port min] [get_property $pin slew_min_$suffix]]}]
          set late  [expr {$late + [table_value [dict get $trees $port max] [get_property $pin slew_max_$suffix]]}]
        }
      }
      dict lappend latencies $kind [expr {($early + $late) / 2.0 - $edge_time}]
    }
  }

  set all [concat {*}[dict values $latencies]]
  if {![llength [dict get $latencies flop]]} {
    puts "FAIL  $name: the clock reaches no flop"
    incr failures
    continue
  }
  puts ""
  puts "Clock $name, latency in ps, midway between early and late arrival"
  puts [format "  %-26s %7s %8s %8s %8s" Sinks Count Min Max Mean]
  foreach {kind label} {flop "flops" macro "SRAMs" tile "tile pins, own tree added" all "all sinks"} {
    set values [expr {$kind eq "all" ? $all : [dict get $latencies $kind]}]
    if {[llength $values]} {
      puts [format "  %-26s %7d %8.1f %8.1f %8.1f" $label {*}[statistics $values]]
    }
  }
  lassign [statistics [dict get $latencies flop]] count low high mean
  puts [format "  %-26s %25.1f" "skew at the flops" [expr {$high - $low}]]
  if {[llength [dict get $latencies tile]]} {
    lassign [statistics [dict get $latencies tile]] - - - tile_mean
    puts [format "  %-26s %25.1f" "tile mean less flop mean" [expr {$tile_mean - $mean}]]
  }
  # A sink left out above fails the clock, whose figures then miss it.
  if {$failures > $failures_before} {
    puts "FAIL  $name: [expr {$failures - $failures_before}] sinks left out of the figures above"
  } else {
    puts "PASS  $name: insertion delay and skew measured at [llength $all] sinks; the specification sets no limit on either"
  }
}

if {$failures} {
  exit 1
}
