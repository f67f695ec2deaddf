# ============================================================================
# clock_trunk.tcl
# Arrival at each stage of the top's clock trunk
# ============================================================================

# Inputs by environment: DB_FILE, SDC_FILE, SPEF_FILE, CORNER and TILE_LIB,
# as for clock_tree.tcl. Arrivals are late, at the clock pin's rising edge.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach name {DB_FILE SDC_FILE SPEF_FILE TILE_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name names no file"
    exit 1
  }
}

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_libs [list $::env(TILE_LIB)]
foreach master {fakeram_256x128 fakeregfile_128x64} {
  lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
}
source $flow_root/scripts/targets/corner.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "%6.1f %6.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set cells [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match trunk_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $cells]} {
  puts "FAIL  the database holds no clock trunk"
  exit 1
}

puts "$corner corner, late arrival in ps at each output, parasitics from [file tail $::env(SPEF_FILE)]"
puts [format "  %-30s %-24s %13s %9s %7s" Cell Master "x, y (um)" Arrival Slew]
foreach name $cells {
  set inst [$block findInst $name]
  set pin [get_pins $name/Y]
  puts [format "  %-30s %-24s %13s %9.1f %7.1f" $name [[$inst getMaster] getName] [location $inst] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wlx_tile"} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "  %-30s %-24s %13s %9.1f %7.1f" "[$inst getName]/clk" wlx_tile "" \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
