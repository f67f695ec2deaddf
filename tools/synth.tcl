# ============================================================================
# synth.tcl
# Synthesis of one hardened level
# ============================================================================

# Words: -top NAME -out DIR -sdc FILE -threads N [-reset PORT]..
# [-blackbox MODULE].. [-macro_lib FILE].. then the RTL files.
set resets     {}
set blackboxes {}
set macro_libs {}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -top       { set top $value }
    -out       { set out $value }
    -sdc       { set sdc $value }
    -threads   { set threads $value }
    -reset     { lappend resets $value }
    -blackbox  { lappend blackboxes -blackbox $value }
    -macro_lib { lappend macro_libs $value }
    default    { error "synth.tcl: unknown option $option" }
  }
}
set rtl_files $argv
file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the RVT sequential cells lead.
# Flops and latches come from RVT alone; LVT and SLVT give logic only.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}

# Macro Liberty is in ns and pF, so it is read last.
foreach lib $macro_libs {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells and clock gates are
# placed by the flow or the RTL, never inferred. The smallest gates are barred
# as the platform does, to ease routing.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers stay as written, under their own names and polarity, so that
# sign-off and equivalence pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

read_rtl -top $top {*}$blackboxes $rtl_files
link_design $top
# The constraints read sign-off's helper and the speed grade's settings.
read_sdc -read_dir /opt/signoff -read_dir [file normalize grades] $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# At medium effort a path that misses by far makes gatesyn relax the whole
# clock, and the tile then missed 889 ps by 179 ps. High effort builds the
# adders for the clock and met it within 22 ps, with fewer cells.
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

report_results
report_checks -path_count 5
report_cell_usage

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Standard cells alone count towards the lane count; SRAMs and the tile
# black box are counted apart.
set cells  0
set macros 0
set registers 0
set area 0.0
foreach cell [get_cells -hierarchical *] {
  set ref_name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref_name]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $ref_name]} {
    incr registers
  }
}
set report [open $out/cells.txt w]
puts $report [format "%-10s %10d" cells $cells]
puts $report [format "%-10s %10d" registers $registers]
puts $report [format "%-10s %10.1f" area_um2 $area]
puts $report [format "%-10s %10d" macros $macros]
close $report
