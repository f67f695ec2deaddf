# ============================================================================
# procs.tcl
# Shared procedures of the grade review scripts
# ============================================================================

# Sourced by the review scripts after the design is linked. Every proc
# works on the timer's cells, so that a database and a flat netlist read
# alike. Figures are printed on lines that start with 'review:'.

proc review_input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc review_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "none"
  }
  return [format "%.1f" $value]
}

# Vt of a standard cell's master: R, L or SL, or empty for physical cells,
# macros and blocks
proc review_flavor {master} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

# Flops, latches and clock gates, which the plan keeps at RVT
proc review_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

# A cell that drives or reads a clock: the trees' buffers and inverters
proc review_on_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc review_output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Worst slack over a cell's outputs, max (setup) or min (hold)
proc review_cell_slack {cell side} {
  set worst 1e30
  foreach pin [review_output_pins $cell] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Standard cells by Vt, physical cells left out as the Vt mix target does
proc review_counts {cells} {
  set counts {R 0 L 0 SL 0}
  foreach cell $cells {
    set flavor [review_flavor [get_property $cell ref_name]]
    if {$flavor ne ""} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc review_print_counts {label counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts [format "review: %-44s no cell" $label]
    return
  }
  puts [format "review: %-44s R %6d  L %6d  SL %6d  of %6d  SLVT %5.1f%%  RVT %5.1f%%" $label \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]
}

# Every standard cell that lies on a path with negative setup slack: the
# worst slack through a cell's output is the worst of every path through
# it. Returns {logic registers clock}, each a list of cells.
proc review_failing_cells {cells} {
  set logic {}
  set registers {}
  set clock {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[review_flavor $master] eq ""} {
      continue
    }
    if {[review_is_register $master]} {
      # A register lies on a failing path as its start or its end.
      set worst 1e30
      foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
      if {$worst < 0} {
        lappend registers $cell
      }
      continue
    }
    if {[review_cell_slack $cell max] >= 0} {
      continue
    }
    if {[review_on_clock $cell]} {
      lappend clock $cell
    } else {
      lappend logic $cell
    }
  }
  return [list $logic $registers $clock]
}

# The SLVT master of a cell's master with the same footprint, or empty
proc review_slvt_master {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} {
    return ""
  }
  set found [get_lib_cells -quiet */$faster]
  if {![llength $found]} {
    return ""
  }
  return [lindex $found 0]
}

# Swaps each named cell to SLVT; returns the number swapped and the number
# that has no SLVT master of its footprint
proc review_swap_slvt {cells} {
  set swapped 0
  set missing 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[review_flavor $master] eq "SL"} {
      continue
    }
    set faster [review_slvt_master $master]
    if {$faster eq ""} {
      incr missing
      continue
    }
    replace_cell $cell $faster
    incr swapped
  }
  return [list $swapped $missing]
}

# Number of endpoints with negative slack, and the worst slack
proc review_endpoints {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 {*}$args]
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [list [llength $paths] $worst]
}

# The worst path of a class, on one line, and its full report
proc review_class {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts "review: $label: no path"
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts [format "review: %-44s slack %7s ps  %s -> %s" $label [review_ps [get_property $path slack]] $start $end]
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -digits 1 -fields {slew cap} {*}$args
}

# A cell or pin name as a pattern that matches only itself
proc review_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Latency of every rising-edge register clock pin, midway between early and
# late, as {pin latency}; clock gates and the named masters left out
proc review_latencies {clock {skip {}}} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master in $skip} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc review_spread {label latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    puts "review: $label: no sink"
    return
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "review: %-44s %6d sinks  %7.1f to %7.1f ps  mean %7.1f  spread %5.1f ps" $label \
    [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Hold slack of every endpoint under a bound, as {endpoint slack}
proc review_hold_slacks {bound args} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $bound {*}$args] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

# Hold before and after a change: endpoints under each bound, the worst,
# and the largest loss of one endpoint's slack
proc review_hold_change {label before after} {
  foreach {name slacks} [list before $before after $after] {
    set values [dict values $slacks]
    set under10 [llength [lmap value $values { expr {$value < 10 ? 1 : [continue]} }]]
    set under20 [llength [lmap value $values { expr {$value < 20 ? 1 : [continue]} }]]
    set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e30}]
    puts [format "review: %-44s %-6s worst %7s ps, %5d endpoints under 10 ps, %5d under 20 ps" $label $name \
      [review_ps $worst] $under10 $under20]
  }
  set loss 0.0
  set where ""
  set lost 0
  set lost_worst 1e30
  dict for {end slack} $after {
    set old [expr {[dict exists $before $end] ? [dict get $before $end] : 1e30}]
    if {$slack < $old - 0.05} {
      incr lost
      set lost_worst [expr {min($lost_worst, $slack)}]
    }
    if {$old < 1e20 && $old - $slack > $loss} {
      set loss [expr {$old - $slack}]
      set where $end
    }
  }
  puts [format "review: %-44s %d endpoints lost hold slack, the most %.1f ps at %s" $label $lost $loss $where]
  puts [format "review: %-44s worst hold slack among them %s ps" $label [review_ps $lost_worst]]
}
