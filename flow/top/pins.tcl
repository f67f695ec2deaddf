# ============================================================================
# pins.tcl
# Top partition pins on the west, south and notch edges
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

read_def $results_dir/floorplan.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# The slots divide the bounding box evenly, so the notch corner lies at the
# corner slot's origin.
set die [$block getDieArea]
set slot_width  [expr {[$die dx] / double($dbu) / $slot_columns}]
set slot_height [expr {[$die dy] / double($dbu) / $slot_rows}]
set corner_x    [expr {[lindex $corner_slot 0] * $slot_width}]
set corner_y    [expr {[lindex $corner_slot 1] * $slot_height}]
set channel [expr {$channel_units * $grid_unit}]

# Ports of each group, bus bits in order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# A pin on a strap layer keeps clear of the straps, which reach the west
# and south edges.
proc clear_of_straps {layer position width} {
  if {![info exists ::strap_pitch($layer)]} {
    return 1
  }
  set half [expr {$::strap_pitch($layer) / 2}]
  set distance [expr {fmod(fmod($position - $::strap_offset($layer), $half) + $half, $half)}]
  set distance [expr {min($distance, $half - $distance)}]
  return [expr {$distance >= ($::strap_width($layer) + $width) / 2 + $::pin_strap_clearance}]
}

proc pins_clear {layers widths position} {
  foreach layer $layers width $widths {
    if {![clear_of_straps $layer $position $width]} {
      return 0
    }
  }
  return 1
}

# Places the ports in groups along one edge from position start (um), one
# of each group on each layer (a pair on two layers), stepping up
# (direction 1) or down (-1), and returns the next free position. An edge
# is west, south, notch_west or notch_south, and pins reach pin_depth into
# the die, on the notch edges from notch_clearance inside it. Positions are
# multiples of pin_step, so every layer of a group is on its tracks, and a
# group takes steps of them.
proc place_pin_row {ports edge start direction layers {steps 1}} {
  set tech [[ord::get_db] getTech]
  set widths [lmap layer $layers {expr {[[$tech findLayer $layer] getWidth] / double($::dbu)}}]
  set position [expr {round($start / $::pin_step) * $::pin_step}]
  set count [llength $layers]
  for {set index 0} {$index < [llength $ports]} {incr index $count} {
    set group [lrange $ports $index [expr {$index + $count - 1}]]
    while {![pins_clear $layers $widths $position]} {
      set position [expr {$position + $direction * $::pin_step}]
    }
    foreach port $group layer $layers width $widths {
      if {$port eq ""} {
        continue
      }
      switch $edge {
        west        { set location [list [expr {$::pin_depth / 2}] $position]
                      set size     [list $::pin_depth $width] }
        south       { set location [list $position [expr {$::pin_depth / 2}]]
                      set size     [list $width $::pin_depth] }
        notch_west  { set location [list [expr {$::corner_x - $::notch_clearance - $::pin_depth / 2}] $position]
                      set size     [list $::pin_depth $width] }
        notch_south { set location [list $position [expr {$::corner_y - $::notch_clearance - $::pin_depth / 2}]]
                      set size     [list $width $::pin_depth] }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    }
    set position [expr {$position + $direction * $steps * $::pin_step}]
  }
  return $position
}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The tiles' chains come first, and the chains of the top's own flops follow.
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
set own_chain_ports {}
for {set chain $tile_chains} {$chain < $tile_chains + $scan_chains} {incr chain} {
  lappend own_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_ports [ports_matching {scan_en test_mode scan_in* scan_out*}]

# ----------------------------------------------------------------------------
# West edge: vertex input, core clock and reset
# ----------------------------------------------------------------------------

# The vertex bus enters at the top of the vertex slot's west edge, nearest
# the notch, and runs down from there. Where the outline puts the test pins
# on the west edge, they follow it.
set west_ports [ports_matching {clk rst_n vtx_valid vtx_ready vtx_data*}]
if {$test_pin_edge eq "west"} {
  lappend west_ports {*}$test_ports
}
set top [expr {([lindex $vertex_slot 1] + 1) * $slot_height - $corner_clearance}]
set end [place_pin_row $west_ports west $top -1 $west_pin_layers]
if {$end < [lindex $vertex_slot 1] * $slot_height + $corner_clearance} {
  error "the west pins overrun the vertex slot to $end um"
}

# ----------------------------------------------------------------------------
# Notch edges: quad output
# ----------------------------------------------------------------------------

# Each half of the quad leaves next to the reorder banks that hold it.
set north_ports [ports_matching {quad_valid quad_ready}]
for {set bit 0} {$bit < 192} {incr bit} {
  lappend north_ports "quad_data\[$bit\]"
}
place_pin_row $north_ports notch_west [expr {$corner_y + $corner_clearance}] 1 $west_pin_layers \
  $notch_pin_steps

set east_ports {}
for {set bit 192} {$bit < 384} {incr bit} {
  lappend east_ports "quad_data\[$bit\]"
}
place_pin_row $east_ports notch_south [expr {$corner_x + $corner_clearance}] 1 $notch_south_pin_layers \
  $notch_pin_steps

# ----------------------------------------------------------------------------
# South edge: AHB-Lite, fabric clock and reset, test
# ----------------------------------------------------------------------------

# The outline gives the AHB-Lite rows. A row about a centre, given in
# slots, spreads to either side of it. A row in a channel, given by the slot
# column east of it, fills the channel from its west edge and must end
# inside it. Where the test pins share the south edge, they follow the first
# row, but for the chains of the top's own flops: their ports sit in the
# channel that runs north from the south edge to the inside corner, so that
# the chains through the hub start and end close to them.
set first 1
foreach row $south_pin_rows {
  lassign $row patterns kind column
  set south_ports [ports_matching $patterns]
  if {$first && $test_pin_edge eq "south"} {
    foreach port $test_ports {
      if {$port ni $own_chain_ports} {
        lappend south_ports $port
      }
    }
  }
  set first 0
  switch $kind {
    centre {
      set start [expr {$column * $slot_width - [llength $south_ports] * $pin_step / 2}]
      place_pin_row $south_ports south $start 1 $south_pin_layers
    }
    channel {
      set low  [expr {ceil(($column * $slot_width - $channel + $channel_pin_clearance) / $pin_step) * $pin_step}]
      set high [expr {$column * $slot_width - $channel_pin_clearance}]
      set end  [place_pin_row $south_ports south $low 1 $south_pin_layers]
      if {$end - $pin_step > $high + 1e-6} {
        error "the pins of $patterns overrun their channel to $end um"
      }
    }
  }
}

if {$test_pin_edge eq "south"} {
  set start [expr {$corner_x - $channel + $tile_halo}]
  set end   [place_pin_row $own_chain_ports south $start 1 $south_pin_layers]
  if {$end > $corner_x - $tile_halo} {
    error "the top's chain ports overrun their channel to $end um"
  }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

write_db  $results_dir/pins.odb
write_def $results_dir/pins.def
