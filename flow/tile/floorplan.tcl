# ============================================================================
# floorplan.tcl
# Lane tile outline, grid, pins and scan flops
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
read_verilog $tile_dir/synth/wlx_tile.v
link_design wlx_tile
read_sdc $tile_sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is a whole number of 8.64 um grid units (32 rows, 160 sites). Its
# height stays at eleven units, the slot height that the top plans round its
# SRAMs, and its width is the least that holds the routed cells at 60%
# utilization. The routed cells are the synthesized cells and their scan
# flops, grown by the clock tree and by setup and hold repair, which added
# 6.7% on the first routed tile.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set unit  8.64
set db    [ord::get_db]

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set growth 1.067
set needed [expr {($cell_area + $scan_area) * $growth / 0.60}]
set rows_units 11
set site_units [expr {int(ceil($needed / ($rows_units * $unit) / $unit))}]
# A grade that drops into a released floorplan keeps that tile's width.
if {$tile_width_units ne ""} {
  set site_units $tile_width_units
}
set width  [expr {$site_units * $unit}]
set height [expr {$rows_units * $unit}]
puts [format "outline: %.2f x %.2f um, cells %.1f um2, scan %.1f um2, %.1f%% at synthesis" \
  $width $height $cell_area $scan_area [expr {100 * $cell_area / ($width * $height)}]]

# The rows stop two rows short of the north and south edges, so that the edge
# rails and their vias stay inside the die, the row count stays even and
# the rail at every grid line is VSS, as in the top's rows.
set inset 0.54
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $inset $width [expr {$height - $inset}]] -site asap7sc7p5t
source flow/common/tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/common/straps.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# The grid generator counts the horizontal M6 offset from the core's lower
# edge, which sits one inset above the die's, so the inset comes off to keep
# the straps on the shared pattern.
foreach layer {M5 M6} {
  set offset $strap_offset($layer)
  if {$layer eq "M6"} {
    set offset [expr {fmod($offset - $inset + $strap_pitch($layer), $strap_pitch($layer))}]
  }
  add_pdn_stripe -grid tile -layer $layer -width $strap_width($layer) -pitch $strap_pitch($layer) \
    -offset $offset -spacing $strap_spacing($layer) -starts_with POWER
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit near the northeast corner, which faces the hub in every placed
# orientation: the vertex bus on the east edge (M4, M6) and the result beats,
# clock, reset and scan on the north edge (M5).
set_io_pin_constraint -pin_names {vin_valid vin_data[*] vin_credit} \
  -region [format "right:%.2f-%.2f" [expr {$height - 30}] $height]
set_io_pin_constraint -pin_names {res_* clk rst_n scan_*} \
  -region [format "top:%.2f-%.2f" [expr {$width - 30}] $width]
# A grade that drops into a released floorplan takes each pin's layer and
# shape from that tile's abstract instead.
if {$tile_pins_lef eq ""} {
  place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1
} else {
  # The abstract is read whole first, since a pin's USE follows its name.
  # Only signal pins are copied: the supply pins are the strap grid's,
  # which the grid below draws at the released tile's positions.
  set tech [$db getTech]
  set channel [open $tile_pins_lef]
  set pin ""
  set uses [dict create]
  set shapes [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set uses $pin SIGNAL
      dict set shapes $pin {}
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set uses $pin $use
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
      set layer_now $layer_name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend shapes $pin [list $layer_now $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $channel
  set placed 0
  dict for {pin use} $uses {
    if {$use in {POWER GROUND}} {
      continue
    }
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "the pin $pin of $tile_pins_lef is not a port of the tile"
    }
    foreach shape [dict get $shapes $pin] {
      lassign $shape layer_name x1 y1 x2 y2
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      $bpin setPlacementStatus PLACED
      incr placed
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      error "the tile's port [$bterm getName] has no pin in $tile_pins_lef"
    }
  }
  puts "pins: $placed pins from $tile_pins_lef"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/common/scan.tcl
swap_scan_flops scan_en
global_connect

write_db  $tile_dir/floorplan.odb
write_def $tile_dir/floorplan.def
