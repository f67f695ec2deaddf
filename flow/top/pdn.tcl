# ============================================================================
# pdn.tcl
# Top partition power grid from rails to M9
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

read_def $results_dir/pins.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 and M6 stop at the tiles' obstructions, and M7 to M9 run over them.
# The M9 straps are the partition's supply pins. The generator counts a
# strap's offset to its centre from the core's corner, which lies off the
# die's corner by the core margin.
set core [$block getCoreArea]
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set core_origin [expr {[$core xMin] / double($dbu)}]
  } else {
    set core_origin [expr {[$core yMin] / double($dbu)}]
  }
  set offset [expr {fmod($strap_offset($layer) - $core_origin + $strap_pitch($layer), $strap_pitch($layer))}]
  add_pdn_stripe -grid top -layer $layer \
    -width   $strap_width($layer) \
    -pitch   $strap_pitch($layer) \
    -offset  $offset \
    -spacing $strap_spacing($layer) \
    -starts_with POWER
}

# V6 and V8 arrays are spaced apart, because the generator's default cut
# spacing breaks the kit's V6 rule and its V8 arrays fail the GDS merge.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The tiles' M6 straps take vias from the M7 straps above them.
define_pdn_grid -name tiles -macro -cells $tile_master -halo [lrepeat 4 $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 straps take vias from M5 straps that cross them every
# 2.16 um (sram_strap_pitch) for each net, twice as often as over the logic:
# with the logic's pattern alone, the reorder banks at the inside corner
# read twice the drop of the cells beside them, most of it between their
# pins and the M6 straps. The M5 straps reach M6 where they cross it.
define_pdn_grid -name srams -macro -cells [list $cache_master $bank_master] \
  -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid srams -layer M5 \
  -width   $strap_width(M5) \
  -pitch   $sram_strap_pitch \
  -offset  [expr {$sram_strap_pitch / 4}] \
  -spacing [expr {$sram_strap_pitch / 2 - $strap_width(M5)}] \
  -starts_with POWER
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# Every strap of the planned width must lie on its pitch and offset, since
# the tiles' straps land on the same pattern. The generator may add a short
# strap where a row piece has none (PDN-0263); those are counted apart.
foreach layer {M5 M6 M7 M8 M9} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set vertical   [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set pitch      [expr {round($strap_pitch($layer) * $dbu)}]
  set width      [expr {round($strap_width($layer) * $dbu)}]
  foreach net_name {VDD VSS} phase {0 1} {
    set offset [expr {round(($strap_offset($layer) + $phase * $strap_pitch($layer) / 2) * $dbu) % $pitch}]
    set on_pattern 0
    set added {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$vertical} {
          set low [$box xMin]
          set high [$box xMax]
        } else {
          set low [$box yMin]
          set high [$box yMax]
        }
        if {$high - $low != $width} {
          continue
        }
        set centre [expr {($low + $high) / 2}]
        if {($centre - $offset) % $pitch == 0} {
          incr on_pattern
        } else {
          lappend added [format %.3f [expr {$centre / double($dbu)}]]
        }
      }
    }
    if {$on_pattern == 0} {
      error "no $net_name strap on $layer lies on its pattern"
    }
    puts [format "straps   %-3s %-3s %5d on pitch %.3f um at %.3f um, %d added at %s" \
      $layer $net_name $on_pattern $strap_pitch($layer) [expr {$offset / double($dbu)}] \
      [llength $added] [lsort -unique $added]]
  }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db  $results_dir/pdn.odb
write_def $results_dir/pdn.def
