# ============================================================================
# corner.tcl
# Cell and macro timing views of one corner
# ============================================================================

# Callers set macro_libs, the macro views of this corner, before sourcing
# this. One corner is loaded a session, so that no latency or view mixes
# the slow and fast corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists {slow SS fast FF} $corner]} {
  error "CORNER is $corner, not slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
  }
}
if {![info exists macro_libs]} {
  set macro_libs {}
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Wire values serve estimates, which need the technology.
if {[[ord::get_db] getTech] ne "NULL"} {
  source $platform/setRC.tcl
}
