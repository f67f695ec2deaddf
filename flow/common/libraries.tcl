# ============================================================================
# libraries.tcl
# Technology, cell views and timing corners
# ============================================================================

# Callers may set macro_lefs and macro_libs (by corner) before sourcing this.
if {![info exists macro_lefs]} {
  set macro_lefs {}
}
if {![info exists macro_libs]} {
  set macro_libs {slow {} fast {}}
}

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# A database read before this file already holds them.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. A caller
# that writes timing views loads one corner alone.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  foreach lib [expr {[dict exists $macro_libs $corner] ? [dict get $macro_libs $corner] : {}}] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Cell use and wire parasitics
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, flops and clock gates stay RVT
# until the Vt swap after closure, and the smallest gates are kept out to
# ease routing.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L}
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# The clock gates' DC variants need about 107 ps of enable setup at SS,
# against 60 ps for the others, which a gate enabled from a port can't spare.
set_dont_use {ICGx*DC_ASAP7_75t_*}

source $platform/setRC.tcl
