# ============================================================================
# floorplan.tcl
# Top partition outline, slots, macros and keep-outs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

read_verilog $netlist
link_design wlx_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Slot grid
# ----------------------------------------------------------------------------

# The tile's abstract sets the slot: one tile plus one channel in each
# direction, every size a whole number of grid units.
set tile        [[ord::get_db] findMaster $tile_master]
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set tile_columns [expr {round($tile_width / $grid_unit)}]
set tile_rows    [expr {round($tile_height / $grid_unit)}]
if {abs($tile_columns * $grid_unit - $tile_width) > 1e-6 ||
    abs($tile_rows * $grid_unit - $tile_height) > 1e-6} {
  error "tile $tile_width x $tile_height um is off the $grid_unit um grid"
}

set channel [expr {$channel_units * $grid_unit}]
if {$channel > $channel_limit} {
  error "channel of $channel um is wider than $channel_limit um"
}
set slot_width  [expr {$tile_width + $channel}]
set slot_height [expr {$tile_height + $channel}]

# The cache slot must hold the vertex-cache SRAM with a grid unit to spare
# on each side.
set cache_height [microns [[[ord::get_db] findMaster $cache_master] getHeight]]
if {$slot_height < $cache_height + 2 * $grid_unit} {
  error "slot height $slot_height um leaves no room for the $cache_height um SRAM"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The bounding box holds the outline's slots, and its northeast quarter is
# the notch for the attribute-setup unit, so the die and core are an L.
set box_width    [expr {$slot_columns * $slot_width}]
set box_height   [expr {$slot_rows * $slot_height}]
set corner_x     [expr {[lindex $corner_slot 0] * $slot_width}]
set corner_y     [expr {[lindex $corner_slot 1] * $slot_height}]
set outline [list \
  0          0 \
  $box_width 0 \
  $box_width $corner_y \
  $corner_x  $corner_y \
  $corner_x  $box_height \
  0          $box_height]

# Tiles meet the west and south edges, and channels line the north, east
# and notch edges. The core stands back from those three by two rows, so
# that the edge rails and their vias stay inside the die and the straps end
# short of the quad pins. The two rows on the south edge go for the same
# reason, and pins on the west and south edges keep clear of the straps.
set row_height [expr {$grid_unit / 32}]
set margin     [expr {2 * $row_height}]
set core [list \
  0                              0 \
  [expr {$box_width - $margin}]  0 \
  [expr {$box_width - $margin}]  [expr {$corner_y - $margin}] \
  [expr {$corner_x - $margin}]   [expr {$corner_y - $margin}] \
  [expr {$corner_x - $margin}]   [expr {$box_height - $margin}] \
  0                              [expr {$box_height - $margin}]]

initialize_floorplan -die_area $outline -core_area $core -site $site
source $flow_root/flow/common/tracks.tcl

foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($margin * $dbu)} {
    odb::dbRow_destroy $row
  }
}

set die_area [expr {$box_width * $box_height - ($box_width - $corner_x) * ($box_height - $corner_y)}]
puts [format "outline  %.2f x %.2f um, notch %.2f x %.2f um, die %.1f um2" \
  $box_width $box_height [expr {$box_width - $corner_x}] [expr {$box_height - $corner_y}] $die_area]
puts [format "slot     %.2f x %.2f um, tile %.2f x %.2f um, channel %.2f um" \
  $slot_width $slot_height $tile_width $tile_height $channel]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Signs of the mean signal pin position from the master's centre: {1 1}
# for pins near the northeast corner, {-1 0} for pins along the west edge.
proc pin_side {master} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set side {}
  foreach {sum size} [list $sum_x [$master getWidth] $sum_y [$master getHeight]] {
    set offset [expr {$sum / $count - $size / 2.0}]
    if {abs($offset) < 0.05 * $size} {
      lappend side 0
    } else {
      lappend side [expr {$offset > 0 ? 1 : -1}]
    }
  }
  return $side
}

# Mirror only: a pin side that points away from the wanted direction in x
# flips about the y axis (MY), in y about the x axis (MX).
proc facing_orientation {master want_x want_y} {
  lassign [pin_side $master] side_x side_y
  set flip_x [expr {$side_x * $want_x < 0}]
  set flip_y [expr {$side_y * $want_y < 0}]
  return [lindex {R0 MX MY R180} [expr {2 * $flip_x + $flip_y}]]
}

# Places a macro with its lower-left corner at x y (um). The placer may move
# it to put its pins on the tracks: a tile must need no move (its pins are on
# tracks at offset zero), while an SRAM, whose M4 pins lie 12 nm off the
# track pitch, may move by less than one M4 track. A mirrored SRAM has its
# pins on its east edge, which lies off the M5 pitch by the remainder of its
# width, so it moves west by that remainder.
proc place_on_grid {inst x y orientation allowed_shift} {
  if {$allowed_shift > 0 && $orientation in {MY R180}} {
    set pitch [[[ord::get_db] getTech] findLayer M5]
    set pitch [expr {double([$pitch getPitch]) / $::dbu}]
    set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
    set x [expr {$x - fmod($width, $pitch)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set shift [expr {hypot([$box xMin] - round($x * $::dbu), [$box yMin] - round($y * $::dbu))}]
  if {$shift > round($allowed_shift * $::dbu)} {
    error "[$inst getName] moved [microns $shift] um off its grid origin $x $y"
  }
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles take the slots that the notch and the hub leave, nearest the inside
# corner first, each at the slot's southwest with the channel to its north
# and east, and mirrored so that its pin corner faces the inside corner. Every pin edge then faces a
# channel or the hub, never a die edge.
set hub_slots [list $cache_slot $north_bank_slot $east_bank_slot $fabric_slot $vertex_slot]
set tile_slots {}
for {set column 0} {$column < $slot_columns} {incr column} {
  for {set row 0} {$row < $slot_rows} {incr row} {
    if {$column + 1 > [lindex $corner_slot 0] && $row + 1 > [lindex $corner_slot 1]} {
      continue
    }
    if {[list $column $row] in $hub_slots} {
      continue
    }
    set centre_x [expr {$column * $slot_width + $tile_width / 2.0}]
    set centre_y [expr {$row * $slot_height + $tile_height / 2.0}]
    set distance [expr {hypot($corner_x - $centre_x, $corner_y - $centre_y)}]
    lappend tile_slots [list $distance $column $row]
  }
}
set tile_slots [lsort -real -index 0 $tile_slots]

set tiles [instances_of $tile_master]
if {[llength $tiles] > [llength $tile_slots]} {
  error "[llength $tiles] tiles for [llength $tile_slots] slots"
}
foreach inst $tiles slot [lrange $tile_slots 0 [expr {[llength $tiles] - 1}]] {
  lassign $slot distance column row
  set x [expr {$column * $slot_width}]
  set y [expr {$row * $slot_height}]
  set want_x [expr {$corner_x > $x + $tile_width / 2.0 ? 1 : -1}]
  set want_y [expr {$corner_y > $y + $tile_height / 2.0 ? 1 : -1}]
  set orientation [facing_orientation $tile $want_x $want_y]
  place_on_grid $inst $x $y $orientation 0
  odb::dbBox_create $inst {*}[lrepeat 4 [expr {round($tile_halo * $dbu)}]]
  puts [format "tile     %-28s slot %d,%d  %8.2f %8.2f  %s" [$inst getName] $column $row $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Vertex cache and reorder banks
# ----------------------------------------------------------------------------

# The two cache SRAMs face each other across the feeder logic, southwest of
# the corner.
set sram_shift 0.048
set cache [[ord::get_db] findMaster $cache_master]
foreach inst [instances_of $cache_master] column $cache_columns want_x {1 -1} {
  set x [expr {$corner_x + $column * $grid_unit}]
  set y [expr {$corner_y + $cache_row * $grid_unit}]
  place_on_grid $inst $x $y [facing_orientation $cache $want_x 0] $sram_shift
  odb::dbBox_create $inst {*}[lrepeat 4 [expr {round($sram_halo * $dbu)}]]
}

# Banks 0 to 2 feed quad_data[191:0] on the notch's west edge and face east
# towards their output registers; banks 3 to 5 feed quad_data[383:192] on
# its south edge and face west towards the corner.
set bank  [[ord::get_db] findMaster $bank_master]
set banks [instances_of $bank_master]
foreach inst $banks \
        column [concat $north_bank_columns $east_bank_columns] \
        row    [concat [lrepeat 3 $north_bank_row] [lrepeat 3 $east_bank_row]] \
        want_x {1 1 1 -1 -1 -1} {
  set x [expr {$corner_x + $column * $grid_unit}]
  set y [expr {$corner_y + $row * $grid_unit}]
  place_on_grid $inst $x $y [facing_orientation $bank $want_x 0] $sram_shift
  set halo [expr {round($sram_halo * $dbu)}]
  set side_halo [expr {round($bank_side_halo * $dbu)}]
  odb::dbBox_create $inst $side_halo $halo $side_halo $halo
}

foreach inst [concat [instances_of $cache_master] $banks] {
  set box [$inst getBBox]
  puts [format "sram     %-28s %8.2f %8.2f  %s" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# Rows are cut at each macro's halo. Row pieces left in the channels keep
# their taps at both ends, so repeaters there stay within the tap distance.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Flops become scan flops before placement, so that their size counts.
# Reset synchronisers stay plain.
set reset_sync_flops {}
foreach inst [$block getInsts] {
  foreach pattern $reset_sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend reset_sync_flops [$inst getName]
    }
  }
}
source $flow_root/flow/common/scan.tcl
swap_scan_flops scan_en $reset_sync_flops

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $results_dir
write_db  $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
