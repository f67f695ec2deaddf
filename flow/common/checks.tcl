# ============================================================================
# checks.tcl
# Strict constraint reading and placed design checks
# ============================================================================

# Reads one SDC with every object query made strict: a query that finds
# nothing stops the run, so no constraint can silently match nothing.
proc read_sdc_strictly {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::loose_$query ::$query
    }
  }
}

# Fails on an unconstrained endpoint, a supply pin off its net or a broken
# grid, an illegal placement, or a macro off the die, turned by 90 degrees
# or over another macro.
proc check_placed_design {} {
  set block  [ord::get_db_block]
  set faults {}

  if {![check_setup -unconstrained_endpoints]} {
    lappend faults "unconstrained endpoints"
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "grid $net: $message"
    }
  }

  if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
  }
  set die    [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro [$inst getName] lies outside the die"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "macro [$inst getName] is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  foreach fault $faults {
    puts "check: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] checks failed"
  }
  puts "check: constraints, supplies, placement and [llength $macros] macros pass"
}
