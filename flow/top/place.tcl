# ============================================================================
# place.tcl
# Top partition scan stitching and timing-driven placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

# The constraints source the grade's settings again, which would undo an
# outline's choice of stitching rule, so it is taken before they are read.
set trace_inverters $top_scan_trace_inverters

read_def $results_dir/pdn.def

# Placement is timed in functional mode, with scan_en held at 0 as the SDC
# holds it. Left free, scan_en would be timed from its core-clock input delay
# to the fabric-clock flops within one core period, a path of no mode.
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ----------------------------------------------------------------------------
# Fabric box and vertex corner
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set slot_width  [expr {[$die dx] / $slot_columns}]
set slot_height [expr {[$die dy] / $slot_rows}]
proc slot_box {slot} {
  lassign $slot column row
  return [list \
    [expr {max([$::core xMin], $column * $::slot_width)}] \
    [expr {max([$::core yMin], $row * $::slot_height)}] \
    [expr {min([$::core xMax], ($column + 1) * $::slot_width)}] \
    [expr {min([$::core yMax], ($row + 1) * $::slot_height)}]]
}
lassign $fabric_box column row columns rows
lassign [slot_box [list $column $row]] x0 y0
set x1 [expr {min([$core xMax], round(($column + $columns) * $slot_width))}]
set y1 [expr {min([$core yMax], round(($row + $rows) * $slot_height))}]

# The vertex pins enter at the top of the vertex slot's west edge. The
# ready flop, both reset synchronisers and the gates in front of vtx_ready
# take the slot's northwest corner, so that rst_n reaches vtx_ready within
# its 489 ps and sets out from there to quad_valid. The beat registers stay
# free, since the hazard checks in the hub read them.
lassign [slot_box $vertex_slot] vertex_x0 vertex_y0 vertex_x1 vertex_y1
set vertex_x1 [expr {$vertex_x0 + round([lindex $vertex_corner 0] * $dbu)}]
set vertex_y0 [expr {$vertex_y1 - round([lindex $vertex_corner 1] * $dbu)}]
set vertex_box [list $vertex_x0 $vertex_y0 $vertex_x1 $vertex_y1]

set vertex_cells [dict create]
foreach inst [$block getInsts] {
  foreach pattern $vertex_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set vertex_cells [$inst getName] 1
    }
  }
}

# The gates in front of vtx_ready, back to the ready flop, the synchroniser,
# rst_n and test_mode
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}
set frontier [list [[$block findBTerm vtx_ready] getNet]]
for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
  set further {}
  foreach net $frontier {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_gate $driver]} {
      continue
    }
    dict set vertex_cells [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend further [$iterm getNet]
      }
    }
  }
  set frontier $further
}

set vertex_region [odb::dbRegion_create $block vertex]
$vertex_region setRegionType INCLUSIVE
odb::dbBox_create $vertex_region {*}$vertex_box
set vertex_group [odb::dbGroup_create $vertex_region vertex]
foreach name [dict keys $vertex_cells] {
  $vertex_group addInst [$block findInst $name]
}
puts "vertex corner: [llength [$vertex_group getInsts]] cells"

# The fabric-clock flops, with the logic that feeds them and their
# synchronisers, and the decoupling cells keep to the fabric box beside the
# AHB pins. Other cells may share it.
set fabric_cells [dict create]
foreach cell [all_registers -clock [get_clocks hclk] -cells] {
  dict set fabric_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_registers -clock [get_clocks hclk] -data_pins] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] &&
      ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict set fabric_cells [$inst getName] 1
  }
}

set region [odb::dbRegion_create $block fabric]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region fabric]
foreach name [dict keys $fabric_cells] {
  if {![dict exists $vertex_cells $name]} {
    $group addInst [$block findInst $name]
  }
}

set decap [[ord::get_db] findMaster $decap_master]
set decap_count [expr {int($decap_share * ($x1 - $x0) * double($y1 - $y0) / ([$decap getWidth] * double([$decap getHeight])))}]
for {set index 0} {$index < $decap_count} {incr index} {
  $group addInst [odb::dbInst_create $block $decap fabric_decap_$index]
}
global_connect
puts "fabric box: [llength [$group getInsts]] cells, $decap_count of them decoupling cells"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement, blind to timing, gives the flops their places.
global_placement -density $place_density

# Each clock keeps its own chains: the top's chain ports follow the tiles'
# own, and each clock gets as many of them as its flop count needs.
set tile_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match {scan_in*} [$mterm getName]]} {
        incr tile_chains
      }
    }
  }
}
set domains {}
foreach clock {hclk clk} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}
set hclk_chains [expr {max(1, int(ceil([llength [dict get $domains hclk]] / double($chain_limit))))}]
set clk_chains  [expr {$scan_chains - $hclk_chains}]
if {[llength [dict get $domains clk]] > $clk_chains * $chain_limit} {
  error "[llength [dict get $domains clk]] clk flops overfill $clk_chains chains"
}

# A synchroniser's first stage is a flop whose D comes straight from a flop
# of the other clock. No chain may end on one, since sign-off's crossing
# check fails such a chain.
set clock_of {}
dict for {clock flops} $domains {
  foreach inst $flops {
    dict set clock_of [$inst getName] $clock
  }
}
# A grade that sets top_scan_trace_inverters follows the data input back
# through inverters and buffers, since synthesis put an inverter between the
# commit request and its synchroniser, and a chain then ended on the first
# stage. Releases 1.0 and 1.1 keep the chains they were signed off with.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    if {$driver_inst eq ""} {
      return 0
    }
    set driver [$driver_inst getName]
    if {[dict exists $::clock_of $driver]} {
      return [expr {[dict get $::clock_of $driver] ne $clock}]
    }
    if {!$::trace_inverters || ![regexp {^(INV|BUF|HB)} [[$driver_inst getMaster] getName]]} {
      return 0
    }
    set inputs [lmap iterm [$driver_inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

# The top's chain ports sit together on the south edge below the inside
# corner. Each clock's flops are cut by their bearing from the ports into
# two slices a chain, side by side. A chain runs out through its first slice
# and back through its second, in bands of eight rows by distance, each band
# crossed in turn, so that both its ends lie near the ports and each flop
# lies next to the one before.
proc order_around {flops chains x y} {
  set band [expr {8 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    lappend keyed [list [expr {atan2($flop_y - $y, $flop_x - $x)}] \
      [expr {int(hypot($flop_x - $x, $flop_y - $y) / $band)}] $inst]
  }
  set keyed  [lsort -real -index 0 $keyed]
  set slices [expr {2 * $chains}]
  set total  [llength $keyed]
  set runs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set run {}
    foreach slice [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] direction {1 -1} {
      set first [expr {$slice * $total / $slices}]
      set last  [expr {($slice + 1) * $total / $slices - 1}]
      set bands [dict create]
      foreach item [lrange $keyed $first $last] {
        dict lappend bands [lindex $item 1] $item
      }
      set order [lsort -integer [dict keys $bands]]
      if {$direction < 0} {
        set order [lreverse $order]
      }
      set turn 0
      foreach index $order {
        set crossing [lsort -real -index 0 [dict get $bands $index]]
        if {$turn % 2} {
          set crossing [lreverse $crossing]
        }
        lappend run {*}[lmap item $crossing {lindex $item 2}]
        incr turn
      }
    }
    lappend runs $run
  }
  return $runs
}

# ----------------------------------------------------------------------------
# Chains through the tiles
# ----------------------------------------------------------------------------

# Each tile chain runs inside a top chain, between two runs of hub flops
# that lie beside its tile. No port then meets a tile pin straight, and a far
# tile's scan pins are timed from and to a flop next to them, in both modes.
# The runs are sized so that every core-clock chain comes out about equally
# long. Synchroniser first stages stay out of the runs, since a run may end
# a chain.
set channel [open $tile_netlist]
set tile_flops [regexp -all {\mSDFHx\d_ASAP7_75t_\w+\s} [read $channel]]
close $channel
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
set links $tile_chains
set chains_per_tile [expr {$tile_chains / [llength $tiles]}]
set tile_chain_length [expr {double($tile_flops) / $chains_per_tile}]
set core_flops [llength [dict get $domains clk]]
set run_length [expr {max(2, round(($links * $tile_chain_length + $core_flops) / ($links + $clk_chains) - $tile_chain_length))}]

set free {}
foreach inst [dict get $domains clk] {
  if {![first_stage $inst clk]} {
    dict set free $inst 1
  }
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {inst x y} {
  lassign [$inst getLocation] flop_x flop_y
  return [expr {hypot($flop_x - $x, $flop_y - $y)}]
}

source $flow_root/flow/common/scan.tcl
set linked_flops {}
foreach tile $tiles {
  regexp {(\d+)\D*$} [$tile getName] -> lane
  lassign [centre [[$tile findITerm "scan_in\[0\]"] getBBox]] pin_x pin_y
  set nearest [lsort -real -index 0 [lmap inst [dict keys $free] {list [distance $inst $pin_x $pin_y] $inst}]]
  set share [lmap item [lrange $nearest 0 [expr {$chains_per_tile * $run_length - 1}]] {lindex $item 1}]
  foreach inst $share {
    dict unset free $inst
    dict set linked_flops $inst 1
  }
  for {set index 0} {$index < $chains_per_tile} {incr index} {
    set run {}
    for {set position $index} {$position < [llength $share]} {incr position $chains_per_tile} {
      lappend run [lindex $share $position]
    }
    set outward {}
    set inward {}
    set position 0
    foreach inst [lreverse $run] {
      if {$position % 2} {
        lappend inward $inst
      } else {
        lappend outward $inst
      }
      incr position
    }
    set port [expr {$lane * $chains_per_tile + $index}]
    stitch_scan_chain [concat $outward [list [list $tile $index]] [lreverse $inward]] \
      "scan_in\[$port\]" "scan_out\[$port\]"
  }
}
dict set domains clk [lmap inst [dict get $domains clk] {expr {[dict exists $linked_flops $inst] ? [continue] : $inst}}]
puts "scan: [llength $tiles] tiles, $chains_per_tile chains each of about [format %.0f $tile_chain_length] flops, with $run_length hub flops beside each"

# ----------------------------------------------------------------------------
# Chains of hub flops
# ----------------------------------------------------------------------------

set chain $links
set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
foreach {clock count} [list clk $clk_chains hclk $hclk_chains] {
  foreach run [order_around [dict get $domains $clock] $count [$port_box xMin] [$port_box yMin]] {
    set index [expr {[llength $run] - 1}]
    while {$index > 0 && [first_stage [lindex $run $index] $clock]} {
      incr index -1
    }
    set run [concat [lreplace $run $index $index] [list [lindex $run $index]]]
    stitch_scan_chain $run "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
  }
}
global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven
estimate_parasitics -placement

# The own logic's utilisation counts its cells over the rows left between
# the macros' keep-outs.
proc utilisation {} {
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set row_area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  return [format "utilisation %.1f%% of %.0f um2 of rows" \
    [expr {100 * $cell_area / $row_area}] [expr {$row_area / $::dbu / $::dbu}]]
}

proc report_stage {title report} {
  set channel [open $report a]
  puts $channel "$title: [utilisation]"
  close $channel
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_tns -max -digits 1}
  tee -file $report -append {report_design_area}
}

file mkdir $results_dir/reports
set report $results_dir/reports/place.rpt
close [open $report w]
report_stage "global placement" $report

# Ports get buffers and the design its slew and load repair, and the cells
# are then legalised. The legaliser keeps cells of no group out of the
# fabric box and the vertex corner, so the new buffers that stand in them
# join their groups first.
buffer_ports
repair_design
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {$x >= $vertex_x0 && $x < $vertex_x1 && $y >= $vertex_y0 && $y < $vertex_y1} {
    $vertex_group addInst $inst
  } elseif {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    $group addInst $inst
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "legal placement" $report
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}

write_db  $results_dir/place.odb
write_def $results_dir/place.def
