# ============================================================================
# leakage.tcl
# Leakage at TT and Vt counts of one level
# ============================================================================

# Input by environment: DB_FILE, a routed database of any level, and LEVEL,
# the name printed for it. Only the level's own standard cells are counted.
# Tiles and SRAMs get no view here, so they add nothing, and the SRAM views
# hold no leakage anyway.
set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
if {![info exists ::env(DB_FILE)] || ![file exists $::env(DB_FILE)]} {
  puts "FAIL  DB_FILE names no file"
  exit 1
}

read_db $::env(DB_FILE)
set corners typical
source $flow_root/flow/common/libraries.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by Vt
# ----------------------------------------------------------------------------

set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL  $::env(DB_FILE) holds no standard cells"
  exit 1
}

# ----------------------------------------------------------------------------
# Power at TT
# ----------------------------------------------------------------------------

# Leakage needs no activity or parasitics. The groups come in the order of
# report_power: total, sequential, combinational, clock, macro and pad, with
# internal, switching, leakage and total power in each.
report_power -corner typical -digits 4
set power   [sta::design_power [sta::find_corner typical]]
set leakage [expr {1e6 * [lindex $power 2]}]
# Several levels share a design name, wlx_top among them
set name    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [$block getName]}]
set file    [file tail $::env(DB_FILE)]
puts [format "leakage: %-20s %-10s %8.2f uW   RVT %6d (%4.1f%%)  LVT %6d (%4.1f%%)  SLVT %6d (%4.1f%%)" \
  $name $file $leakage \
  [dict get $counts R]  [expr {100.0 * [dict get $counts R]  / $total}] \
  [dict get $counts L]  [expr {100.0 * [dict get $counts L]  / $total}] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
