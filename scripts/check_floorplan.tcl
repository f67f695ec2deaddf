# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of both placed levels
# ============================================================================

# Run from the project's root with OpenROAD; TOP_DEF, TILE_DEF and TILE_LEF
# name other layouts. Each check prints one line, and any failure ends the
# run with exit status 1.
set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/flow/top/settings.tcl
set top_def  [setting TOP_DEF  $results_dir/place.def]
set tile_def [setting TILE_DEF $flow_root/build/wlx_tile/place.def]

# The tiles' utilisation target, and the check's own tolerances
set tile_utilisation 60.0
set tile_tolerance   5.0
# The target holds for the routed tile. The placed tile is judged against
# it less the growth that the tile's floorplan allows for the clock tree
# and repair.
set tile_growth      1.067
set pin_corner_reach 30.0

set failures 0
proc report_check {level name passed detail} {
  puts [format "%-4s  %-4s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $level $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Runs one check body, and fails the check if the body cannot run.
proc run_check {level name body} {
  if {[catch {uplevel 1 $body} message]} {
    report_check $level $name 0 "cannot run: [lindex [split $message \n] 0]"
  }
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

proc load_layout {lefs def} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    if {![file exists $lef]} {
      error "$lef is missing"
    }
    odb::read_lef $db $lef
  }
  if {![file exists $def]} {
    error "$def is missing"
  }
  return [[odb::read_def [$db getTech] $def] getBlock]
}

set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# A rectangle of a master in the placed instance's coordinates, for the
# mirrored orientations that the floorplan allows
proc placed_rect {inst x0 y0 x1 y1} {
  set box    [$inst getBBox]
  set master [$inst getMaster]
  switch [$inst getOrient] {
    R0   { set rect [list $x0 $y0 $x1 $y1] }
    MX   { set rect [list $x0 [expr {[$master getHeight] - $y1}] $x1 [expr {[$master getHeight] - $y0}]] }
    MY   { set rect [list [expr {[$master getWidth] - $x1}] $y0 [expr {[$master getWidth] - $x0}] $y1] }
    R180 { set rect [list [expr {[$master getWidth] - $x1}] [expr {[$master getHeight] - $y1}] \
                          [expr {[$master getWidth] - $x0}] [expr {[$master getHeight] - $y0}]] }
    default { error "[$inst getName] is turned to [$inst getOrient]" }
  }
  lassign $rect x0 y0 x1 y1
  return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
               [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}

# Mean position of an instance's signal pins from its centre
proc pin_corner {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      lassign [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
      incr count
    }
  }
  set bbox [$inst getBBox]
  return [list [expr {$sum_x / $count - ([$bbox xMin] + [$bbox xMax]) / 2.0}] \
               [expr {$sum_y / $count - ([$bbox yMin] + [$bbox yMax]) / 2.0}]]
}

# Port that drives a pin, through buffers, inverters and clock gates
proc root_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Follows one chain from its scan input port to its scan output port and
# returns the flops in order. Between two flops the search passes through
# buffers and inverters, which placement may have put on the way.
proc trace_chain {block scan_in scan_out} {
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  while {1} {
    if {[llength $flops] > 100000} {
      error "$scan_in runs in a loop"
    }
    set frontier [list $net]
    set seen [dict create]
    set next ""
    for {set depth 0} {$depth < 24 && $next eq "" && [llength $frontier]} {incr depth} {
      set further {}
      foreach candidate $frontier {
        foreach bterm [$candidate getBTerms] {
          if {[$bterm getName] eq $scan_out} {
            return $flops
          }
        }
        foreach iterm [$candidate getITerms] {
          set inst [$iterm getInst]
          set pin  [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            set next $inst
            break
          }
          if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            set next [list $inst $index]
            break
          }
          set output [$inst findITerm Y]
          if {$pin eq "A" && $output ne "NULL" && [$inst findITerm B] eq "NULL" &&
              [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
            dict set seen [$output getNet] 1
            lappend further [$output getNet]
          }
        }
        if {$next ne ""} {
          break
        }
      }
      set frontier $further
    }
    if {$next eq ""} {
      error "$scan_in ends after [llength $flops] flops at net [$net getName] without reaching $scan_out"
    }
    lappend flops $next
    if {[llength $next] == 2} {
      lassign $next inst index
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      set net [[$next findITerm QN] getNet]
    }
  }
}

# A net reaches a port directly or through buffers and inverters
proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set further {}
    foreach candidate $frontier {
      if {$candidate eq "NULL"} {
        continue
      }
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [$inst findITerm Y] ne "NULL" && [$inst findITerm B] eq "NULL"} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $further
  }
  return 0
}

# A strap centre lies on the shared pattern: VDD at the offset, VSS half a
# pitch further, each repeated at the pitch.
proc on_strap_pattern {layer net centre} {
  set phase [expr {$net eq "VSS" ? $::strap_pitch($layer) / 2 : 0}]
  set residue [expr {fmod($centre - $::strap_offset($layer) - $phase, $::strap_pitch($layer))}]
  return [expr {abs($residue) < 0.0005 || abs($residue - $::strap_pitch($layer)) < 0.0005}]
}

# Supply straps of a block's special wires on the given layers, each as
# {net layer centre width} in microns across the strap
proc supply_straps {block layers} {
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set low [$box xMin]
          set high [$box xMax]
        } else {
          set low [$box yMin]
          set high [$box yMax]
        }
        lappend straps [list $net_name [[$box getTechLayer] getName] \
          [um $block [expr {($low + $high) / 2.0}]] [um $block [expr {$high - $low}]]]
      }
    }
  }
  return $straps
}

# Track positions of a layer along its preferred direction, as a set
proc track_positions {block layer_name} {
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks [dict create]
  foreach position $positions {
    dict set tracks $position 1
  }
  return $tracks
}

proc die_points {def} {
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA\s+(.*);} $line -> points]} {
      close $channel
      return [regexp -all -inline {\d+} $points]
    }
  }
  close $channel
  error "no DIEAREA in $def"
}

proc routing_layer_range {file} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line {^\s*set_routing_layers\s+-signal\s+(\S+)} $text -> range] &&
      ![regexp -line {^\s*set\s+signal_layers\s+(\S+)} $text -> range]} {
    error "no signal layer range in $file"
  }
  return $range
}

proc limits_top_layer {file {key top_layer}} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $text -> layer]} {
    error "no $key in $file"
  }
  return $layer
}

# ============================================================================
# Lane tile
# ============================================================================

set tile_block ""
run_check tile layout {
  set tile_block [load_layout $cell_lefs $tile_def]
}

if {$tile_block ne ""} {
  set die [$tile_block getDieArea]
  set tile_width  [um $tile_block [$die dx]]
  set tile_height [um $tile_block [$die dy]]

  run_check tile outline {
    set columns [expr {$tile_width / $grid_unit}]
    set rows    [expr {$tile_height / $grid_unit}]
    set row_count [llength [$tile_block getRows]]
    set passed [expr {abs($columns - round($columns)) < 1e-6 && abs($rows - round($rows)) < 1e-6
                      && $row_count % 2 == 0}]
    report_check tile outline $passed [format "%.2f x %.2f um, %g x %g grid units, %d rows" \
      $tile_width $tile_height $columns $rows $row_count]
  }

  run_check tile utilisation {
    set cell_area 0.0
    foreach inst [$tile_block getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$tile_block getCoreArea]
    set percent [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
    set placed_target [expr {$tile_utilisation / $tile_growth}]
    report_check tile utilisation [expr {abs($percent - $placed_target) <= $tile_tolerance}] \
      [format "%.1f%% of the core placed, target %.1f%% (%.0f%% routed) within %.0f points" \
        $percent $placed_target $tile_utilisation $tile_tolerance]
  }

  run_check tile keep-outs {
    set macros 0
    foreach inst [$tile_block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    report_check tile keep-outs [expr {$macros == 0}] "$macros macros, none expected"
  }

  # Signal pins sit on two adjacent edges within reach of one corner, on
  # M4 or M6 across east and west edges and M5 across north and south.
  run_check tile pins {
    set corners [dict create]
    set wrong {}
    set count 0
    foreach bterm [$tile_block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr count
          set layer [[$box getTechLayer] getName]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set corner [list [expr {2 * $x > [$die xMax]}] [expr {2 * $y > [$die yMax]}]]
          dict incr corners $corner
          set edge_x [expr {[lindex $corner 0] ? [$die xMax] : [$die xMin]}]
          set edge_y [expr {[lindex $corner 1] ? [$die yMax] : [$die yMin]}]
          if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
            set allowed {M4 M6}
            set along [expr {abs($y - $edge_y)}]
          } elseif {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
            set allowed {M5}
            set along [expr {abs($x - $edge_x)}]
          } else {
            set allowed {}
            set along 0
          }
          if {$layer ni $allowed} {
            lappend wrong "[$bterm getName] ($layer)"
          } elseif {[um $tile_block $along] > $pin_corner_reach} {
            lappend wrong "[$bterm getName] far from its corner"
          }
        }
      }
    }
    set passed [expr {[dict size $corners] == 1 && [llength $wrong] == 0}]
    report_check tile pins $passed [format "%d pins, corners %s, %d misplaced %s" \
      $count [dict keys $corners] [llength $wrong] [lrange $wrong 0 4]]
  }

  # Every signal pin and strap of the tile lands on the top's pattern in
  # every mirrored orientation with its origin on the grid.
  run_check tile tracks {
    set off {}
    foreach bterm [$tile_block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M4 M5 M6 M7} || [$bterm getSigType] ne "SIGNAL"} {
            continue
          }
          set tech_layer [$box getTechLayer]
          set pitch [$tech_layer getPitch]
          if {[$tech_layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set size   [$die dy]
          } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set size   [$die dx]
          }
          if {$centre % $pitch != 0 || ($size - $centre) % $pitch != 0} {
            lappend off "[$bterm getName] ($layer)"
          }
        }
      }
    }
    report_check tile tracks [expr {[llength $off] == 0}] \
      "[llength $off] signal pins off the offset-zero tracks in some orientation [lrange $off 0 4]"
  }

  run_check tile straps {
    set off {}
    set count 0
    foreach strap [supply_straps $tile_block {M5 M6}] {
      lassign $strap net_name layer centre width
      if {abs($width - $strap_width($layer)) > 1e-6} {
        continue
      }
      set size [expr {$layer eq "M5" ? $tile_width : $tile_height}]
      incr count
      if {![on_strap_pattern $layer $net_name $centre] ||
          ![on_strap_pattern $layer $net_name [expr {$size - $centre}]]} {
        lappend off [format "%s %s %.3f" $net_name $layer $centre]
      }
    }
    report_check tile straps [expr {$count > 0 && [llength $off] == 0}] \
      "[llength $off] of $count M5 and M6 straps off the shared pattern in some orientation [lrange [lsort -unique $off] 0 3]"
  }

  run_check tile layers {
    set range [routing_layer_range $flow_root/flow/tile/place.tcl]
    set limit [limits_top_layer $flow_root/signoff/wlx_tile.limits.toml]
    set high {}
    foreach bterm [$tile_block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > [[[[$tile_block getDb] getTech] findLayer $limit] getRoutingLevel]} {
            lappend high [$bterm getName]
          }
        }
      }
    }
    report_check tile layers [expr {[lindex [split $range -] 1] eq $limit && [llength $high] == 0}] \
      "signal layers $range, limit $limit, [llength $high] pins above it"
  }

  run_check tile scan {
    set tile_chains [llength [lsearch -all -glob [lmap bterm [$tile_block getBTerms] {$bterm getName}] {scan_in*}]]
    set flops 0
    set chained {}
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set run [trace_chain $tile_block "scan_in\[$chain\]" "scan_out\[$chain\]"]
      lappend chained [llength $run]
      incr flops [llength $run]
    }
    set tile_chain_lengths $chained
    set scan_flops 0
    foreach inst [$tile_block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    report_check tile scan [expr {$flops == $scan_flops && [tcl::mathfunc::max {*}$chained] <= $chain_limit}] \
      "$tile_chains chains of $chained flops, $scan_flops scan flops in all"
  }
}

# ============================================================================
# Top partition
# ============================================================================

set top_block ""
run_check top layout {
  set top_block [load_layout [concat $cell_lefs $macro_lefs] $top_def]
}

if {$top_block ne ""} {
  set dbu [$top_block getDbUnitsPerMicron]
  set die [$top_block getDieArea]
  set tech [[$top_block getDb] getTech]
  # The outline's points come from the DEF's text, since this release of
  # the database hands polygons to Tcl as opaque objects.
  set die_outline [die_points $top_def]
  foreach {x y} $die_outline {
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set corner_x $x
      set corner_y $y
    }
  }

  set tiles {}
  set srams {}
  foreach inst [$top_block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $tile_master} {
      lappend tiles $inst
    } elseif {$name in [list $cache_master $bank_master]} {
      lappend srams $inst
    }
  }

  run_check top outline {
    set points [llength [lsort -unique [lmap {x y} $die_outline {list $x $y}]]]
    set passed [expr {$points == 6 && [info exists corner_x]
                      && 2 * $corner_x == [$die xMax] && 2 * $corner_y == [$die yMax]}]
    foreach value [list [$die dx] [$die dy]] {
      if {$value % round($grid_unit * $dbu) != 0} {
        set passed 0
      }
    }
    set area [expr {([$die dx] * double([$die dy]) - ([$die xMax] - $corner_x) * double([$die yMax] - $corner_y)) / $dbu / $dbu}]
    report_check top outline $passed [format "L of %.2f x %.2f um, notch from %.2f %.2f, %.1f um2" \
      [um $top_block [$die dx]] [um $top_block [$die dy]] [um $top_block $corner_x] [um $top_block $corner_y] $area]
  }

  run_check top utilisation {
    set cell_area 0.0
    foreach inst [$top_block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
      }
    }
    set row_area 0.0
    foreach row [$top_block getRows] {
      set row_area [expr {$row_area + [[$row getBBox] dx] * double([[$row getBBox] dy])}]
    }
    set percent [expr {100 * $cell_area / $row_area}]
    report_check top utilisation [expr {$percent <= 100 * $place_density}] \
      [format "own logic %.1f%% of the rows, at most %.0f%%" $percent [expr {100 * $place_density}]]
  }

  # Every macro carries its halo, and no row, cell or other macro enters one.
  run_check top keep-outs {
    set faults {}
    set halos {}
    foreach inst [concat $tiles $srams] {
      set want [expr {round((($inst in $tiles) ? $tile_halo : $sram_halo) * $dbu)}]
      set halo [$inst getHalo]
      if {$halo eq "NULL" || [$halo xMin] < $want || [$halo yMin] < $want ||
          [$halo xMax] < $want || [$halo yMax] < $want} {
        lappend faults "[$inst getName] halo"
        continue
      }
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $inst]
    }
    set objects {}
    foreach inst [concat $tiles $srams] {
      lappend objects [list "macro [$inst getName]" [$inst getBBox] $inst]
    }
    foreach row [$top_block getRows] {
      lappend objects [list "row [$row getName]" [$row getBBox]]
    }
    foreach inst [$top_block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        lappend objects [list "cell [$inst getName]" [$inst getBBox]]
      }
    }
    foreach object $objects {
      lassign $object name box owner
      foreach halo $halos {
        lassign $halo x0 y0 x1 y1 macro
        if {$owner ne $macro && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend faults $name
        }
      }
      if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
        lappend faults "$name in the notch"
      }
    }
    report_check top keep-outs [expr {[llength $faults] == 0}] \
      "[llength $halos] macro halos, [llength $faults] faults [lrange $faults 0 3]"
  }

  # Pins by edge and layer: name patterns, edge test and allowed layers.
  # Pins on the notch edges may stand back from the notch by up to 0.2 um,
  # clear of its obstruction.
  set notch_reach [expr {round(0.2 * $dbu)}]
  set horizontal {M2 M4 M6}
  set vertical   {M3 M5 M7}
  # The test ports take the edge, and the south edge the layers, that the
  # outline's settings give.
  set west_patterns  {vtx_* clk rst_n}
  set south_patterns {ahb_* hclk hresetn}
  lappend ${test_pin_edge}_patterns scan_en test_mode scan_in* scan_out*
  set pin_rules [list \
    west        $west_patterns                          {$x0 == [$die xMin]}                     $horizontal \
    notch_west  {quad_data_low quad_valid quad_ready}   {$x1 <= $corner_x && $x1 >= $corner_x - $notch_reach && $y0 >= $corner_y}   $horizontal \
    notch_south {quad_data_high}                        {$y1 <= $corner_y && $y1 >= $corner_y - $notch_reach && $x0 >= $corner_x}   $vertical \
    south       $south_patterns                         {$y0 == [$die yMin]}                     $south_pin_layers]
  foreach {edge patterns test layers} $pin_rules {
    run_check top "pins $edge" {
      set count 0
      set wrong {}
      foreach bterm [$top_block getBTerms] {
        set name [$bterm getName]
        set group $name
        if {[regexp {^quad_data\[(\d+)\]$} $name -> bit]} {
          set group [expr {$bit < 192 ? "quad_data_low" : "quad_data_high"}]
        }
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $group]} {
            set matched 1
          }
        }
        if {!$matched} {
          continue
        }
        incr count
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {![expr $test] || [[$box getTechLayer] getName] ni $layers} {
              lappend wrong $name
            }
          }
        }
        if {[llength [$bterm getBPins]] == 0} {
          lappend wrong $name
        }
      }
      report_check top "pins $edge" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports on [join $layers {, }], [llength $wrong] misplaced [lrange $wrong 0 3]"
    }
  }

  # Mirrored only, and each tile's pin corner towards the inside corner
  run_check top orientation {
    set faults {}
    set used [dict create]
    foreach inst [concat $tiles $srams] {
      if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "[$inst getName] [$inst getOrient]"
      }
    }
    foreach inst $tiles {
      lassign [pin_corner $inst] pin_x pin_y
      set box [$inst getBBox]
      set hub_x [expr {$corner_x - ([$box xMin] + [$box xMax]) / 2.0}]
      set hub_y [expr {$corner_y - ([$box yMin] + [$box yMax]) / 2.0}]
      if {$pin_x * $hub_x <= 0 || $pin_y * $hub_y <= 0} {
        lappend faults "[$inst getName] pins away from the hub"
      }
      dict incr used [$inst getOrient]
    }
    report_check top orientation [expr {[llength $tiles] > 0 && [llength $faults] == 0}] \
      "[llength $tiles] tiles as [dict get $used], [llength $srams] SRAMs, [llength $faults] faults [lrange $faults 0 3]"
  }

  # Gaps between tiles that face each other with nothing between them
  run_check top channels {
    set widest 0
    set faults {}
    set macros [concat $tiles $srams]
    foreach first $tiles {
      foreach second $tiles {
        if {$first eq $second} {
          continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        foreach {gap_low gap_high across_low across_high across_low2 across_high2} [list \
          [$a xMax] [$b xMin] [$a yMin] [$a yMax] [$b yMin] [$b yMax] \
          [$a yMax] [$b yMin] [$a xMin] [$a xMax] [$b xMin] [$b xMax]] {
          if {$gap_high < $gap_low || max($across_low, $across_low2) >= min($across_high, $across_high2)} {
            continue
          }
          set gap [um $top_block [expr {$gap_high - $gap_low}]]
          if {$gap > 2 * $channel_limit} {
            continue
          }
          set widest [expr {max($widest, $gap)}]
          if {$gap > $channel_limit || $gap <= 0} {
            lappend faults [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
          }
        }
      }
    }
    report_check top channels [expr {[llength $faults] == 0}] \
      [format "widest %.2f um, limit %.1f um, %d faults %s" $widest $channel_limit [llength $faults] [lrange $faults 0 2]]
  }

  run_check top layers {
    set range [routing_layer_range $flow_root/flow/top/settings.tcl]
    set limit [limits_top_layer $flow_root/signoff/$outline.limits.toml]
    set supply_limit [limits_top_layer $flow_root/signoff/$outline.limits.toml top_supply_layer]
    set high {}
    foreach bterm [$top_block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        set level [[$tech findLayer $supply_limit] getRoutingLevel]
      } else {
        set level [[$tech findLayer $limit] getRoutingLevel]
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $level} {
            lappend high [$bterm getName]
          }
        }
      }
    }
    set limit_level [[$tech findLayer $limit] getRoutingLevel]
    foreach net [$top_block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit_level} {
          lappend high [$net getName]
        }
      }
    }
    report_check top layers [expr {[lindex [split $range -] 1] eq $limit && [llength $high] == 0}] \
      "signal layers $range, limits $limit and $supply_limit, [llength [lsort -unique $high]] pins or nets above them [lrange [lsort -unique $high] 0 3]"
  }

  # Every tile chain inside the top chain of its own ports, between runs of
  # hub flops, then the chains of hub flops alone. Each chain keeps to one
  # clock, holds at most the limit of flops with the tile's chain counted
  # in, and ends on no synchroniser's first stage.
  run_check top scan {
    set tile_chains [llength [lsearch -all -glob [lmap bterm [$tile_block getBTerms] {$bterm getName}] {scan_in*}]]
    set faults {}
    set lengths {}
    set chained 0
    set lanes [llength $tiles]
    set clocks {}
    for {set chain 0} {$chain < $tile_chains * $lanes + $scan_chains} {incr chain} {
      set run [trace_chain $top_block "scan_in\[$chain\]" "scan_out\[$chain\]"]
      set flops  [lmap stage $run {expr {[llength $stage] == 1 ? $stage : [continue]}}]
      set blocks [lmap stage $run {expr {[llength $stage] == 2 ? $stage : [continue]}}]
      set length [llength $flops]
      incr chained $length
      if {$chain < $tile_chains * $lanes} {
        set lane  [expr {$chain / $tile_chains}]
        set index [expr {$chain % $tile_chains}]
        set tile  [lindex $blocks 0 0]
        if {[llength $blocks] != 1 || [string first "\[$lane\]" [string map {\\ {}} [$tile getName]]] < 0 ||
            [lindex $blocks 0 1] != $index || $length == 0} {
          lappend faults "chain $chain: tile stages $blocks"
        } else {
          incr length [lindex $tile_chain_lengths $index]
        }
      } elseif {[llength $blocks] != 0} {
        lappend faults "chain $chain runs through a tile"
      }
      lappend lengths $length
      set domain [lsort -unique [lmap inst $flops {root_port [$inst findITerm CLK]}]]
      foreach stage $blocks {
        lappend domain [root_port [[lindex $stage 0] findITerm clk]]
      }
      set domain [lsort -unique $domain]
      lappend clocks [join $domain +]
      if {[llength $domain] != 1 || $length > $chain_limit} {
        lappend faults "chain $chain: $length flops on $domain"
      }
      set last [lindex $flops end]
      foreach iterm [[[$last findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]] &&
            [root_port [[$iterm getInst] findITerm CLK]] ne $domain} {
          lappend faults "chain $chain ends on a synchroniser's first stage"
        }
      }
      foreach inst $flops {
        foreach pattern $reset_sync_patterns {
          if {[string match $pattern [$inst getName]]} {
            lappend faults "chain $chain holds [$inst getName]"
          }
        }
      }
    }
    set scan_flops 0
    foreach inst [$top_block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    if {$chained != $scan_flops} {
      lappend faults "[expr {$scan_flops - $chained}] scan flops off the chains"
    }
    report_check top scan [expr {[llength $faults] == 0}] \
      "chains of [lsort -integer -unique $lengths] flops on [lsort -unique $clocks], $lanes tiles wired, [llength $faults] faults [lrange $faults 0 3]"
  }

  # Design review, item R10: the tiles' pins on the top's tracks, and their
  # straps on the top's strap pattern, in each orientation used
  run_check top "R10 tracks" {
    set layer_tracks [dict create]
    foreach layer {M4 M5 M6 M7} {
      dict set layer_tracks $layer [track_positions $top_block $layer]
    }
    set count 0
    set off {}
    foreach inst $tiles {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $layer_tracks $layer]} {
              continue
            }
            lassign [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
              set centre [expr {($y0 + $y1) / 2}]
            } else {
              set centre [expr {($x0 + $x1) / 2}]
            }
            incr count
            if {![dict exists [dict get $layer_tracks $layer] $centre]} {
              lappend off "[$inst getName]/[$mterm getName] [$inst getOrient]"
            }
          }
        }
      }
    }
    report_check top "R10 tracks" [expr {$count > 0 && [llength $off] == 0}] \
      "$count tile pin shapes, [llength $off] off the top's tracks [lrange $off 0 2]"
  }

  run_check top "R10 straps" {
    # The top's own straps first: their centres fix its pattern. The grid
    # generator may add a short piece where a rail lost its strap, so a
    # hundredth of them may lie off it. The SRAMs' denser M5 straps lie
    # wholly over an SRAM and its halo, where no tile lands, and are
    # counted apart.
    set sram_areas {}
    foreach inst $srams {
      set box [$inst getBBox]
      set halo [expr {round($sram_halo * $dbu)}]
      lappend sram_areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set top_faults 0
    set top_straps 0
    set sram_straps 0
    foreach net_name {VDD VSS} {
      foreach swire [[$top_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M5 M6}} {
            continue
          }
          if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
            set low [$box xMin]
            set high [$box xMax]
          } else {
            set low [$box yMin]
            set high [$box yMax]
          }
          if {abs([um $top_block [expr {$high - $low}]] - $strap_width($layer)) > 1e-6} {
            continue
          }
          set over_sram 0
          foreach area $sram_areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
              set over_sram 1
            }
          }
          if {$over_sram} {
            incr sram_straps
            continue
          }
          incr top_straps
          if {![on_strap_pattern $layer $net_name [um $top_block [expr {($low + $high) / 2.0}]]]} {
            incr top_faults
          }
        }
      }
    }

    # Tile straps in the tile's own coordinates: M6 supply pins from the
    # abstract, and M5 straps from the tile's layout where it is at hand
    set tile [[lindex $tiles 0] getMaster]
    set tile_straps {}
    foreach mterm [$tile getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          # The abstract repeats each strap's two ends as short pieces.
          if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
            lappend tile_straps [list [$mterm getName] M6 \
              [um $top_block [expr {([$box yMin] + [$box yMax]) / 2.0}]] [um $top_block [expr {[$box yMax] - [$box yMin]}]]]
          }
        }
      }
    }
    if {$tile_block ne "" && [$tile getWidth] == [[$tile_block getDieArea] dx] &&
        [$tile getHeight] == [[$tile_block getDieArea] dy]} {
      lappend tile_straps {*}[supply_straps $tile_block M5]
    }

    # A mirror about the strap's axis maps its centre c to the size less c.
    set count 0
    set off {}
    set orientations [dict create]
    foreach inst $tiles {
      set box [$inst getBBox]
      dict incr orientations [$inst getOrient]
      foreach strap [lsort -unique $tile_straps] {
        lassign $strap net_name layer centre width
        if {abs($width - $strap_width($layer)) > 1e-6} {
          continue
        }
        if {$layer eq "M5"} {
          set mirrored [expr {[$inst getOrient] in {MY R180}}]
          set origin   [um $top_block [$box xMin]]
          set size     [um $top_block [$tile getWidth]]
        } else {
          set mirrored [expr {[$inst getOrient] in {MX R180}}]
          set origin   [um $top_block [$box yMin]]
          set size     [um $top_block [$tile getHeight]]
        }
        set placed [expr {$origin + ($mirrored ? $size - $centre : $centre)}]
        incr count
        if {![on_strap_pattern $layer $net_name $placed]} {
          lappend off [format "%s %s %s %.3f" [$inst getOrient] $net_name $layer $placed]
        }
      }
    }
    report_check top "R10 straps" [expr {$count > 0 && 100 * $top_faults <= $top_straps && [llength $off] == 0}] \
      [format "%d tile straps in %s, %d off the top's pattern %s, %d of %d top straps off it, %d over SRAMs" \
        $count [dict keys $orientations] [llength $off] [lrange [lsort -unique $off] 0 2] $top_faults $top_straps \
        $sram_straps]
  }

  # The abstract that the top was built with matches the tile's layout.
  run_check top "tile view" {
    set tile [[lindex $tiles 0] getMaster]
    set view [format "%.2f x %.2f um" [um $top_block [$tile getWidth]] [um $top_block [$tile getHeight]]]
    if {$tile_block eq ""} {
      error "no tile layout"
    }
    set layout [format "%.2f x %.2f um" [um $tile_block [[$tile_block getDieArea] dx]] [um $tile_block [[$tile_block getDieArea] dy]]]
    report_check top "tile view" [expr {$view eq $layout}] "abstract $view, tile layout $layout"
  }

  run_check top "tile grid" {
    set off {}
    foreach inst $tiles {
      set box [$inst getBBox]
      if {[$box xMin] % round($grid_unit * $dbu) || [$box yMin] % round($grid_unit * $dbu)} {
        lappend off [format "%s %.3f %.3f" [$inst getName] [um $top_block [$box xMin]] [um $top_block [$box yMin]]]
      }
    }
    report_check top "tile grid" [expr {[llength $off] == 0}] \
      "[llength $off] tile origins off the $grid_unit um grid [lrange $off 0 2]"
  }
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
